# SCAN FLOPS
# This runs before the power grid, because scan_replace crashes on IHP once the grid is built.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $enable connect $scan_enable
  incr swapped
}
puts "Scan: $swapped scan flops, scan_en on every SCE pin"

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "Scan: $plain flops have no scan twin"
}
