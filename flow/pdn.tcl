# GLOBAL CONNECTIONS
# The SRAM supply pins end in "!", which the platform's ^VDD$ and ^VSS$ patterns do not match.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps, 6 um wide every 75.6 um (20 rows), are the block's supply pins. The chip's TopMetal2
# straps cross them and feed the block there. The rails reach TopMetal1 by via stacks at every crossing.
# Metal5 straps stay over the SRAMs: in the core, pdngen could not stack the rails' vias past them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 31.8 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the Metal4 supply pins of each bank. Near the pin edge, VDD! is only a row of stubs
# 38.8 um long, so the first pair of straps is put inside that band, found from the placed pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strap_width 2.0
set strap_spacing 16.0
set strap_pitch 40.0
set pair [expr {2 * $strap_width + $strap_spacing}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set stub_low [$box yMax]
  set stub_high [$box yMin]
  foreach geometry [[$inst findITerm VDD!] getGeometries] {
    set rect [lindex $geometry 1]
    if {[$rect dy] * 2 < [$box getDY]} {
      set stub_low [expr {min($stub_low, [$rect yMin])}]
      set stub_high [expr {max($stub_high, [$rect yMax])}]
    }
  }
  if {$stub_high <= $stub_low} {
    error "PDN: [$inst getName] has no VDD! stubs"
  }
  set band [expr {double($stub_high - $stub_low) / $dbu}]
  set first [expr {double($stub_low - [$box yMin]) / $dbu + ($band - $pair) / 2}]
  set offset [expr {round(fmod($first, $strap_pitch) * 100) / 100.0}]
  set grid "sram_[$inst getId]"
  regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts [format "PDN: %s %s, VDD! stubs %.2f um deep, straps from %.2f um" [$inst getName] [$inst getOrient] $band $offset]
}
