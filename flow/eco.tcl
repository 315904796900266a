# DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Sign-off extracts from its own export of the database, in which the slashes that the tree builder escapes in
# names are plain. This session takes the same names, or the SPEF misses the nets of the register file's row
# clocks, and gives the tree builder's names back before the database is written.
set renamed_insts {}
set renamed_nets {}
foreach inst [$block getInsts] {
  if {[regsub -all {\\/} [$inst getName] / plain]} {
    dict set renamed_insts $plain [$inst getName]
    $inst rename $plain
  }
}
foreach net [$block getNets] {
  if {[regsub -all {\\/} [$net getName] / plain]} {
    dict set renamed_nets $plain [$net getName]
    $net rename $plain
  }
}
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
}
sta::set_path_divider /

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] report_corners.tcl]
report_corners eco_start

# Drivers whose net carries more than the given share of a capacitance or slew limit, at the driver or a load.
proc loaded_pins {share} {
  set drivers {}
  foreach check {-max_capacitance -max_slew} {
    with_output_to_variable report "report_check_types $check -max_count 1000 -digits 4"
    foreach {line name limit value} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(\w+\)$} $report] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || $value <= $share * $limit} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      }
      foreach driver $pin {
        lappend drivers [get_full_name $driver]
      }
    }
  }
  return [lsort -unique $drivers]
}

set start_loaded [loaded_pins 0.9]

# STARTING POINT
remove_fillers

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# CLOCK PIN SLEW
# Clock pins are held to 150 ps at every corner, and the slow corner, loaded here, is the worst. Each pin over
# 140 ps gets a buffer of its own beside it, because the reroute after this round moved one pin from 149 to 154 ps.
# Such a pin hangs far out on a net of the tree that routing stretched. The clock gates' clock pins count too
# (a capture gate's pin read 177 ps at slow in the release run).
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
set clock_arrivals {}
set clock_pins [all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]] {
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    lappend clock_pins $pin
  }
}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.140} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  set name eco_clock_$clock_buffers
  dict set clock_arrivals $name [list $pin [get_property $pin arrival_min_rise]]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name $name \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  [$iterm getNet] setSigType CLOCK
  puts [format "ECO: %s at %.0f ps, buffered off %s" [get_full_name $pin] [expr {$slew * 1000}] [get_full_name $net]]
  incr clock_buffers
}

# The SPEF of a buffered clock net has no node at the new buffer's input, so its wire out to the old pin is
# timed as nothing and the register's clock comes that much early. The shortfall is the fast corner's arrival
# at the old pin less that at the buffer's input, and the hold step below counts it against the register.
set clock_shortfalls {}
dict for {name entry} $clock_arrivals {
  lassign $entry pin arrival
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set input [get_pins -of_objects $buffer -filter "direction==input"]
  set shortfall [expr {$arrival - [get_property $input arrival_min_rise]}]
  set register [get_full_name [$pin instance]]
  dict set clock_shortfalls $register $shortfall
  puts [format "ECO: %s clocked %.4f ns early at fast behind %s" $register $shortfall [get_full_name $buffer]]
}

# REPAIRS
# The nets that repair_design builds are estimated from placement, and every other net keeps its sign-off
# parasitics. Estimates fall short of extraction on long rebuilt nets, so the slew and capacitance limits are
# held with 20% in hand. repair_timing takes the routed source by itself.
# The last round repairs setup by sizing alone. A resized cell keeps its nets' routes, so sign-off's parasitics
# stay good, while the nets of a new buffer are known only by estimate, which came out up to 0.8 ns short on the
# coefficient store's select trees once routed.
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)}]
set setup_moves [expr {$sizing_only ? {-skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap} : {}}]
est::set_parasitics_src placement
if {!$sizing_only} {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}

