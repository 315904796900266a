# Routed length of every signal net by layer, for scripts/fit_wire_rc.py
read_db $::env(FIT_ODB)
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
report_wire_length -net $names -detailed_route -verbose -file $::env(FIT_LENGTHS)
