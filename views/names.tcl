# DOUBLED MODULE PREFIX
# A buffer that the flow inserts on a net inside a module takes the module's path in front of the name that it
# is given, and the flow gives the net's full name, so the module's path stands twice (u_job_scheduler/
# u_job_scheduler/delaynet_37_clk_near24612). write_spef writes such a name as a path that read_spef cannot
# find, so the Liberty sessions lose its parasitics. The view copy of the database keeps the path once.
read_db $::env(VIEW_FINAL_ODB)
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^([^/]+)/\1/(.*)$} $name -> module rest]} {
    $object rename $module/$rest
    puts "Views: $name renamed $module/$rest"
    incr renamed
  }
}
puts "Views: $renamed names with a doubled module prefix"
write_db $::env(VIEW_ODB)