# LOAD LIMITS
# repair_design buffers a net by its placement estimate, so a net that routing stretched far past it keeps its
# violation, and rerouting can push a net near a capacitance or slew limit over it. A driver above 90% of a limit,
# at sign-off or now, is sized up. Where there is no larger size, a driver still above it gets a buffer beside it.
# The sizing round reroutes the nets of every cell it resizes, and one such net grew by 12% to 302 fF, so there
# the bar is 80%.
set near [expr {$sizing_only ? 0.8 : 0.9}]
set load_buffers 0
proc hold_loads {pins share} {
  foreach round {1 2 3} {
    set loaded [loaded_pins $share]
    foreach name [lsort -unique [concat $pins $loaded]] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set larger ""
      if {[regexp {^(.*)_(\d+)$} $master -> stem drive]} {
        foreach cell [lsort -unique [lmap lib_cell [get_lib_cells */${stem}_*] {get_property $lib_cell name}]] {
          if {[regexp {_(\d+)$} $cell -> size] && $cell eq "${stem}_$size" && $size > $drive
              && $cell ni $::env(DONT_USE_CELLS) && ($larger eq "" || $size < $larger_size)} {
            set larger $cell
            set larger_size $size
          }
        }
      }
      if {$larger ne ""} {
        replace_cell $inst $larger
        puts "ECO: $name near its load limit, $master sized to $larger"
      } elseif {$name in $loaded} {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        set box [$iterm getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set name_new eco_load_$::load_buffers
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -buffer_name $name_new \
          -net_name $name_new -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        puts "ECO: $name near its load limit, buffered"
        incr ::load_buffers
      }
    }
    set pins {}
  }
}
hold_loads $start_loaded $near

# TIMING
# Nets that the ECO rebuilds extract about 12% above their estimates once routed, so setup is repaired with 0.3 ns
# in hand, and hold repair keeps clear of that margin.
repair_timing -setup -setup_margin 0.3 -repair_tns $::env(TNS_END_PERCENT) {*}$setup_moves -verbose
repair_timing -hold -setup_margin 0.3 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_corners eco_repair

# LOADS AFTER REPAIR
# The repairs resize the loads of nets that are then routed again, so every driver is held to the same bar once
# more before the reroute.
hold_loads {} $near
report_corners eco_loads

# HOLD MARGIN
# The sizing round puts a delay cell in front of every register data pin under the hold target at the fast
# corner. Other endpoints (macro pins, gate enables, ports) are only reported. Spare cells are dont_touch and
# their inputs are tied, so their pins are left alone even if they show up here.
# A delay cell adds about 0.2 ns at slow, so a pin with less than 0.6 ns of setup slack, the round's 0.3 ns
# setup margin included, is only reported.
# A register behind one of this round's clock buffers has its clock shortfall taken off its hold slack.
if {$sizing_only} {
  set hold_target $::env(ECO_HOLD_TARGET)
  set window [expr {$hold_target + [tcl::mathfunc::max 0.0 {*}[dict values $clock_shortfalls]]}]
  set hold_ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $window -group_path_count 1000 \
                -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![$pin is_top_level_port] && [dict exists $clock_shortfalls [get_full_name [$pin instance]]]} {
      set slack [expr {$slack - [dict get $clock_shortfalls [get_full_name [$pin instance]]]}]
    }
    if {$slack < $hold_target} {
      lappend hold_ends [list $pin $slack]
    }
  }

  set hold_cells 0
  foreach end $hold_ends {
    lassign $end pin slack
    set pin_name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      puts [format "ECO: hold at port %s is %.4f ns, left to sign-off" $pin_name $slack]
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {(^|/)spare_} [$inst getName]] || [$inst isDoNotTouch]} {
      puts [format "ECO: hold at %s is %.4f ns, spare or dont_touch cell left alone" $pin_name $slack]
      continue
    }
    if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [get_property $pin lib_pin_name] ni {D SCD}} {
      puts [format "ECO: hold at %s is %.4f ns, left to sign-off" $pin_name $slack]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < 0.6} {
      puts [format "ECO: hold at %s is %.4f ns with %.4f ns of setup slack, left to sign-off" $pin_name $slack $setup]
      continue
    }
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set name eco_hold_$hold_cells
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name $name -net_name $name \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set delay_cell [get_full_name [get_cells -of_objects $driver]]
    puts [format "ECO: hold at %s was %.4f ns, %s in front" $pin_name $slack $delay_cell]
    incr hold_cells
  }
  puts "ECO: $hold_cells delay cells for hold"
  report_corners eco_hold

  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 10] {
    puts [format "ECO: hold still under target at %s, %.4f ns" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}

# LEGALIZATION
# Cells that the repairs left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]
puts "ECO: $added cells added, $changed resized, $removed removed"

# REROUTED NETS
# A net whose pins changed, moved or changed master loses its wire and is routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net])} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
set_thread_count $::env(NUM_CORES)
set arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$arguments

# Rerouted long nets can break the antenna rules again, so repair and routing are repeated before the fill.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# NAMES
dict for {plain name} $renamed_insts {
  set inst [$block findInst $plain]
  if {$inst ne "NULL"} {
    $inst rename $name
  }
}
dict for {plain name} $renamed_nets {
  set net [$block findNet $plain]
  if {$net ne "NULL"} {
    $net rename $name
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
