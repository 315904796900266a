# SETTINGS
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/burdekin/base
CHECK_FINAL_RESULTS ?= build/flow/results/ihp-sg13g2/burdekin/eco
PYTHON_EXE ?= python3
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: check-scan-shift check-scan-shift-final check-xprop check-outline check-topmetal2 check-clock-skew checks-placed checks-final own-checks

# SCAN SHIFT
check-scan-shift: place
	python3 scripts/scan_shift.py --odb $(CHECK_RESULTS)/3_place.odb --work $(CHECKS_BUILD)/scan_shift_place --threads $(CHECK_THREADS)

check-scan-shift-final:
	python3 scripts/scan_shift.py --odb $(CHECK_FINAL_RESULTS)/6_final.odb --work $(CHECKS_BUILD)/scan_shift_final --threads $(CHECK_THREADS)

# FOUR-STATE RESET
check-xprop:
	scripts/xprop.sh $(CHECKS_BUILD)/xprop $(DESIGN_FILES)

# OUTLINE
# The die and core aspect and the utilization at the floorplan are held by check_floorplan.py.
check-outline: check-floorplan

# FINAL LAYOUT
check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECK_FINAL_RESULTS)/6_final.gds

# Sign-off's nominal extraction of the final database, from the whole run that make signoff makes first. The
# flow's own 6_final.spef of the ECO variant misses the nets that the ECO renamed to sign-off's names.
CLOCK_SKEW_SPEF ?= build/signoff/full/parasitics/typ_1p20V_25C.spef
check-clock-skew:
	python3 scripts/clock_skew.py --odb $(CHECK_FINAL_RESULTS)/6_final.odb --parasitics $(CLOCK_SKEW_SPEF) \
	  --work $(CHECKS_BUILD)/clock_skew --threads $(CHECK_THREADS)

checks-placed: check-scan-shift check-xprop check-outline
checks-final: check-scan-shift-final check-topmetal2 check-clock-skew

# The project's own checks that make signoff runs beside the sign-off command.
own-checks: check-xprop check-floorplan checks-final
