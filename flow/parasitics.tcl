# WIRE RC AND ON-CHIP VARIATION
# ORFS rewrites the SDC with write_sdc, which drops set_timing_derate, so every stage loads the
# derates here, beside the platform's wire RC.
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
