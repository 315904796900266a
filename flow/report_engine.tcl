# ENGINE CLUSTER
# Slow corner, functional mode, wires estimated from the placement with the fitted wire RC.
set ::env(CORNERS) slow
define_corners slow
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/$::env(DB)
read_sdc $::env(SDC)
source $::env(LAYER_PARASITICS_FILE)
if {![string match 3_* $::env(DB)]} {
  set_propagated_clock [all_clocks]
}
# After global routing the routes are read back, so that detours in the band count.
if {[string match 5_* $::env(DB)]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# BOUNDING BOXES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_register_file u_coefficient_store}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_mac_lane} [$inst getName] -> lane]} {
    lappend units "lane$lane"
  }
}
set units [lsort -unique $units]
foreach unit $units {
  set box($unit) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_mac_lane} $name -> lane]} {
    set unit lane$lane
  } elseif {[regexp {^(u_register_file|u_coefficient_store)[./]} $name -> unit]} {
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend box($unit) [list $x $y]
}
foreach unit $units {
  set xs [lsort -integer [lmap point $box($unit) {lindex $point 0}]]
  set ys [lsort -integer [lmap point $box($unit) {lindex $point 1}]]
  set count [llength $xs]
  if {$count == 0} {
    error "Engine: no cells of $unit"
  }
  # The middle 90% of the cells, so that a few strays do not set the box.
  set low [expr {$count / 20}]
  set high [expr {$count - 1 - $count / 20}]
  puts [format "Engine: %-20s %6d cells, x %7.1f to %7.1f, y %7.1f to %7.1f um (90%% of cells), %6.0f x %4.0f um" \
    $unit $count [expr {[lindex $xs $low] / double($dbu)}] [expr {[lindex $xs $high] / double($dbu)}] \
    [expr {[lindex $ys $low] / double($dbu)}] [expr {[lindex $ys $high] / double($dbu)}] \
    [expr {([lindex $xs $high] - [lindex $xs $low]) / double($dbu)}] \
    [expr {([lindex $ys $high] - [lindex $ys $low]) / double($dbu)}]]
}

# PATH CLASSES
proc worst {label from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "Engine: no $label paths"
  }
  set path [lindex $paths 0]
  puts [format "Engine: worst %-22s slack %7.3f ns at %s" $label [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
set operands [get_pins -quiet gen_lane*/operand*/D]
set taps [get_pins -quiet gen_lane*/tap\[*/D]
puts "Engine: [llength $operands] operand pins, [llength $taps] tap pins"
worst "register-file read" [all_registers -clock_pins] $operands
worst "tap" [all_registers -clock_pins] $taps
report_worst_slack -max -digits 3
report_tns -digits 3
