# FRONT END
# Settings up to placement are in config.mk. The later ones stay apart, so that a change to them reruns the
# flow from the clock tree on, not from synthesis.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the SRAM clocks join the tree and the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/sram_clock_off.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_repair.tcl
export BLOCK_SDC = $(FLOW_ROOT)/constraints/burdekin_flow.sdc

# GLOBAL ROUTE
# Placement keeps the adjustments of fastroute.tcl. Global routing takes its own, from its congestion map.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_report.tcl

# DETAILED ROUTE AND FILL
# Decap cells beside some cells break M1.b, so the rows are filled with plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL REPORT
# Each corner reads the extraction with its own capacitance scale, as sign-off does.
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_report.tcl
