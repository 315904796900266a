# ROUGH PLACEMENT
# The pins are fixed at the floorplan, so ORFS skips its placement without pins. The chains are ordered by
# location, so this runs it here.
global_placement -skip_io -density [place_density_with_lb_addon]

# CHAIN ENDS
# A chain must not end on a flop that samples an input port, such as the reset register at rst_n,
# nor on one that drives an output port.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

proc port_reached {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1 && [port_reached [[lindex $inputs 0] getNet] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set no_end {}
foreach inst $flops {
  if {[port_reached [[$inst findITerm D] getNet] 3] || [port_reached [[$inst findITerm Q] getNet] 0]} {
    dict set no_end $inst 1
  }
}

# The first and last flop of a chain are port registers, which sign-off holds near the mean clock arrival of
# the port registers. Behind a clock gate they were clocked up to 1.0 ns after it, so both come from the free tree.
set clock_net [[$block findBTerm clk] getNet]
set gated {}
foreach inst $flops {
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    dict set gated $inst 1
  }
}

# CHAIN ORDER
# Flops are taken in a serpentine through bands 40 um high, and the sequence is cut into equal chains.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {40 * $dbu}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set ordered [lmap entry $keyed {lindex $entry 2}]

set chains $::env(SCAN_CHAINS)
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set index 0
  while {$index < [llength $members] && [dict exists $gated [lindex $members $index]]} {
    incr index
  }
  if {$index == [llength $members]} {
    error "Scan: chain $chain has no flop on the free clock to start it"
  }
  set head [lindex $members $index]
  set members [linsert [lreplace $members $index $index] 0 $head]

  set index [expr {[llength $members] - 1}]
  while {$index > 0 && ([dict exists $no_end [lindex $members $index]] || [dict exists $gated [lindex $members $index]])} {
    incr index -1
  }
  if {$index == 0} {
    error "Scan: chain $chain has no flop on the free clock that may end it"
  }
  set end [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $end

  # STITCHING
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # The scan output was tied low in the RTL, so its tie cell goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan: chain $chain, [llength $members] flops, starts on [$head getName], ends on [$end getName]"
}
