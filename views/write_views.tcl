# HAND-OFF VIEWS OF ONE CORNER
# Run once per corner: with several corners loaded, the fast view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty ${sram}_$sram_corner.lib
read_db $::env(VIEW_ODB)
read_sdc constraints/burdekin_views.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name burdekin_$cell_corner -cell_name burdekin $out/burdekin_$cell_corner.lib

# CORNER-FREE VIEWS
# The abstract, netlist and SPEF are written with the typical corner only.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/burdekin.lef
  write_verilog $out/burdekin.v
}
