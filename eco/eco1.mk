# RELEASE 1.2: WINDOW-START HOLD
# An ECO on release 1.1's final database. The RTL and test changes are eco/eco1.patch, applied to a copy of the
# released sources in build/eco1/design, and the ECO's sign-off is signoff/burdekin_eco1.toml.
ECO1_BUILD := build/eco1
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_DESIGN := $(ECO1_BUILD)/design
ECO1_CONFIG := signoff/burdekin_eco1.toml
ECO1_CASES := hold_stall hold_fast hold_reset
ECO1_START_ODB := $(FLOW_BUILD)/results/ihp-sg13g2/burdekin/eco/6_final.odb
ECO1_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/burdekin/window_hold
ECO1_SYNTH := $(FLOW_BUILD)/results/ihp-sg13g2/burdekin/window_hold_synth/1_2_yosys.v
ECO1_PARASITICS := $(ECO1_BUILD)/start_parasitics/parasitics
ECO1_HOLD_TARGET := 0.05
ECO1_HOLD_CELL := sg13g2_dlygate4sd1_1
ECO1_VERILOG = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("eco/burdekin_eco1.json"))["files"] if "/rtl/" in f))')
ECO1_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/burdekin_eco1.json"))["files"]))')
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
            WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(THREADS) VERILOG_FILES="$(ECO1_VERILOG)"

.PHONY: eco1-design eco1-synth eco1 eco1-bench eco1-bench-lanes5 eco1-bench-release11 eco1-changed-nets signoff-eco1 own-checks-eco1 views-eco1 compare-lef-eco1

# PATCHED COPY
$(ECO1_STAMPS)/design.key: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@{ find rtl tb tests model -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum; sha256sum eco/eco1.patch; } > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(ECO1_STAMPS)/design.done: $(ECO1_STAMPS)/design.key
	rm -rf $(ECO1_DESIGN)
	mkdir -p $(ECO1_DESIGN)
	cp -r rtl tb tests model $(ECO1_DESIGN)/
	patch -d $(ECO1_DESIGN) -p1 --forward --no-backup-if-mismatch < eco/eco1.patch
	cd $(ECO1_DESIGN) && python3 model/make_cases.py $(ECO1_CASES)
	touch $@

eco1-design: $(ECO1_STAMPS)/design.done

# FUNCTION
# A configuration takes at most 12 bench runs. The two released runs that the new cases displace run from a
# design description of their own.
eco1-bench: eco1-design
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/eco1_bench
	signoff run $(ECO1_CONFIG) -D design=eco/burdekin_eco1_more.json --only design,bench -j $(THREADS) \
	  --out build/signoff/eco1_bench_more

eco1-bench-lanes5: eco1-design
	signoff run $(ECO1_CONFIG) -D design=eco/burdekin_eco1_lanes5.json --only design,bench -j $(THREADS) \
	  --out build/signoff/eco1_bench_lanes5

# The new cases against release 1.1's own RTL, with the patched bench. This run must fail: each case ends on the
# readout_overrun assertion there.
eco1-bench-release11: eco1-design
	signoff run $(ECO1_CONFIG) -D design=eco/burdekin_eco1_release11.json --only design,bench -j $(THREADS) \
	  --out build/signoff/eco1_bench_release11

# RESYNTHESIS
# Sign-off's equivalence check compares the ECO's netlist with the patched RTL, synthesized by the base settings.
$(ECO1_STAMPS)/synth.key: $(ECO1_STAMPS)/design.done FORCE
	@sha256sum $(ECO1_VERILOG) flow/config.mk constraints/burdekin_flow.sdc constraints/burdekin_ports.tcl > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.key
	$(ECO1_ORFS) FLOW_VARIANT=window_hold_synth do-yosys-canonicalize do-yosys do-1_synth
	touch $@

eco1-synth: $(ECO1_STAMPS)/synth.done

# START PARASITICS
# Sign-off's extraction of release 1.1's final database, from a copy of its configuration.
$(ECO1_STAMPS)/start.key: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(ECO1_START_ODB) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(ECO1_STAMPS)/start_parasitics.done: $(ECO1_STAMPS)/start.key
	sed -e 's|^odb = .*|odb = "$(ECO1_START_ODB)"|' $(SIGNOFF_CONFIG) > $(ECO1_BUILD)/start.toml
	signoff run $(ECO1_BUILD)/start.toml --only parasitics --out $(dir $(ECO1_PARASITICS)) -j $(THREADS)
	touch $@

