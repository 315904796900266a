# PIN CHANNELS
# A channel along the pin edge of every bank stays free of cells, for the pin escapes, and the capture
# registers sit just beyond it. The other edges keep a narrow halo. The rows are cut there: placement
# blockages would also do, but global placement then counts them against the engine region (GPL-0305).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_channel [expr {20 * $dbu}]
set halo [expr {5 * $dbu}]

proc cut_rows_around {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {($x1 - [$box xMin]) / $step}]
    set right_x [expr {[$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step}]
    set right_sites [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right_sites $step
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_low 0
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr pins_low
    } else {
      incr pins_high
    }
  }
  set below [expr {$pins_low > $pins_high ? $pin_channel : $halo}]
  set above [expr {$pins_low > $pins_high ? $halo : $pin_channel}]
  cut_rows_around $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]
  puts "Keep-out: [$inst getName] pins face [expr {$pins_low > $pins_high ? "south" : "north"}]"
}

# CHANNEL BETWEEN THE LOWER BANKS
# No rows stand between history banks 2 and 3, so that the channel keeps all its tracks for routing.
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_history_port* [$inst getName]] && [$inst getOrient] eq "MX"} {
    lappend lower [$inst getBBox]
  }
}
if {[llength $lower] != 2} {
  error "Keep-out: found [llength $lower] lower history banks"
}
cut_rows_around $block [tcl::mathfunc::min {*}[lmap box $lower {$box xMax}]] [tcl::mathfunc::min {*}[lmap box $lower {$box yMin}]] \
  [tcl::mathfunc::max {*}[lmap box $lower {$box xMin}]] [tcl::mathfunc::max {*}[lmap box $lower {$box yMax}]]

# ENGINE REGION
# The register file and the lanes are held to the middle of the engine band, between the two rows of history banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_history_port* [$inst getName]]} {
    lappend banks [$inst getBBox]
  }
}
set band_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMin}]]
set band_bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMax}]]
set engine_cells {}
set engine_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_register_file|u_mac_lane_[0-9]+|gen_lane\\?\[[0-9]+\\?\]\.u_mac_lane)[./]} [$inst getName]]} {
    lappend engine_cells $inst
    set master [$inst getMaster]
    set engine_area [expr {$engine_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# The region is filled to 60% at most. It leaves a 40 um band beyond each pin channel for the banks'
# capture registers, which are not members and cannot be legalized inside the region.
set capture_band [expr {40 * $dbu}]
set region_height [expr {$band_top - $band_bottom - 2 * ($pin_channel + $capture_band)}]
set region_width [expr {min(int($engine_area / 0.6 / $region_height), [$core dx] - 2 * $capture_band)}]
# Its edges lie on the site and row grid.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set region_width [expr {($region_width / $site_width) * $site_width}]
set region_height [expr {($region_height / $row_height) * $row_height}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set region_x [expr {[$core xMin] + (($center_x - $region_width / 2 - [$core xMin]) / $site_width) * $site_width}]
set region_y [expr {[$core yMin] + (($band_bottom + $pin_channel + $capture_band - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block engine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x $region_y [expr {$region_x + $region_width}] [expr {$region_y + $region_height}]
set group [odb::dbGroup_create $region engine]
foreach inst $engine_cells {
  $group addInst $inst
}
puts [format "Region: engine %d cells, %.0f x %.0f um" [llength $engine_cells] \
  [expr {$region_width / double($dbu)}] [expr {$region_height / double($dbu)}]]
