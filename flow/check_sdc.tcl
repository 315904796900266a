# CONSTRAINT CHECKS
# The placed database is read with one SDC. The flow stops on a constraint that matches nothing,
# an unconstrained endpoint, or a clock gate that the flow has lost since the floorplan.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(DB)

# OpenSTA reports a name that matches nothing only as a warning, so its warnings are collected
# while the SDC is read.
set failures {}
rename sta::sta_warn sta::sta_warn_quiet
proc sta::sta_warn {id message} {
  upvar #0 failures failures
  lappend failures "STA-$id $message"
  sta::sta_warn_quiet $id $message
}
read_sdc $::env(SDC)
rename sta::sta_warn {}
rename sta::sta_warn_quiet sta::sta_warn

foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend failures "[lindex $error 0] [llength [lrange $error 1 end]]: [lrange $error 1 10]"
}

set synthesized [regexp -all { sg13g2_slgcp_1 } [read [open $::env(RESULTS_DIR)/2_floorplan.def]]]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr placed
  }
}
if {$placed != $synthesized} {
  lappend failures "$placed clock gates placed, $synthesized at the floorplan"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "Check: $failure"
  }
  puts "Check: [llength $failures] failures with $::env(SDC)"
  exit 1
}
puts "Check: $::env(SDC) matches, every endpoint constrained, $placed clock gates kept"