# ECO STAGE
$(ECO1_STAMPS)/eco.key: $(ECO1_STAMPS)/start_parasitics.done FORCE
	@{ sha256sum $(ECO1_START_ODB) $(ECO1_PARASITICS)/slow_1p08V_125C.spef $(ECO1_PARASITICS)/fast_1p32V_m40C.spef \
	   eco/eco1.tcl eco/free_sites.py eco/keep_wires.py flow/report_corners.tcl flow/grt_layers.tcl flow/parasitics.tcl flow/backend.mk flow/config.mk \
	   constraints/burdekin_flow.sdc constraints/burdekin_ports.tcl; \
	   echo "hold target $(ECO1_HOLD_TARGET) cell $(ECO1_HOLD_CELL)"; } > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(ECO1_STAMPS)/eco.done: $(ECO1_STAMPS)/eco.key
	python3 eco/free_sites.py --def $(basename $(ECO1_START_ODB)).def --out $(ECO1_BUILD)/free_fillers.txt \
	  --widths sg13g2_fill_1=480,sg13g2_fill_2=960,sg13g2_fill_4=1920,sg13g2_fill_8=3840
	ECO1_FREE_FILLERS=$(abspath $(ECO1_BUILD))/free_fillers.txt \
	ECO1_START_ODB=$(abspath $(ECO1_START_ODB)) ECO1_HOLD_TARGET=$(ECO1_HOLD_TARGET) ECO1_HOLD_CELL=$(ECO1_HOLD_CELL) \
	  ECO1_SPEF_SLOW=$(abspath $(ECO1_PARASITICS))/slow_1p08V_125C.spef \
	  ECO1_SPEF_FAST=$(abspath $(ECO1_PARASITICS))/fast_1p32V_m40C.spef \
	  $(ORFS) FLOW_VARIANT=window_hold run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=6_eco1
	START_ODB=$(abspath $(ECO1_START_ODB)) FINAL_ODB=$(abspath $(ECO1_RESULTS))/6_1_fill.odb \
	  OUT_ODB=$(abspath $(ECO1_RESULTS))/6_1_fill.odb openroad -python -no_init -no_splash -exit eco/keep_wires.py
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=window_hold do-6_report
	$(ORFS) FLOW_VARIANT=window_hold do-gds
	$(PYTHON_EXE) flow/check_gds.py --gds $(ECO1_RESULTS)/6_final.gds --def $(ECO1_RESULTS)/6_final.def --top burdekin
	touch $@

eco1: $(ECO1_STAMPS)/eco.done $(ECO1_STAMPS)/synth.done

# SIGN-OFF
# The runs that the configuration can't hold also run at gate level on the ECO's netlists.
signoff-eco1: eco1
	status=0; \
	signoff run $(ECO1_CONFIG) --record --out build/signoff/eco1 -j $(THREADS) || status=1; \
	signoff run $(ECO1_CONFIG) -D design=eco/burdekin_eco1_more.json --only design,bench,gatesim -j $(THREADS) \
	  --out build/signoff/eco1_bench_more || status=1; \
	signoff run $(ECO1_CONFIG) -D design=eco/burdekin_eco1_lanes5.json --only design,bench -j $(THREADS) \
	  --out build/signoff/eco1_bench_lanes5 || status=1; \
	$(MAKE) --no-print-directory -f Makefile own-checks-eco1 THREADS=$(THREADS) || status=1; \
	exit $$status

# The project's own checks on the ECO's database and the patched RTL.
own-checks-eco1:
	$(MAKE) --no-print-directory -f Makefile own-checks CHECK_FINAL_RESULTS=$(ECO1_RESULTS) \
	  CHECKS_BUILD=build/checks_eco1 CLOCK_SKEW_PARASITICS=build/signoff/eco1/parasitics \
	  DESIGN_FILES="$(ECO1_DESIGN_FILES)"
	$(MAKE) --no-print-directory -f Makefile eco1-changed-nets

# Nets whose pins or routed shapes differ from release 1.1's, against twice the ECO's estimate. Sign-off's
# nets_rerouted also counts nets whose segments differ only in their non-default-rule marks.
eco1-changed-nets:
	python3 eco/changed_nets.py --start $(basename $(ECO1_START_ODB)).def --final $(ECO1_RESULTS)/6_final.def --max 14

# VIEWS
# The views of the ECO's database, beside release 1.1's in build/views, and the two abstracts compared.
views-eco1:
	$(MAKE) --no-print-directory -f Makefile views compare-views VIEW_RESULTS=$(ECO1_RESULTS) VIEW_DIR=build/views_eco1

compare-lef-eco1:
	$(MAKE) --no-print-directory -f Makefile views VIEW_DIR=build/views
	$(MAKE) --no-print-directory -f Makefile views VIEW_RESULTS=$(ECO1_RESULTS) VIEW_DIR=build/views_eco1
	cmp build/views/burdekin.lef build/views_eco1/burdekin.lef && echo "LEF: release 1.2 equals release 1.1"
