read_db $::env(RESULTS_DIR)/$::env(DB)
write_def $::env(RESULTS_DIR)/$::env(DEF)
