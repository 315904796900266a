# ECO ON THE ROUTED DATABASE
# Two rounds of flow/eco.tcl, each on sign-off's own extraction of its start. The first starts from the routed
# database, the second from the first's result, because nets that the first round rebuilds are repaired from
# placement estimates and can come out slower once routed. The second round repairs setup by sizing alone, and puts
# a delay cell in front of each register data pin under the hold target at the fast corner. Each round is a flow
# variant of its own, and the second (eco) is the final database.
ECO_BUILD ?= $(FLOW_BUILD)
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_VARIANT ?= eco
ECO_SIZING_ONLY ?= 0
ECO_HOLD_TARGET ?= 0.05
ECO_HOLD_CELL ?= sg13g2_dlygate4sd1_1
ECO_START_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS = $(ECO_BUILD)/results/ihp-sg13g2/burdekin/$(ECO_VARIANT)
ECO_PARASITICS = $(ECO_BUILD)/parasitics_$(ECO_VARIANT)
ECO_SPEF_DIR ?= $(ECO_PARASITICS)/parasitics
ECO_SPEF_SLOW = $(ECO_SPEF_DIR)/slow_1p08V_125C.spef
ECO_SPEF_FAST = $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_BUILD) FLOW_VARIANT=$(ECO_VARIANT)
ECO_INPUTS := flow/eco.tcl flow/final_report.tcl flow/report_corners.tcl flow/grt_layers.tcl flow/parasitics.tcl flow/backend.mk \
              flow/config.mk constraints/burdekin_flow.sdc constraints/burdekin_ports.tcl
FIRST_ROUND_ODB = $(ECO_BUILD)/results/ihp-sg13g2/burdekin/eco1/6_final.odb

.PHONY: eco eco-round eco-signoff
eco: $(FLOW_STAMPS)/route.done
	$(MAKE) --no-print-directory -f flow/flow.mk eco-round ECO_VARIANT=eco1 ECO_START_ODB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -f flow/flow.mk eco-round ECO_VARIANT=eco ECO_START_ODB=$(FIRST_ROUND_ODB) ECO_SIZING_ONLY=1

eco-round: $(ECO_STAMPS)/$(ECO_VARIANT)_final.done

# SIGN-OFF PARASITICS
# A copy of the sign-off configuration names the round's start database, and sign-off extracts it.
$(ECO_STAMPS)/$(ECO_VARIANT)_start.key: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(ECO_START_ODB) > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef &: \
    $(ECO_STAMPS)/$(ECO_VARIANT)_start.key
	mkdir -p $(ECO_BUILD)
	sed -e 's|^odb = .*|odb = "$(ECO_START_ODB)"|' $(SIGNOFF_CONFIG) > $(ECO_BUILD)/$(ECO_VARIANT)_start.toml
	signoff run $(ECO_BUILD)/$(ECO_VARIANT)_start.toml --only parasitics --out $(ECO_PARASITICS) -j $(THREADS)

# REPAIR AND REROUTE
$(ECO_STAMPS)/$(ECO_VARIANT).key: $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(ECO_START_ODB) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(ECO_INPUTS); \
	   echo "sizing only: $(ECO_SIZING_ONLY)"; echo "hold target $(ECO_HOLD_TARGET) cell $(ECO_HOLD_CELL)"; } > $@.$$$$; \
	cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@

$(ECO_STAMPS)/$(ECO_VARIANT).done: $(ECO_STAMPS)/$(ECO_VARIANT).key
	ECO_SIZING_ONLY=$(ECO_SIZING_ONLY) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  ECO_START_ODB=$(abspath $(ECO_START_ODB)) ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) \
	  ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	touch $@

# FINAL REPORT AND GDS
# ORFS copies 6_final.sdc from 5_route.sdc, which the variant does not have, so the ECO's own SDC is copied instead.
$(ECO_STAMPS)/$(ECO_VARIANT)_final.done: $(ECO_STAMPS)/$(ECO_VARIANT).done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	$(PYTHON_EXE) flow/check_gds.py --gds $(ECO_RESULTS)/6_final.gds --def $(ECO_RESULTS)/6_final.def --top burdekin
	touch $@

# SIGN-OFF OF A ROUND
# Timing and load limits of one round's result, from a copy of the configuration that reads it.
eco-signoff: $(ECO_STAMPS)/$(ECO_VARIANT)_final.done
	sed -e 's|^odb = .*|odb = "$(ECO_RESULTS)/6_final.odb"|' -e 's|^gds = .*|gds = "$(ECO_RESULTS)/6_final.gds"|' \
	  $(SIGNOFF_CONFIG) > $(ECO_BUILD)/$(ECO_VARIANT)_result.toml
	signoff run $(ECO_BUILD)/$(ECO_VARIANT)_result.toml --only parasitics,slack,electrical,clocks \
	  --out $(ECO_BUILD)/signoff_$(ECO_VARIANT) -j $(THREADS)
