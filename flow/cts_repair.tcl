# TREE LEAVES
# The ungated tree is walked from the clock port through its buffers. A leaf drives registers only.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]

proc clock_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

set leaves {}
set trunk_nets {}
set nets [list $root]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set sinks {}
  set branches 0
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_buffer $inst]} {
      incr branches
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      incr gated
    } else {
      lappend sinks $iterm
    }
  }
  if {$branches == 0 && $gated == 0 && $net ne $root} {
    dict set leaves $net [llength $sinks]
  } elseif {$branches > 0} {
    lappend trunk_nets $net
  }
}

# NETS ACROSS A BANK
# A clock net whose loads lie on both sides of a bank is routed around it, over 1 mm, and its far loads see a
# slow edge (355 ps at the typical corner on one register). The loads beyond the bank get a buffer of their own.
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set split 0
foreach net [concat [dict keys $leaves] $trunk_nets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getBBox]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }
  foreach bank $banks {
    set bank_y [expr {([$bank yMin] + [$bank yMax]) / 2}]
    set driver_north [expr {[$driver yCenter] > $bank_y}]
    set far {}
    set far_x 0
    set far_y 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      set across [expr {$driver_north ? [$box yCenter] < [$bank yMin] : [$box yCenter] > [$bank yMax]}]
      set beside [expr {[$box xCenter] > [$bank xMin] && [$box xCenter] < [$bank xMax]}]
      if {$across && $beside} {
        lappend far $iterm
        incr far_x [$box xCenter]
        incr far_y [$box yCenter]
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
      continue
    }
    set x [expr {$far_x / [llength $far] / double($dbu)}]
    set y [expr {$far_y / [llength $far] / double($dbu)}]
    set name [$net getName]
    set pins [lmap iterm $far {sta::find_pin [$iterm getName]}]
    insert_buffer -net $name -load_pins $pins -buffer_cell sg13g2_buf_16 -buffer_name ${name}_across \
      -net_name ${name}_across -location [list $x $y]
    set across_net [[lindex $far 0] getNet]
    $across_net setSigType CLOCK
    if {[dict exists $leaves $net]} {
      dict set leaves $net [expr {[dict get $leaves $net] - [llength $far] + 1}]
      dict set leaves $across_net [llength $far]
    }
    incr split
    break
  }
}
puts "Clock: $split nets split at a bank"

# DISPLACED BRANCH BUFFERS
# Where a branch point falls inside a bank, the tree builder moves its buffer past the bank's far edge, up to
# 800 um from its loads, which then see a slow edge. Such a net gets a buffer at the middle of its loads.
set far [expr {250 * $dbu}]
set moved 0
foreach net [concat [dict keys $leaves] $trunk_nets] {
  set x 0
  set y 0
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$iterm isOutputSignal]} {
      set driver $box
    } else {
      incr x [$box xCenter]
      incr y [$box yCenter]
      incr loads
    }
  }
  if {$driver eq "" || $loads == 0} {
    continue
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  if {abs([$driver xCenter] - $x) + abs([$driver yCenter] - $y) > $far} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    set name [$net getName]
    insert_buffer -net $name -buffer_cell sg13g2_buf_16 -buffer_name ${name}_near -net_name ${name}_near \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # insert_buffer numbers the names it is given, so the loads' new net is found from one of them.
    set near [$load getNet]
    $near setSigType CLOCK
    if {[dict exists $leaves $net]} {
      set sinks [dict get $leaves $net]
      dict unset leaves $net
      dict set leaves $near $sinks
    }
    incr moved
  }
}
puts "Clock: $moved nets buffered near their loads"

# SRAM CLOCKS ON THE REGISTER TREE
# Each bank's clock pin joins the nearest leaf that is below the fanout limit of 8.
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set best ""
  dict for {net loads} $leaves {
    if {$loads >= 8} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set distance [expr {abs([[$driver getBBox] xCenter] - [$box xCenter]) + abs([[$driver getBBox] yCenter] - [$box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "Clock: no leaf has room for [$iterm getName]"
  }

  # On its leaf a bank was clocked about 0.12 ns after the registers that capture its read data, and up to 0.18 ns
  # after the registers that write it, which then needed hold buffers. It joins the net one buffer above the leaf
  # where that net has room, so that its clock comes one buffer delay earlier.
  set target $best
  foreach driver [$best getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      set parent [$input getNet]
      if {![$input isInputSignal] || $parent eq "NULL"} {
        continue
      }
      set fanout 0
      foreach load [$parent getITerms] {
        incr fanout [$load isInputSignal]
      }
      if {$fanout < 8} {
        set target $parent
      }
    }
  }
  $iterm connect $target
  dict incr leaves $best
  puts [format "Clock: %s on %s, %.0f um from the buffer of %s" [$iterm getName] [$target getName] \
    [expr {$best_distance / double($dbu)}] [$best getName]]
}

source [file join [file dirname [info script]] check_bank_clocks.tcl]
check_bank_clocks

# SCAN INPUTS
# A scan input has no minimum input delay, counted from a register at the mean clock arrival, and its chain may
# start at a flop clocked 0.2 ns later at the fast corner, far from the port. The first run with the new clock gates
# missed hold there by 0.026 ns after the last ECO round, so each chain's first flop gets a delay cell beside it.
set delay_cells 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  set head ""
  while {[llength $nets] && $head eq ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set head $iterm
      } elseif {[clock_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {$head eq ""} {
    error "Scan: no chain starts at [$bterm getName]"
  }
  set box [$head getBBox]
  set name scan_hold_$delay_cells
  insert_buffer -net [[$head getNet] getName] -load_pins [sta::find_pin [$head getName]] \
    -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name $name -net_name $name \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  incr delay_cells
}
puts "Scan: $delay_cells chain heads behind a delay cell"

# PORT REGISTERS
# This step times the tree, and insert_buffer stops with EST-0104 on nets that were reconnected after an
# estimate, so it comes after the last inserted buffer.
source [file join [file dirname [info script]] port_clocks.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_port_clocks $block 0.15 300

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the registers' mean clock arrival, known only now, so the SDC is read again.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] report_corners.tcl]
report_corners cts_before_repair

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners cts
