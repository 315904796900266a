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

# BANKS
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}

# DELAY BUFFERS ACROSS A BANK
# The tree builder strings its delay buffers along the line from a branch to the gates that they delay. Where
# that line runs over a bank, legalisation puts them alternately above and below it, and each hop is routed
# round the bank: in release 2.0's run the delay buffers in front of the scheduler's gates crossed the lower
# bank row eight times and came 2 ns late once routed. Such a tree of delay buffers is gathered at the gates and
# leaves that it delays, and buffers are added in front of those until they are clocked as late as before at
# the slow corner.
proc crossings {from points banks} {
  lassign $from x0 y0
  set count 0
  foreach to $points {
    lassign $to x1 y1
    foreach bank $banks {
      # Metal5 runs horizontally over the banks, so only a hop that must go upright over one is routed round it.
      if {min($y0, $y1) < [$bank yMin] && max($y0, $y1) > [$bank yMax]
          && min($x0, $x1) > [$bank xMin] && max($x0, $x1) < [$bank xMax]} {
        incr count
      }
    }
  }
  return $count
}

proc delay_buffer {inst} {
  return [regexp {(^|/)delaybuf_[0-9]+} [$inst getName]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc latest {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [get_property [sta::find_pin [$iterm getName]] arrival_max_rise])}]
  }
  return $latest
}

# Delay buffers and their loads, gates and leaves first.
set delay_loads {}
set end_loads {}
foreach inst [$block getInsts] {
  if {![delay_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set buffers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[delay_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }
  dict set delay_loads $inst $buffers
  dict set end_loads $inst $others
}
proc below_first {inst delay_loads order} {
  if {$inst in $order} {
    return $order
  }
  foreach load [dict get $delay_loads $inst] {
    set order [below_first $load $delay_loads $order]
  }
  return [lappend order $inst]
}
set order {}
foreach inst [dict keys $delay_loads] {
  set order [below_first $inst $delay_loads $order]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set targets {}
dict for {inst others} $end_loads {
  if {[llength $others]} {
    dict set targets $inst [latest $others]
  }
}

# A delay buffer belongs beside the gates and leaves that it delays. In a tree of delay buffers with a hop
# across a bank, every buffer moves to the centre of the gates and leaves below it.
set sums {}
set centres {}
set crossing {}
foreach inst $order {
  set x 0
  set y 0
  set count 0
  set here [pin_point [$inst findITerm A]]
  set points {}
  foreach iterm [dict get $end_loads $inst] {
    lassign [pin_point $iterm] load_x load_y
    lappend points [list $load_x $load_y]
    incr x $load_x
    incr y $load_y
    incr count
  }
  foreach load [dict get $delay_loads $inst] {
    lassign [dict get $sums $load] load_x load_y load_count
    lappend points [pin_point [$load findITerm A]]
    incr x $load_x
    incr y $load_y
    incr count $load_count
  }
  dict set sums $inst [list $x $y $count]
  if {$count} {
    dict set centres $inst [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  if {[crossings $here $points $banks]} {
    lappend crossing $inst
  }
}

set moved {}
foreach inst $order {
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [delay_buffer [$driver getInst]]} {
    continue
  }
  set tree [list $inst]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lappend tree {*}[dict get $delay_loads [lindex $tree $index]]
  }
  set crosses 0
  foreach member $tree {
    if {$member in $crossing} {
      set crosses 1
    }
  }
  if {!$crosses} {
    continue
  }
  foreach member $tree {
    if {[dict exists $centres $member]} {
      $member setLocation {*}[dict get $centres $member]
      lappend moved $member
    }
  }
}

# Every gate and leaf below a moved buffer is clocked earlier now, by the wire that it no longer crosses.
set below {}
foreach inst $moved {
  set queue [list $inst]
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$next ni $below} {
      lappend below $next
      lappend queue {*}[dict get $delay_loads $next]
    }
  }
}
estimate_parasitics -placement
set added 0
foreach inst $below {
  if {![dict exists $targets $inst]} {
    continue
  }
  set target [dict get $targets $inst]
  set others [dict get $end_loads $inst]
  set before [latest $others]
  set arrival $before
  set stage 0.06
  set count 0
  while {$target - $arrival > $stage / 2 && $count < 12} {
    set x 0
    set y 0
    foreach iterm $others {
      incr x [lindex [pin_point $iterm] 0]
      incr y [lindex [pin_point $iterm] 1]
    }
    set name delay_added_$added
    insert_buffer -net [[lindex $others 0] getNet] -load_pins [lmap iterm $others {sta::find_pin [$iterm getName]}] \
      -buffer_cell sg13g2_buf_16 -buffer_name $name -net_name $name \
      -location [list [expr {$x / [llength $others] / double($dbu)}] [expr {$y / [llength $others] / double($dbu)}]]
    [[lindex $others 0] getNet] setSigType CLOCK
    set later [latest $others]
    set stage [expr {$later - $arrival}]
    set arrival $later
    incr count
    incr added
  }
  puts [format "Clock: below %s, %d loads at %.3f ns against %.3f before the move, %d buffers added, now %.3f ns" \
    [$inst getName] [llength $others] $before $target $count $arrival]
}
puts "Clock: [llength $moved] delay buffers gathered at their loads, $added buffers added"

# NETS ACROSS A BANK
# A clock net whose loads lie on both sides of a bank is routed around it, over 1 mm, and its far loads see a
# slow edge (355 ps at the typical corner on one register). The loads beyond the bank get a buffer of their own.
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
      set load $iterm
    }
  }
  # A buffer in front of a lone clock buffer only adds a stage.
  if {$driver eq "" || $loads == 0 || ($loads == 1 && [clock_buffer [$load getInst]])} {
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

# DIODES AT THE BANKS
# They come before the repair, which then sees their load, and the detailed placement below legalizes them.
source [file join [file dirname [info script]] macro_diodes.tcl]
place_macro_diodes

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
report_macro_diodes
estimate_parasitics -placement
report_corners cts
