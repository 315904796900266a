# Run from the project root: make -f flow/flow.mk place, or gds for the whole flow
# A stage reruns when the content of its inputs changes, whatever their dates.

flow: gds

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/burdekin/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
THREADS ?= 8
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

ifeq ($(wildcard flow/flow.mk),)
  $(error run this from the project root)
endif

VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
        WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(THREADS) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2)

# STAGE KEYS
SYNTH_INPUTS := $(VERILOG_FILES) flow/config.mk constraints/burdekin_flow.sdc constraints/burdekin_ports.tcl
FLOORPLAN_INPUTS := flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/keepouts.tcl \
                    flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/check_pdn.tcl \
                    flow/parasitics.tcl flow/write_def.tcl
GP_INPUTS := flow/scan_stitch.tcl flow/check_sdc.tcl
SPARES_INPUTS := flow/spares.tcl
PLACE_INPUTS := flow/release_region.tcl flow/repair_setup.tcl
CTS_INPUTS := flow/backend.mk flow/sram_clock_off.tcl flow/cts_repair.tcl flow/check_bank_clocks.tcl flow/port_clocks.tcl \
              flow/macro_diodes.tcl flow/report_corners.tcl \
              constraints/burdekin_flow.sdc constraints/burdekin_ports.tcl
