export DESIGN_NAME = burdekin
export DESIGN_NICKNAME = burdekin
export PLATFORM = ihp-sg13g2

# SOURCES
# The RTL list comes from design.json, kit models aside.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(shell cd $(FLOW_ROOT) && python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/")))' 2>/dev/null)
export SDC_FILE = $(FLOW_ROOT)/constraints/burdekin_flow.sdc

SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# CORNERS
# Synthesis maps against the slow corner; every later stage loads both corners and the OCV derates.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/parasitics.tcl

export NUM_CORES = 8

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 9765
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/fastroute.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/check_pdn.tcl
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT = 1.6
export ENGINE_BAND = 450
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 8
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/release_region.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/repair_setup.tcl

# REPAIR
# Hold is repaired with 80 ps in hand, because a smaller margin can vanish by sign-off.
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# CLOCK TREE
# Liberty allows a fanout of 8 on every net, the tree included. The tree builder gives the 105 clock gates a
# tree of their own, and by default clusters them four at a time over up to 1,569 um, so gates far apart shared
# a branch and their registers spread over 1.9 ns at slow. Clusters of 8 within 100 um, as for registers,
# halved that spread at the clock tree. CTS_ARGS replaces the flow's own arguments, so all of them stand here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 100
