# SUPPLY CHECKS
# The floorplan stops here if a supply pin is left off its net, a supply net is broken or a macro is placed illegally.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt]} {
    lappend failures "$net is not one connected grid"
  }
}

# MACRO CHECKS
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "$name is off the site and row grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin])
        && min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "Check: $failure"
  }
  error "Check: [llength $failures] supply or macro failures"
}
puts "Check: supplies connected, [llength $macros] macros legal"
