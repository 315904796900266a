# DESIGN
read_db $::env(RESULTS_DIR)/$::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP LAYOUT
# A group is three rows of cells about 25 um long. Each kind is numbered from 0 within its group, and the two
# ties carry the group's name alone.
set masters {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1
  buf   sg13g2_buf_2
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  dly   sg13g2_dlygate4sd1_1
  diode sg13g2_antennanp
  sdff  sg13g2_sdfrbpq_1
  tiehi sg13g2_tiehi
  tielo sg13g2_tielo
}
set layout {
  {sdff tiehi mux2}
  {sdff tielo xor2}
  {dly buf aoi21 oai21 nand2 nand2 nor2 nor2 inv inv diode diode}
}

# AND-type inputs sit high, the reset of the flops too, and every other input low. The diodes go on the low
# tie rather than float, so that every spare pin is on a driven net for LVS and gate-level simulation.
set high_inputs {nand2 {A B} aoi21 {A1 A2} oai21 {B1} sdff {RESET_B}}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set group_width 0
set spare_area 0
set tie_area 0
foreach row $layout {
  set width 0
  foreach kind $row {
    set master [$db findMaster [dict get $masters $kind]]
    incr width [$master getWidth]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$kind in {tiehi tielo}} {
      set tie_area [expr {$tie_area + $area}]
    } else {
      set spare_area [expr {$spare_area + $area}]
    }
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $layout] * $row_height}]
# Groups stay this far apart, so that a moved point never lands on its neighbour.
set group_gap [expr {10 * $dbu}]

# FREE ROWS
# keepouts.tcl has cut the rows at every macro halo and pin channel and between the lower history banks, so a
# spot on a row is clear of those. The engine region still stands at global placement.
set row_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# KEEP-OUTS
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $keepouts]} {
  error "Spares: the database holds no placement region, so the engine region is unknown"
}

proc unit_cells {block unit} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_${unit}\[./\]" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_box {cells} {
  set x1 [set y1 inf]
  set x2 [set y2 -inf]
  foreach inst $cells {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list $x1 $y1 $x2 $y2]
}

# The checks take the bounding box of the register file's cells as its region. At global placement some of them
# stand outside the engine region, and hold repair adds buffers under the register file's name later (up to
# 31 um beyond this box in an earlier run), so the box is kept clear with a margin of 40 um.
set register_file [unit_cells $block register_file]
if {![llength $register_file]} {
  error "Spares: no u_register_file cells"
}
set margin [expr {40 * $dbu}]
lassign [cell_box $register_file] x1 y1 x2 y2
lappend keepouts [list "register file" [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
  [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# SPOT SEARCH
proc intersect {spans others} {
  set result {}
  foreach a $spans {
    foreach b $others {
      set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x2 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 < $x2} {
        lappend result [list $x1 $x2]
      }
    }
  }
  return $result
}

proc subtract {spans x1 x2} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend result $span
      continue
    }
    if {$a < $x1} {
      lappend result [list $a $x1]
    }
    if {$x2 < $b} {
      lappend result [list $x2 $b]
    }
  }
  return $result
}

# Returns the x spans where a group fits with its lowest row at y, with every row of the stack present and
# neither a keep-out nor another group in the way.
proc free_spans {y} {
  global row_spans row_height group_height keepouts taken
  set spans {{-inf inf}}
  for {set row 0} {$row * $row_height < $group_height} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    if {![dict exists $row_spans $row_y]} {
      return {}
    }
    set spans [intersect $spans [dict get $row_spans $row_y]]
  }
  foreach box [concat $keepouts $taken] {
    lassign $box name x1 y1 x2 y2
    if {$y1 < $y + $group_height && $y2 > $y} {
      set spans [subtract $spans $x1 $x2]
    }
  }
  return $spans
}

# Returns {distance x y} of the free spot whose centre lies nearest to (x, y) within the radius, or nothing.
proc nearest_spot {x y radius} {
  global core row_height site_width group_width group_height
  set best {}
  set base [$core yMin]
  set low [expr {$base + max(0, int(ceil(($y - $radius - $group_height / 2.0 - $base) / $row_height))) * $row_height}]
  for {set row_y $low} {$row_y + $group_height / 2.0 <= $y + $radius} {incr row_y $row_height} {
    set dy [expr {$row_y + $group_height / 2.0 - $y}]
    foreach span [free_spans $row_y] {
      lassign $span x1 x2
      if {$x2 - $x1 < $group_width} {
        continue
      }
      set sites [expr {round(($x - $group_width / 2.0 - $x1) / $site_width)}]
      set spot_x [expr {$x1 + $sites * $site_width}]
      set spot_x [expr {min(max($spot_x, $x1), $x1 + (($x2 - $x1 - $group_width) / $site_width) * $site_width)}]
      set distance [expr {hypot($spot_x + $group_width / 2.0 - $x, $dy)}]
      if {$distance <= $radius && (![llength $best] || $distance < [lindex $best 0])} {
        set best [list $distance $spot_x $row_y]
      }
    }
  }
  return $best
}

