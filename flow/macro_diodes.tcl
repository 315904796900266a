# DIODES AT THE BANKS
# check_antennas sees neither the metal nor the gates inside an SRAM, and a driver protects a gate only from the
# metal layer that joins it. A bank input can therefore break the antenna rule at the GDS when its route climbs
# above the pin's Metal2, even though the router's check passes. Each bank input gets a diode in the first row
# beyond its pin channel, straight out from the pin, and each cell input that a bank output drives gets one beside
# its cell, whatever the route. The cells are placed here unlegalized; the next detailed placement moves them onto
# free sites, and report_macro_diodes gives their distance from the pin or cell that they protect.
proc macro_diode_row {block box pin_x pin_y} {
  # The pin edge is the bank's edge nearest to the pin, and the row is the nearest one beyond it under the pin.
  set south [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$pin_x < [$row_box xMin] || $pin_x >= [$row_box xMax]} {
      continue
    }
    if {$south && [$row_box yMax] <= [$box yMin]} {
      if {$best eq "" || [$row_box yMax] > [[$best getBBox] yMax]} {
        set best $row
      }
    } elseif {!$south && [$row_box yMin] >= [$box yMax]} {
      if {$best eq "" || [$row_box yMin] < [[$best getBBox] yMin]} {
        set best $row
      }
    }
  }
  if {$best eq ""} {
    error "Diodes: no row beyond the pin at ([expr {$pin_x / 1000.0}], [expr {$pin_y / 1000.0}])"
  }
  return $best
}

proc add_macro_diode {block master net row x name} {
  set row_box [$row getBBox]
  set step [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + (($x - [$master getWidth] / 2 - [$row_box xMin]) / $step) * $step}]
  set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - [$master getWidth]))}]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc place_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set ::macro_diodes {}
  set inputs 0
  set loads 0
  foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} {
      continue
    }
    set box [$bank getBBox]
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$iterm isInputSignal]} {
        set row [macro_diode_row $block $box [$pin xCenter] [$pin yCenter]]
        set inst [add_macro_diode $block $master $net $row [$pin xCenter] macro_diode_[llength $::macro_diodes]]
        lappend ::macro_diodes [list $inst $iterm input]
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} {
            continue
          }
          set cell [$load getInst]
          set cell_box [$cell getBBox]
          set row ""
          foreach candidate [$block getRows] {
            set row_box [$candidate getBBox]
            if {[$row_box yMin] == [$cell_box yMin] && [$row_box xMin] <= [$cell_box xMin] && [$cell_box xMin] < [$row_box xMax]} {
              set row $candidate
              break
            }
          }
          if {$row eq ""} {
            error "Diodes: no row under [$cell getName]"
          }
          set inst [add_macro_diode $block $master $net $row [$cell_box xMax] macro_diode_[llength $::macro_diodes]]
          lappend ::macro_diodes [list $inst $load load]
          incr loads
        }
      }
    }
  }
  puts "Diodes: $inputs at bank inputs, $loads beside cell inputs driven by bank outputs"
  if {$inputs == 0 || $loads == 0} {
    error "Diodes: none placed at bank inputs or bank loads"
  }
}

# Distance from each diode, once legalized, to the pin or cell that it protects: largest, and 95th percentile.
proc report_macro_diodes {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach kind {input load} {
    set distances {}
    set worst ""
    foreach entry $::macro_diodes {
      lassign $entry inst iterm entry_kind
      if {$entry_kind ne $kind} {
        continue
      }
      set a [$inst getBBox]
      set b [expr {$kind eq "input" ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
      set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
      set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
      set distance [expr {($dx + $dy) / double($dbu)}]
      lappend distances $distance
      if {$worst eq "" || $distance > [lindex $worst 0]} {
        set worst [list $distance [$iterm getName]]
      }
    }
    set distances [lsort -real $distances]
    set p95 [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]
    puts [format "Diodes: %d at %s, 95%% within %.1f um, largest %.1f um at %s" [llength $distances] \
      [expr {$kind eq "input" ? "bank inputs" : "bank loads"}] $p95 [lindex $worst 0] [lindex $worst 1]]
  }
}
