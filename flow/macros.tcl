# MACRO PLACEMENT
# The banks are found by master and name (history banks as u_history_port_N or gen_bank[N].u_history_port),
# and placed from the core size, snapped to sites and rows.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(?:u_history_port_([0-3])|gen_bank\\?\[([0-3])\\?\]\.u_history_port)[./]u_sram[./]u_macro$} $name -> first second]} {
    dict set banks history_$first$second $inst
  } elseif {[regexp {u_sum_sram_([01])[./]u_macro$} $name -> index]} {
    dict set banks sum_$index $inst
  } else {
    error "Macros: $name is not a known bank"
  }
}
if {[dict size $banks] != 6} {
  error "Macros: found [dict size $banks] of the six banks ([dict keys $banks])"
}

set master [[dict get $banks history_0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
# The history banks stand 200 um apart. The channel between the lower pair carries most nets between the
# south logic and the engine band, and at 100 um global routing overflowed at both its ends.
set gap [expr {200 * $dbu}]
set band [expr {round($::env(ENGINE_BAND) * $dbu)}]
set center_x [expr {($core_lx + $core_ux) / 2}]

proc snap {value origin step} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

# History banks 0 and 1 sit flush with the north edge, pins facing south into the engine band.
# Banks 2 and 3 lie one band lower, mirrored so that their pins face north into the band.
set north_y [snap [expr {$core_uy - $height}] $core_ly $row_height]
set lower_y [snap [expr {$north_y - $band - $height}] $core_ly $row_height]
set west_x [snap [expr {$center_x - $gap / 2 - $width}] $core_lx $site_width]
set east_x [snap [expr {$west_x + $width + $gap}] $core_lx $site_width]
if {$east_x - $west_x - $width < $gap} {
  set east_x [expr {$east_x + $site_width}]
}
set places [dict create \
  history_0 [list $west_x $north_y R0] \
  history_1 [list $east_x $north_y R0] \
  history_2 [list $west_x $lower_y MX] \
  history_3 [list $east_x $lower_y MX] \
  sum_0 [list $core_lx $core_ly MX] \
  sum_1 [list [snap [expr {$core_ux - $width}] $core_lx $site_width] $core_ly MX]]

# The sum banks' pins need a channel below the lower history banks.
set channel [expr {double($lower_y - $core_ly - $height) / $dbu}]
if {$channel < 60} {
  error [format "Macros: only %.1f um between the sum banks and history banks 2 and 3" $channel]
}

dict for {bank place} $places {
  lassign $place x y orient
  set inst [dict get $banks $bank]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %-9s %-40s %s at (%.2f, %.2f)-(%.2f, %.2f)" $bank [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