GRT_INPUTS := flow/grt_layers.tcl flow/grt_report.tcl
ROUTE_INPUTS := flow/final_report.tcl

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/synth.key: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@test -n "$(VERILOG_FILES)" || { echo "no RTL: design.json lists no rtl/ files"; exit 1; }
	@sha256sum $(SYNTH_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/floorplan.key: $(FLOW_STAMPS)/synth.key FORCE
	@sha256sum $< $(FLOORPLAN_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/gp.key: $(FLOW_STAMPS)/floorplan.key FORCE
	@sha256sum $< $(GP_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/spares.key: $(FLOW_STAMPS)/gp.key FORCE
	@sha256sum $< $(SPARES_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/place.key: $(FLOW_STAMPS)/spares.key FORCE
	@sha256sum $< $(PLACE_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/cts.key: $(FLOW_STAMPS)/place.key FORCE
	@sha256sum $< $(CTS_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/grt.key: $(FLOW_STAMPS)/cts.key FORCE
	@sha256sum $< $(GRT_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(FLOW_STAMPS)/route.key: $(FLOW_STAMPS)/grt.key FORCE
	@sha256sum $< $(ROUTE_INPUTS) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

# SYNTHESIS
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key
	rm -f $(FLOW_STAMPS)/*.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# FLOORPLAN
# Supplies and macros are checked at the end of the grid step (check_pdn.tcl).
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key $(FLOW_STAMPS)/synth.done
	rm -f $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/gp.done $(FLOW_STAMPS)/spares.done $(FLOW_STAMPS)/place.done
	$(ORFS) do-floorplan
	DB=2_floorplan.odb DEF=2_floorplan.def $(call ORFS_RUN,write_def.tcl,write_def_floorplan)
	touch $@

# GLOBAL PLACEMENT AND CONSTRAINT CHECKS
$(FLOW_STAMPS)/gp.done: $(FLOW_STAMPS)/gp.key $(FLOW_STAMPS)/floorplan.done
	rm -f $(FLOW_STAMPS)/gp.done $(FLOW_STAMPS)/spares.done $(FLOW_STAMPS)/place.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func shift; do \
	  DB=3_3_place_gp.odb SDC=$(CURDIR)/constraints/burdekin_$$mode.sdc \
	    $(call ORFS_RUN,check_sdc.tcl,check_sdc_$$mode); done
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_3_place_gp_plain.odb
	touch $@

# SPARE CELLS
# The groups join the globally placed database, which the later stages read as 3_3_place_gp.odb. The database
# without them stays as 3_3_place_gp_plain.odb, and the one with them is saved as 3_3_place_spares.odb.
$(FLOW_STAMPS)/spares.done: $(FLOW_STAMPS)/spares.key $(FLOW_STAMPS)/gp.done
	rm -f $(FLOW_STAMPS)/spares.done $(FLOW_STAMPS)/place.done
	DB=3_3_place_gp_plain.odb OUT_DB=3_3_place_spares.odb $(call ORFS_RUN,spares.tcl,3_3_spares)
	cp $(FLOW_RESULTS)/3_3_place_spares.odb $(FLOW_RESULTS)/3_3_place_gp.odb
	touch $@

# DETAILED PLACEMENT
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key $(FLOW_STAMPS)/spares.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DB=3_place.odb DEF=3_place.def $(call ORFS_RUN,write_def.tcl,write_def_place)
	touch $@

# CLOCK TREE AND REPAIR
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key $(FLOW_STAMPS)/place.done
	rm -f $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/gds.done
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# The built tree at the typical corner, where sign-off judges the clock-pin slew.
clock-report: cts
	DB=4_cts.odb $(call ORFS_RUN,report_clock.tcl,report_clock)

# GLOBAL ROUTE
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.key $(FLOW_STAMPS)/cts.done
	rm -f $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/gds.done
	$(ORFS) do-5_1_grt
	touch $@

# DETAILED ROUTE, FILL AND FINAL REPORT
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key $(FLOW_STAMPS)/grt.done
	rm -f $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/gds.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $@

# GDS
# Every port must carry its label on the text datatype, for the kit's DRC and for Magic's extraction.
$(FLOW_STAMPS)/gds.done: $(FLOW_STAMPS)/route.done
	$(ORFS) do-gds
	$(PYTHON_EXE) flow/check_gds.py --gds $(FLOW_RESULTS)/6_final.gds --def $(FLOW_RESULTS)/6_final.def --top burdekin
	touch $@

# ROUTED PICTURE
picture: eco
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def=$(ECO_RESULTS)/6_final.def -rd png=$(FLOW_BUILD)/routed.png

# SIGN-OFF
# The whole sign-off of the final database, the bench runs that do not fit in the configuration with gate-level
# simulation of the synthesized and final netlists, the five-lane bench, and the project's own checks
# (scripts/checks.mk). Every part runs, and the target fails if any does.
SIGNOFF_CONFIG ?= signoff/burdekin.toml

signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full -j $(THREADS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D design=designs/burdekin_more.json -D suffix=-more --only design,bench,gatesim -j $(THREADS) \
	  --out build/signoff/more || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D design=designs/burdekin_lanes5.json --only design,bench -j $(THREADS) \
	  --out build/signoff/lanes5 || status=1; \
	$(MAKE) --no-print-directory -f Makefile own-checks THREADS=$(THREADS) || status=1; \
	exit $$status

.PHONY: flow synth floorplan gp spares place cts clock-report grt route gds signoff picture report engine-report fit-wire-rc flow-clean
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
gp: $(FLOW_STAMPS)/gp.done
spares: $(FLOW_STAMPS)/spares.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
gds: $(FLOW_STAMPS)/gds.done

# WIRE RC FIT
# Per-layer wire RC for flow/parasitics.tcl, from the routed layout and sign-off's nominal extraction.
FIT_SPEF ?= build/signoff/full/parasitics/typ_1p20V_25C.spef
fit-wire-rc: eco
	FIT_ODB=$(ECO_RESULTS)/6_final.odb FIT_LENGTHS=$(FLOW_BUILD)/wire_lengths.txt \
	  openroad -no_init -no_splash -exit scripts/wire_lengths.tcl > $(FLOW_BUILD)/wire_lengths.log
	python3 scripts/fit_wire_rc.py --spef $(FIT_SPEF) --lengths $(FLOW_BUILD)/wire_lengths.txt

# PLACED REPORT
report: place
	DB=3_place.odb SDC=$(CURDIR)/constraints/burdekin_func.sdc $(call ORFS_RUN,report_place.tcl,report_place)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def=$(PLACED_DEF) -rd png=$(FLOW_BUILD)/placed.png

# ENGINE CLUSTER REPORT
# Bounding boxes of the register file, lanes and coefficient store, and the worst read and tap paths, at placement
# and at global route.
engine-report: grt
	DB=3_place.odb SDC=$(CURDIR)/constraints/burdekin_func.sdc $(call ORFS_RUN,report_engine.tcl,report_engine_place)
	DB=5_1_grt.odb SDC=$(CURDIR)/constraints/burdekin_func.sdc $(call ORFS_RUN,report_engine.tcl,report_engine_grt)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_STAMPS)

# ECO ON THE ROUTED DATABASE
include flow/eco.mk
