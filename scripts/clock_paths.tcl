# DESIGN AND CORNER
read_db $::env(ODB)
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Sign-off writes its SPEF with '|' as the divider, and with plain slashes where the tree builder escapes them
# in the database's names. This session takes the same names, and writes nothing.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}
proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PARASITICS)] 1]
  read_spef $::env(PARASITICS)
  sta::set_path_divider /
}
read_parasitics

set ::clock_tree_built 1
read_sdc constraints/burdekin_func.sdc
set_propagated_clock [all_clocks]

# Once the SDC has asked for the mean clock arrival, the timer keeps each net's reduced model, so the SPEF is
# read again after it, as sign-off does.
read_parasitics

sta::set_report_path_digits 3
puts "RUN $::env(ODB) $::env(PARASITICS)"

# CLOCK PINS
# Arrivals are read before any path search, because a later arrival query can free the paths found.
# An SRAM has a second clock pin (BIST) that is tied off, so a cell's clock pin is the one the tree reaches.
set clock_pins {}
set launch_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    dict set clock_pins $cell $pin
    dict set launch_arrivals $cell [list $arrival [get_property $pin arrival_min_rise]]
  }
}

set register_cells {}
set sram_cells {}
foreach cell [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend sram_cells $cell
  } else {
    lappend register_cells $cell
  }
}

