# PORT REGISTERS
# Registers that an input port reaches through logic, or that drive an output port through logic.
proc port_registers_forward {net depth registers} {
  if {$depth > 12} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        dict set registers $inst 1
      }
      continue
    }
    if {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set registers [port_registers_forward [$output getNet] [expr {$depth + 1}] $registers]
      }
    }
  }
  return $registers
}

proc port_registers_backward {net depth registers} {
  set driver [$net getFirstOutput]
  if {$depth > 12 || $driver eq "NULL"} {
    return $registers
  }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    return [dict set registers $inst 1]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set registers [port_registers_backward [$iterm getNet] [expr {$depth + 1}] $registers]
    }
  }
  return $registers
}

proc port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [port_registers_forward $net 0 $registers]
    } else {
      set registers [port_registers_backward $net 0 $registers]
    }
  }
  return [dict keys $registers]
}

proc clock_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# PORT REGISTERS ON TIME
# The port budgets count from the port registers' mean clock arrival, and sign-off holds each port register
# within 0.5 ns of that mean. Leaves behind a bank or a long branch arrive up to 0.6 ns late at the slow corner,
# so a free port register that is far from the mean moves to the nearby tree net whose loads are clocked
# nearest the mean. Gated registers stay on their gate.
proc balance_port_clocks {block tolerance reach} {
  set root [[$block findBTerm clk] getNet]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads {}
    set bank 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {[[$inst getMaster] isBlock]} {
        set bank 1
      } elseif {$cell ne "NULL" && [$cell is_buffer]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      lappend loads $iterm
    }
    set driver [$net getFirstOutput]
    if {$net eq $root || $bank || $driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    set sum 0.0
    foreach iterm $loads {
      set sum [expr {$sum + [clock_arrival $iterm]}]
    }
    dict set nets $net [list [expr {$sum / [llength $loads]}] [llength $loads] [$driver getBBox]]
  }

  set registers [port_registers $block]
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_arrival [$inst findITerm CLK]]}]
  }
  set mean [expr {$sum / [llength $registers]}]

  set moved 0
  set gated {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set arrival [clock_arrival $clock]
    set offset [expr {abs($arrival - $mean)}]
    if {$offset <= $tolerance} {
      continue
    }
    set leaf [$clock getNet]
    if {![dict exists $nets $leaf]} {
      lappend gated [format "%s %+.3f" [$inst getName] [expr {$arrival - $mean}]]
      continue
    }
    if {[lindex [dict get $nets $leaf] 1] < 2} {
      continue
    }
    set box [$clock getBBox]
    set best ""
    set best_offset $offset
    dict for {net entry} $nets {
      lassign $entry expected fanout driver
      set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
      if {$fanout >= 8 || $distance > $reach * $dbu} {
        continue
      }
      if {abs($expected - $mean) < $best_offset - 0.05} {
        set best $net
        set best_offset [expr {abs($expected - $mean)}]
      }
    }
    if {$best eq ""} {
      continue
    }
    $clock disconnect
    $clock connect $best
    dict set nets $best [lreplace [dict get $nets $best] 1 1 [expr {[lindex [dict get $nets $best] 1] + 1}]]
    dict set nets $leaf [lreplace [dict get $nets $leaf] 1 1 [expr {[lindex [dict get $nets $leaf] 1] - 1}]]
    puts [format "Clock: port register %s from %s (%+.3f ns) to %s (%+.3f ns)" [$inst getName] [$leaf getName] \
      [expr {$arrival - $mean}] [$best getName] [expr {[lindex [dict get $nets $best] 0] - $mean}]]
    incr moved
  }
  puts [format "Clock: %d port registers, mean arrival %.3f ns at the slow corner, %d moved" [llength $registers] $mean $moved]
  foreach line $gated {
    puts "Clock: gated port register off the mean, not moved: $line"
  }
}
