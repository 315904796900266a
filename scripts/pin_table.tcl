# DATABASE
# PIN_ODB names another database. Positions are the centres of the pin shapes, from the die's lower-left corner.
set odb build/flow/results/ihp-sg13g2/burdekin/eco/6_final.odb
if {[info exists ::env(PIN_ODB)]} {
  set odb $::env(PIN_ODB)
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

# RESTRUCTUREDTEXT TABLES
proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc print_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  foreach line $lines {
    puts $line
  }
}

# SIGNAL PINS
set edge_order {south west north east}
set placed {}
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } else {
    lappend failures "$name does not touch the die edge"
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
  set size "[um [$box getDX]] x [um [$box getDY]]"
  lappend placed [list [lsearch $edge_order $edge] $along $name $direction $edge [[$box getTechLayer] getName] $x $y $size]
}
if {[llength $failures]} {
  error "Pin table: [join $failures {; }]"
}

set rows {}
set index 0
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
  lassign $pin edge_index along name direction edge layer x y size
  lappend rows [list [incr index] "`$name`" $direction $edge $layer $x $y $size]
}
print_table {Order Pin Direction Edge Layer {x (um)} {y (um)} {Size (um)}} $rows
puts ""

# SUPPLY STRAPS
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend straps [[$box getTechLayer] getName] $box
    }
  }
  dict for {layer boxes} $straps {
    set centres [lsort -real [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}}]]
    set widths [lsort -unique [lmap box $boxes {um [$box getDX]}]]
    set pitches {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend pitches [um [expr {$right - $left}]]
    }
    set pitches [lsort -real -unique $pitches]
    set pitch [lindex $pitches 0]
    if {[llength $pitches] > 1} {
      set pitch "$pitch to [lindex $pitches end]"
    }
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend rows [list "`[$bterm getName]`" [string tolower [$bterm getSigType]] $layer [llength $boxes] \
      [join $widths ", "] $pitch \
      "[um [lindex $centres 0]] to [um [lindex $centres end]]" \
      "[um [expr {$bottom - [$die yMin]}]] to [um [expr {$top - [$die yMin]}]]"]
  }
}
print_table {Pin Use Layer Straps {Width (um)} {Pitch (um)} {x of centres (um)} {y (um)}} [lsort -index 0 $rows]