# REGISTER GROUPS
set path_groups {
  rf_value   {^u_register_file/gen_row\[\d+\]\.value\[}
  rf_select  {^gen_lane\[\d+\]\.u_mac_lane/read_(index|slot)_select\[}
  operand    {^gen_lane\[\d+\]\.u_mac_lane/operand\[}
  taps       {^u_coefficient_store/taps_(current|previous)\[}
  tap_select {^gen_lane\[\d+\]\.u_mac_lane/tap_(index\[\d+\]|high|previous)\$}
  tap        {^gen_lane\[\d+\]\.u_mac_lane/tap\[}
}
set spread_groups {
  register_file   {^u_register_file/}
  operand         {^gen_lane\[\d+\]\.u_mac_lane/operand\[}
  tap             {^gen_lane\[\d+\]\.u_mac_lane/tap\[}
  lane_other      {^gen_lane\[}
  coefficients    {^u_coefficient_store/}
  history_capture {^gen_bank\[\d+\]\.u_history_port\.read_data\[}
  history_other   {^gen_bank\[}
  band            {^u_band_accumulator/}
  scheduler       {^u_job_scheduler/}
  other           {.}
}

proc cells_of {group} {
  set pattern [dict get $::path_groups $group]
  set found {}
  foreach cell $::register_cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $group"
  }
  return $found
}

# Scan data pins are left out, so that only functional paths end on a register.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
  }
  return $pins
}

proc sram_pins {sram} {
  set pins {}
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# PATH FIGURES
proc crpr_of {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]
  if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> value]} {
    return $value
  }
  error "no clock reconvergence pessimism line in the report of a path"
}

# Latencies are the path's own, late and early with the derates, in ns from the clock edge.
proc figures {path_end side} {
  set start [sta::path_end_property $path_end startpoint]
  set end [sta::path_end_property $path_end endpoint]
  set start_cell [get_full_name [get_cells -of_objects $start]]
  set launch [lindex [dict get $::launch_arrivals $start_cell] [expr {$side eq "max" ? 0 : 1}]]
  set capture [expr {[[$path_end target_clk_path] arrival] * 1e9}]
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  dict create start [get_full_name $start] end [get_full_name $end] start_cell $start_cell \
    end_cell [get_full_name [get_cells -of_objects $end]] launch $launch capture $capture \
    skew [expr {$capture - $launch}] data [expr {$arrival - $launch}] check [expr {[$path_end margin] * 1e9}] \
    slack [expr {[$path_end slack] * 1e9}]
}

# Every endpoint's worst path from one set of cells to a set of pins. The worst few are kept in full.
set classes {}
proc find_class {name side from to {shown 5}} {
  set ends [sta::find_timing_paths -from $from -to $to -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path from the cells to the pins of $name"
  }
  set rows {}
  set pairs {}
  foreach path_end $ends {
    set values [figures $path_end $side]
    lappend pairs [list [dict get $values start_cell] [dict get $values end_cell]]
    if {[llength $rows] < $shown} {
      dict set values crpr [crpr_of $path_end]
      lappend rows $values
    }
  }
  lappend ::classes [list $name [expr {$side eq "max" ? "setup" : "hold"}] $pairs $rows]
}

# PATH CLASSES
set register_data_pins [data_pins $register_cells]
foreach side {max min} {
  find_class rf_read $side [cells_of rf_value] [data_pins [cells_of operand]]
  find_class rf_select $side [cells_of rf_select] [data_pins [cells_of operand]]
  find_class taps $side [cells_of taps] [data_pins [cells_of tap]]
  find_class tap_select $side [cells_of tap_select] [data_pins [cells_of tap]]
  foreach sram $sram_cells {
    set bank [regsub {(\.u_sram)?/u_macro$} [get_full_name $sram] {}]
    find_class ${bank}_read $side $sram $register_data_pins 3
    find_class ${bank}_write $side $register_cells [sram_pins $sram] 3
  }
}

# NOMINAL ARRIVALS
# Derates are removed, so that arrivals are the tree's own insertion delays, as in the project's skew check.
unset_timing_derate
set nominal {}
dict for {cell pin} $clock_pins {
  dict set nominal $cell [get_property $pin arrival_max_rise]
}

# REPORT
# Against setup, a capture clock earlier than the launch clock costs time. Against hold, a later one does.
puts "Path columns: launch, capture, skew, data, check (setup or hold time), crpr and slack as timed, then the"
puts "nominal launch, capture and skew. An endpoint is counted against when its nominal skew costs slack."
foreach class $classes {
  lassign $class name check pairs rows
  set skews {}
  set against 0
  foreach pair $pairs {
    lassign $pair start_cell end_cell
    set skew [expr {[dict get $nominal $end_cell] - [dict get $nominal $start_cell]}]
    lappend skews $skew
    if {($check eq "setup" && $skew < 0) || ($check eq "hold" && $skew > 0)} {
      incr against
    }
  }
  set skews [lsort -real $skews]
  puts [format "CLASS %s %s endpoints %d worst_slack %.3f nominal_skew %.3f .. %.3f median %.3f against %d" \
    $name $check [llength $pairs] [dict get [lindex $rows 0] slack] [lindex $skews 0] [lindex $skews end] \
    [lindex $skews [expr {[llength $skews] / 2}]] $against]
  foreach values $rows {
    set nominal_launch [dict get $nominal [dict get $values start_cell]]
    set nominal_capture [dict get $nominal [dict get $values end_cell]]
    puts [format "  %-56s %-56s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f | %6.3f %6.3f %6.3f" \
      [dict get $values start] [dict get $values end] [dict get $values launch] [dict get $values capture] \
      [dict get $values skew] [dict get $values data] [dict get $values check] [dict get $values crpr] \
      [dict get $values slack] $nominal_launch $nominal_capture [expr {$nominal_capture - $nominal_launch}]]
  }
}

# ARRIVAL SPREAD
proc spread {label arrivals} {
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [format "SPREAD %-16s %5d min %.3f max %.3f spread %.3f mean %.3f" $label [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [expr {$total / [llength $arrivals]}]]
}

set by_group {}
set all_arrivals {}
foreach cell $register_cells {
  set name [get_full_name $cell]
  set arrival [dict get $nominal $name]
  foreach {group pattern} $spread_groups {
    if {[regexp $pattern $name]} {
      dict lappend by_group $group $arrival
      break
    }
  }
  lappend all_arrivals $arrival
}
spread registers $all_arrivals
foreach {group pattern} $spread_groups {
  if {[dict exists $by_group $group]} {
    spread $group [dict get $by_group $group]
  }
}
foreach sram $sram_cells {
  puts [format "SRAM %-48s %.3f" [get_full_name $sram] [dict get $nominal [get_full_name $sram]]]
}
