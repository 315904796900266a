# SOUTH EDGE
# The stream pins follow the hub's order from west to east, centred on clk and rst_n, between the two sum banks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set track [expr {0.48 * $dbu}]

set south {}
for {set bit 0} {$bit < 64} {incr bit} { lappend south "s_axis_tdata\[$bit\]" }
lappend south {s_axis_tuser[0]} {s_axis_tuser[1]} s_axis_tlast s_axis_tvalid s_axis_tready
lappend south clk rst_n
lappend south m_axis_tready m_axis_tvalid m_axis_tlast {m_axis_tuser[0]} {m_axis_tuser[1]}
for {set bit 0} {$bit < 64} {incr bit} { lappend south "m_axis_tdata\[$bit\]" }

set sum_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {u_sum_sram_[01][./]u_macro$} [$inst getName]]} {
    lappend sum_boxes [$inst getBBox]
  }
}
set free_left [tcl::mathfunc::min {*}[lmap box $sum_boxes {$box xMax}]]
set free_right [tcl::mathfunc::max {*}[lmap box $sum_boxes {$box xMin}]]
set pitch [expr {int(($free_right - $free_left) * 0.8 / [llength $south] / $track) * $track}]
set pitch [expr {min($pitch, 12 * $track)}]
if {$pitch < 4 * $track} {
  error "Pins: [llength $south] stream pins do not fit between the sum banks"
}
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clk_index [lsearch $south clk]
set first_x [expr {$center_x - $pitch / 2 - $clk_index * $pitch}]
set first_x [expr {int(round(double($first_x) / $track)) * $track}]

set x $first_x
foreach port $south {
  place_pin -pin_name $port -layer Metal2 -pin_size {0.30 2.00} \
    -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# WEST EDGE
# Scan ports from south to north, interleaved by chain, at the middle of the west edge.
set west scan_en
for {set chain 0} {$chain < 8} {incr chain} { lappend west "scan_in\[$chain\]" "scan_out\[$chain\]" }
set row_track [expr {0.42 * $dbu}]
set west_pitch [expr {24 * $row_track}]
set first_y [expr {([$die yMin] + [$die yMax]) / 2 - [llength $west] * $west_pitch / 2}]
set first_y [expr {int(round(double($first_y) / $row_track)) * $row_track}]
set y $first_y
foreach port $west {
  place_pin -pin_name $port -layer Metal3 -pin_size {2.00 0.30} \
    -location [list 0 [expr {$y / double($dbu)}]] -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni [concat $south $west]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "Pins: no place for $unplaced"
}
puts "Pins: [llength $south] on the south edge at [expr {$pitch / double($dbu)}] um, [llength $west] on the west edge"
