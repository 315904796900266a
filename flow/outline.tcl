# CORE SIZE FROM THE SYNTHESIZED NETLIST
# The floorplan holds the netlist as it will be once ABC's buffers are removed, every tie load has its own
# tie cell and every flop is a scan flop, so those are counted here ahead of time.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
               sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set ties {sg13g2_tiehi sg13g2_tielo}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set lib_cell [sta::find_liberty_cell $name]
  if {$::env(REMOVE_ABC_BUFFERS) && $lib_cell ne "NULL" && [$lib_cell is_buffer]} {
    continue
  }
  if {$name in $ties} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  if {[dict exists $scan_twin $name]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twin $name]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set derived_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set derived_width [expr {ceil($aspect * $derived_height / $site_width) * $site_width}]

# RELEASED OUTLINE
# The chip floorplan holds the macro at release 1.2's outline, so the core is fixed at its 5,570 sites by 442
# rows instead of following the netlist's area. A row more or less would move every south pin.
set core_width [expr {5570 * $site_width}]
set core_height [expr {442 * $row_height}]

# Three rows of margin for the pins, and a side margin in the same proportion as the core.
set margin_y [expr {3 * $row_height}]
set margin_x [expr {ceil($aspect * $margin_y / $site_width) * $site_width}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $scan_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Outline: the netlist alone would give a core of %.2f x %.2f um" $derived_width $derived_height]
