# DESIGN AND CORNER
read_db $::env(ODB)
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Derates are removed, so that arrivals are the tree's own insertion delays.
unset_timing_derate

# PARASITICS
# Nets that a SPEF leaves out would time as bare pins, so their drivers are listed.
set unannotated_drivers {}
if {$::env(PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  # Sign-off writes its SPEF with '|' as the divider, and with plain slashes where the tree builder escapes them
  # in the database's names. This session takes the same names, and writes nothing.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PARASITICS)] 1]
  read_spef $::env(PARASITICS)
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set unannotated_drivers $name 1
    }
  }
}

# TREE WALK
# Buffers, inverters and clock gates pass the clock on. Every other cell that a clock net reaches is a sink.
set tree_pins {}
set sinks {}
set inverted_sinks {}
set visited {}
set queue [list [list [get_nets clk] 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parity
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -of_objects $cell]
    set inverter [get_property $library_cell is_inverter]
    if {$master eq "sg13g2_antennanp"} {
      # An antenna diode from routing repair loads the net but clocks nothing.
      continue
    }
    if {[get_property $library_cell is_buffer] || $inverter || [regexp {^sg13g2_s?lgcp_} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend tree_pins $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "NULL" && [llength $next]} {
          lappend queue [list $next [expr {$parity ^ $inverter}]]
        }
      }
    } else {
      dict set sinks [get_full_name $pin] $pin
      if {$parity} {
        lappend inverted_sinks [get_full_name $pin]
      }
    }
  }
}

# PARASITICS OF THE TREE
set unannotated {}
if {[dict exists $unannotated_drivers clk]} {
  lappend unannotated clk
}
foreach pin $tree_pins {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength $net] && [dict exists $unannotated_drivers $name]} {
    lappend unannotated $name
  }
}
puts "UNANNOTATED [llength [lsort -unique $unannotated]] [lrange [lsort -unique $unannotated] 0 4]"

# SINK ARRIVALS
# Spare flops (spare_*) hang on the free clock but clock nothing, so they are counted apart from the registers.
set report [open $::env(REPORT) w]
puts $report "pin,kind,arrival_ns,slew_ns"
set unclocked {}
foreach kind {register spare sram} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM)} {
      set pin_kind sram
    } elseif {[string match spare_* [get_full_name $cell]]} {
      set pin_kind spare
    } else {
      set pin_kind register
    }
    if {$pin_kind ne $kind} {
      continue
    }
    set full_name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![dict exists $sinks $full_name]} {
      lappend unclocked $full_name
      continue
    }
    lappend arrivals $arrival
    dict unset sinks $full_name
    puts $report "$full_name,$kind,$arrival,[get_property $pin slew_max]"
  }
  set arrivals [lsort -real $arrivals]
  if {[llength $arrivals]} {
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts [format "SINKS %s %d %.4f %.4f %.4f" $kind [llength $arrivals] $low $high [expr {$high - $low}]]
  } else {
    puts "SINKS $kind 0"
  }
}
puts "UNCLOCKED [llength $unclocked] [lrange $unclocked 0 4]"
puts "INVERTED [llength $inverted_sinks] [lrange $inverted_sinks 0 4]"
puts "OTHER [dict size $sinks] [lrange [dict keys $sinks] 0 4]"

# TREE SLEWS
# Clock pins are those that Liberty declares as clocks: registers, SRAMs and clock gates.
set worst {tree 0.0 tree_pin "" clock 0.0 clock_pin ""}
set counts {tree 0 clock 0}
foreach pin [lsort -unique $tree_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    set slew 1e9
  }
  puts $report "[get_full_name $pin],tree,,$slew"
  set groups {tree}
  if {[get_property $pin is_clock]} {
    lappend groups clock
  }
  foreach group $groups {
    dict incr counts $group
    if {$slew > [dict get $worst $group]} {
      dict set worst $group $slew
      dict set worst ${group}_pin [get_full_name $pin]
    }
  }
}
close $report
foreach group {tree clock} {
  puts [format "SLEW %s %d %.4f %s" $group [dict get $counts $group] [dict get $worst $group] [dict get $worst ${group}_pin]]
}
