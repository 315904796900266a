# PLACED TIMING AND AREA
# Slow corner, functional mode, wires estimated from the placement.
# One corner, under the name that flow/parasitics.tcl scales for.
set ::env(CORNERS) slow
define_corners slow
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/$::env(DB)
read_sdc $::env(SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_design_area
set block [ord::get_db_block]
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr flops
  }
}
puts "Cells: $cells standard cells, $flops scan flops"

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# WORST PATHS
# Each path's start, end and logic depth, for the RTL's owners.
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  set depth 0
  set start ""
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} {
      set start [get_full_name $pin]
      break
    }
    if {[$pin is_driver]} {
      incr depth
    }
  }
  puts [format "Path: slack %.3f ns, %d cells, from %s to %s" [sta::time_sta_ui [$path_end slack]] [expr {$depth - 1}] \
    $start [get_full_name [$path_end pin]]]
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
