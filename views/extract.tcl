# PARASITICS OF THE FINAL LAYOUT
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)

# Typical extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out/burdekin_typ.spef

# Slow and fast sets
# The kit's rules are nominal only. Capacitance is scaled by 1.12 for the slow corner and by 0.88
# for the fast one, as in sign-off's max and min RC corners, and resistance stays nominal.
# adjust_rc scales the extracted values as first written, not the previous adjustment.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/burdekin_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/burdekin_fast.spef
