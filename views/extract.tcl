# PARASITICS OF THE FINAL LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(VIEW_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/burdekin.spef
