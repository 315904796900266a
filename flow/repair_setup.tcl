# SETUP REPAIR
# ORFS repairs timing only after the clock tree. One setup pass here sizes up the buf_1 fanout trees
# that repair_design left, so the placed slack shows the logic rather than those trees.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
utl::info FLW 100 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
