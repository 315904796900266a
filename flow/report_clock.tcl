# CLOCK TREE AT THE TYPICAL CORNER
# Sign-off holds the clock pins of registers, clock gates and banks to 150 ps of slew at the typical
# corner, and every net of the tree to Liberty's fanout limit of 8, so both are checked on the built tree.
# One corner, under the name that flow/parasitics.tcl scales for.
set ::env(CORNERS) typ
define_corners typ
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $::env(RESULTS_DIR)/$::env(DB)
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set tree_nets 0
set worst_fanout 0
set worst_slew 0.0
set slow_pins {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  incr tree_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell ne "NULL" && [$cell is_buffer]} {
      if {[[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
      continue
    }
    if {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
    # The tree builder's dummy loads drive nothing and are no sinks.
    set drives 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {!$drives && ![[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 0.150} {
      lappend slow_pins [list [$iterm getName] [format %.0f [expr {$slew * 1000}]]]
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
puts [format "Clock: %d nets in the tree, fanout %d at most, sink slew %.0f ps at most at the typical corner" \
  $tree_nets $worst_fanout [expr {$worst_slew * 1000}]]
report_clock_skew
if {$worst_fanout > 8 || [llength $slow_pins]} {
  puts "Clock: [llength $slow_pins] pins over 150 ps: [lrange $slow_pins 0 9]"
  exit 1
}