proc obstacle {x y} {
  global row_spans row_height core keepouts group_width group_height
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set on_row 0
  if {[dict exists $row_spans $row_y]} {
    foreach span [dict get $row_spans $row_y] {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    return "no rows"
  }
  foreach box $keepouts {
    lassign $box name x1 y1 x2 y2
    if {$x1 <= $x && $x < $x2 && $y1 <= $y && $y < $y2} {
      return $name
    }
  }
  set half_width [expr {$group_width / 2}]
  set half_height [expr {$group_height / 2}]
  foreach box $keepouts {
    lassign $box name x1 y1 x2 y2
    if {$x1 < $x + $half_width && $x - $half_width < $x2 && $y1 < $y + $half_height && $y - $half_height < $y2} {
      return "next to $name"
    }
  }
  return "row end or another group"
}

proc um {value} {
  global dbu
  return [format %.1f [expr {$value / double($dbu)}]]
}

# GRID POINTS
# A point off the free rows moves to the nearest spot within a third of the pitch, or is dropped, so that the
# edges of the macros and of the engine region are not crowded with moved groups.
proc lay_grid {columns lines} {
  global core row_height group_width group_height group_gap taken
  set step_x [expr {[$core dx] / double($columns)}]
  set step_y [expr {[$core dy] / double($lines)}]
  set radius [expr {min($step_x, $step_y) / 3.0}]
  set taken {}
  set points {}
  set placed 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($line + 0.5) * $step_y)}]
      set spot [nearest_spot $x $y $radius]
      lappend points [list $x $y {*}$spot]
      if {[llength $spot]} {
        incr placed
        lassign $spot distance spot_x spot_y
        lappend taken [list grid [expr {$spot_x - $group_gap}] [expr {$spot_y - $group_gap}] \
          [expr {$spot_x + $group_width + $group_gap}] [expr {$spot_y + $group_height + $group_gap}]]
      }
    }
  }
  return [list $radius $points $placed]
}

set free_area 0.0
foreach {y spans} $row_spans {
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {$y1 < $y + $row_height && $y2 > $y} {
      set spans [subtract $spans $x1 $x2]
    }
  }
  foreach span $spans {
    set free_area [expr {$free_area + double([lindex $span 1] - [lindex $span 0]) * $row_height}]
  }
}

# With the ten unit groups, 72 grid groups keep the pool near 20,000 um2. Grids of nearly the core's aspect are
# tried around the pitch that would put that many points on the free rows, and the one that places nearest to
# that count is kept.
set grid_target 72
set aspect [expr {[$core dy] / double([$core dx])}]
set middle [expr {round([$core dx] / sqrt($free_area / $grid_target))}]
set best {}
for {set columns [expr {max(1, $middle - 2)}]} {$columns <= $middle + 2} {incr columns} {
  set nearest [expr {round($columns * $aspect)}]
  for {set lines [expr {max(1, $nearest - 1)}]} {$lines <= $nearest + 1} {incr lines} {
    lassign [lay_grid $columns $lines] radius points placed
    if {![llength $best] || abs($placed - $grid_target) < abs([lindex $best 2] - $grid_target)} {
      set best [list $columns $lines $placed]
    }
  }
}
lassign $best columns lines
lassign [lay_grid $columns $lines] radius points placed
puts [format "Spares: grid of %d x %d points, pitch %.1f x %.1f um, over %.0f um2 of free rows" \
  $columns $lines [expr {[$core dx] / double($columns) / $dbu}] [expr {[$core dy] / double($lines) / $dbu}] \
  [expr {$free_area / $dbu / $dbu}]]

set groups {}
set grid_moved 0
set dropped 0
foreach point $points {
  lassign $point x y distance spot_x spot_y
  if {$distance eq ""} {
    puts "Spares: point ([um $x], [um $y]) dropped: [obstacle $x $y], no spot within [um $radius] um"
    incr dropped
    continue
  }
  set name [format g%02d [llength $groups]]
  if {$distance > $row_height} {
    puts "Spares: point ([um $x], [um $y]) moved [um $distance] um for $name: [obstacle $x $y]"
    incr grid_moved
  }
  lappend groups [list $name grid $spot_x $spot_y]
}
set grid_points [llength $points]

