# MODE SDC WITH RESOLVED PORT BUDGETS
# The mode files count port budgets from the mean clock arrival of this layout. Written out here, each
# delay names its reference pin, so the hand-off SDC needs nothing outside itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(VIEW_ODB)
read_spef $out/burdekin_typ.spef

set ::clock_tree_built 1
read_sdc constraints/burdekin_$mode.sdc

# The default of four digits would cut the period to 9.7656 ns.
write_sdc -no_timestamp -digits 6 $out/burdekin_$mode.sdc
