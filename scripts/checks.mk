# SETTINGS
CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/burdekin/base
CHECK_FINAL_RESULTS ?= build/flow/results/ihp-sg13g2/burdekin/eco
PYTHON_EXE ?= python3
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: check-scan-shift check-scan-shift-final check-xprop check-outline check-topmetal2 check-spares check-spares-final check-antenna-gds check-dropin check-clock-skew clock-paths worst-paths gate-enables checks-placed checks-final own-checks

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

# ANTENNA RULES ON THE GDS
# The kit's antenna deck, changed so that a driver or diode protects a gate only from the metal that joins it, on
# the final GDS with the macros' own metal and gates (scripts/check_antenna_gds.py). It can take over half an hour.
ANTENNA_THREADS ?= $(or $(THREADS),8)
check-antenna-gds:
	python3 scripts/check_antenna_gds.py --gds $(CHECK_FINAL_RESULTS)/6_final.gds --top burdekin \
	  --work $(CHECKS_BUILD)/antenna_gds --threads $(ANTENNA_THREADS)

# SPARE CELLS
# Groups and cells by kind and unit region; ties, loads, keep-outs, dont_touch and chains.
check-spares: place
	python3 scripts/check_spares.py --odb $(CHECK_RESULTS)/3_place.odb --work $(CHECKS_BUILD)/spares_place --threads $(CHECK_THREADS)

check-spares-final:
	python3 scripts/check_spares.py --odb $(CHECK_FINAL_RESULTS)/6_final.odb --work $(CHECKS_BUILD)/spares_final \
	  --threads $(CHECK_THREADS)

# DROP-IN
# Die, core, pins, pin order, supply straps and macro placement against release 1.2's (flow/dropin).
check-dropin:
	python3 scripts/check_dropin.py --odb $(CHECK_FINAL_RESULTS)/6_final.odb --reference flow/dropin/release_1_2.txt \
	  --work $(CHECKS_BUILD)/dropin --threads $(CHECK_THREADS)

# Sign-off's extraction of the final database at each corner, from the whole run that make signoff makes first.
CLOCK_SKEW_PARASITICS ?= build/signoff/full/parasitics
check-clock-skew:
	python3 scripts/clock_skew.py --odb $(CHECK_FINAL_RESULTS)/6_final.odb --parasitics $(CLOCK_SKEW_PARASITICS) \
	  --work $(CHECKS_BUILD)/clock_skew --threads $(CHECK_THREADS)

# Launch and capture latencies of the worst register-file, tap and bank paths, one corner a session.
CLOCK_PATHS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
clock-paths:
	mkdir -p $(CHECKS_BUILD)/clock_paths
	ODB=$(CHECK_FINAL_RESULTS)/6_final.odb PARASITICS=$(CLOCK_SKEW_PARASITICS)/slow_1p08V_125C.spef \
	  LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CLOCK_PATHS_SRAM)_slow_1p08V_125C.lib" \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_paths.tcl > $(CHECKS_BUILD)/clock_paths/slow.log
	ODB=$(CHECK_FINAL_RESULTS)/6_final.odb PARASITICS=$(CLOCK_SKEW_PARASITICS)/fast_1p32V_m40C.spef \
	  LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CLOCK_PATHS_SRAM)_fast_1p32V_m55C.lib" \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_paths.tcl > $(CHECKS_BUILD)/clock_paths/fast.log

# Worst setup and hold paths of each mode and corner on sign-off's extraction, one session each.
# The constraints come from the commit that made the database, because the working tree's can be ahead of it.
WORST_PATHS_COMMIT ?= HEAD
worst-paths:
	rm -rf $(CHECKS_BUILD)/worst_paths && mkdir -p $(CHECKS_BUILD)/worst_paths/checkout
	git archive $(WORST_PATHS_COMMIT) constraints | tar -x -C $(CHECKS_BUILD)/worst_paths/checkout
	set -e; for mode in func shift; do \
	  MODE=$$mode CORNER=slow_1p08V_125C ODB=$(CHECK_FINAL_RESULTS)/6_final.odb \
	    PARASITICS=$(CLOCK_SKEW_PARASITICS)/slow_1p08V_125C.spef CONSTRAINTS_ROOT=$(CHECKS_BUILD)/worst_paths/checkout \
	    LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CLOCK_PATHS_SRAM)_slow_1p08V_125C.lib" \
	    openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/worst_paths.tcl > $(CHECKS_BUILD)/worst_paths/$${mode}_slow.log; \
	  MODE=$$mode CORNER=fast_1p32V_m40C ODB=$(CHECK_FINAL_RESULTS)/6_final.odb \
	    PARASITICS=$(CLOCK_SKEW_PARASITICS)/fast_1p32V_m40C.spef CONSTRAINTS_ROOT=$(CHECKS_BUILD)/worst_paths/checkout \
	    LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CLOCK_PATHS_SRAM)_fast_1p32V_m55C.lib" \
	    openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/worst_paths.tcl > $(CHECKS_BUILD)/worst_paths/$${mode}_fast.log; \
	done

# Enable setup of every clock gate and the clock arrivals below it, in func mode, one corner a session.
# The constraints come from the commit that made the database, because the working tree's can be ahead of it.
GATE_ENABLES_COMMIT ?= HEAD
gate-enables:
	rm -rf $(CHECKS_BUILD)/gate_enables && mkdir -p $(CHECKS_BUILD)/gate_enables/checkout
	git archive $(GATE_ENABLES_COMMIT) constraints | tar -x -C $(CHECKS_BUILD)/gate_enables/checkout
	ODB=$(CHECK_FINAL_RESULTS)/6_final.odb PARASITICS=$(CLOCK_SKEW_PARASITICS)/slow_1p08V_125C.spef \
	  CONSTRAINTS_ROOT=$(CHECKS_BUILD)/gate_enables/checkout \
	  LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CLOCK_PATHS_SRAM)_slow_1p08V_125C.lib" \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/gate_enables.tcl > $(CHECKS_BUILD)/gate_enables/slow.log
	ODB=$(CHECK_FINAL_RESULTS)/6_final.odb PARASITICS=$(CLOCK_SKEW_PARASITICS)/fast_1p32V_m40C.spef \
	  CONSTRAINTS_ROOT=$(CHECKS_BUILD)/gate_enables/checkout \
	  LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CLOCK_PATHS_SRAM)_fast_1p32V_m55C.lib" \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/gate_enables.tcl > $(CHECKS_BUILD)/gate_enables/fast.log

checks-placed: check-scan-shift check-xprop check-outline check-spares
checks-final: check-scan-shift-final check-topmetal2 check-clock-skew check-spares-final check-dropin check-antenna-gds

# The project's own checks that make signoff runs beside the sign-off command.
own-checks: check-xprop check-floorplan checks-final