# UNIT POINTS
# Each control unit gets two groups, at the centres of the two halves of its cells along the longer side of its
# bounding box. A point in a keep-out moves to the nearest free spot inside the box.
set units {job_scheduler sample_input result_output rms_engine coefficient_store}
set unit_moved 0
foreach unit $units {
  set cells [unit_cells $block $unit]
  if {![llength $cells]} {
    error "Spares: no cells match u_$unit"
  }
  lassign [cell_box $cells] x1 y1 x2 y2
  set axis [expr {$x2 - $x1 >= $y2 - $y1 ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap inst $cells {list [lindex [$inst getLocation] $axis] $inst}]]
  set half [expr {[llength $keyed] / 2}]
  set halves [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]]
  set reach [expr {hypot($x2 - $x1, $y2 - $y1)}]
  for {set index 0} {$index < 2} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [lindex $halves $index] {
      lassign [[lindex $entry 1] getLocation] cell_x cell_y
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
    }
    set count [llength [lindex $halves $index]]
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    set name $unit$index
    set spot [nearest_spot $x $y $reach]
    if {![llength $spot]} {
      error "Spares: no free spot for $name"
    }
    lassign $spot distance spot_x spot_y
    if {$spot_x < $x1 || $spot_y < $y1 || $spot_x + $group_width > $x2 || $spot_y + $group_height > $y2} {
      error "Spares: the nearest free spot for $name lies outside the bounding box of u_$unit"
    }
    if {$distance > $row_height} {
      puts "Spares: $name moved [um $distance] um from ([um $x], [um $y]): [obstacle $x $y]"
      incr unit_moved
    }
    lappend groups [list $name $unit $spot_x $spot_y]
    lappend taken [list $name [expr {$spot_x - $group_gap}] [expr {$spot_y - $group_gap}] \
      [expr {$spot_x + $group_width + $group_gap}] [expr {$spot_y + $group_height + $group_gap}]]
  }
}

# INSERTION
# Spare flops take the free clock, so that the tree builder balances them in.
set clock_net [[$block findBTerm clk] getNet]
set kinds {}
set protected {}
foreach group $groups {
  lassign $group name unit spot_x spot_y
  set one [odb::dbNet_create $block spare_${name}_one]
  set zero [odb::dbNet_create $block spare_${name}_zero]
  set index {}
  set row_y $spot_y
  foreach row $layout {
    set x $spot_x
    foreach kind $row {
      set master [$db findMaster [dict get $masters $kind]]
      if {$kind in {tiehi tielo}} {
        set inst [odb::dbInst_create $block $master spare_${name}_$kind]
      } else {
        set number [expr {[dict exists $index $kind] ? [dict get $index $kind] : 0}]
        dict set index $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$number]
        dict incr kinds $kind
      }
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]

      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tiehi"} {
          $iterm connect $one
        } elseif {$kind eq "tielo"} {
          $iterm connect $zero
        } elseif {$kind eq "sdff" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          if {[dict exists $high_inputs $kind] && $pin in [dict get $high_inputs $kind]} {
            $iterm connect $one
          } else {
            $iterm connect $zero
          }
        }
      }
      if {$kind ne "sdff"} {
        lappend protected $inst
      }
    }
    incr row_y $row_height
  }
}

# SUPPLIES AND DONT_TOUCH
# global_connect skips dont_touch cells (ODB-0383), so it runs first. The spare flops stay touchable, because
# the tree builder stops on a dont_touch sink (ODB-0370).
global_connect
foreach inst $protected {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "Spares: $unconnected supply pins of spare cells are unconnected"
}

# SUMMARY
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set group_count [llength $groups]
set grid_count [llength [lsearch -all -index 1 $groups grid]]
set total [expr {$group_count * $spare_area}]
puts "Spares: $group_count groups, $grid_count on the grid and [expr {$group_count - $grid_count}] in the control units"
puts "Spares: [join [lmap {kind count} $kinds {list $kind $count}] {, }], tiehi $group_count, tielo $group_count"
puts [format "Spares: %.1f um2 of spare cells (%.1f um2 a group), %.1f um2 with ties,\
  %.2f%% of %.0f um2 of standard cells" $total $spare_area [expr {$total + $group_count * $tie_area}] \
  [expr {100 * $total / $cell_area}] $cell_area]
puts "Spares: [join [lmap unit $units {list $unit [llength [lsearch -all -index 1 $groups $unit]]}] {, }]"
puts "Spares: $grid_points grid points, $grid_count placed ($grid_moved of them moved), $dropped dropped;\
  $unit_moved of [expr {2 * [llength $units]}] unit points moved"

write_db $::env(RESULTS_DIR)/$::env(OUT_DB)
