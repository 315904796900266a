# ABSTRACT AND NETLIST
set out $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# NETLIST
# Fill and other cells without a signal pin are left out, as in the flow's own final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/burdekin.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/burdekin.lef.raw

# The writer obstructs the box around the block's shapes, which stops short of the die at the east
# and north edges. Each obstruction is widened to the whole die, and the SIZE must be the die too.
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $microns}]
set height [expr {double([$die dy]) / $microns}]
set file [open $out/burdekin.lef.raw]
set text [read $file]
close $file

if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> size_x size_y]
    || abs($size_x - $width) > 0.001 || abs($size_y - $height) > 0.001} {
  error "the abstract's SIZE is not the die of $width by $height um"
}
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0} {
  error "the abstract has no obstruction"
}
set head [string range $text 0 $obstructions]
set tail [string range $text [expr {$obstructions + 1}] end]
set rect "RECT  0 0 [format %g $width] [format %g $height] ;"
set count [regsub -all {RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $tail $rect tail]

set file [open $out/burdekin.lef w]
puts -nonewline $file $head$tail
close $file
file delete $out/burdekin.lef.raw
puts "abstract: $width x $height um, $count obstruction layers"
