set flow_dir [file dirname [info script]]
source $flow_dir/scan_swap.tcl
source $flow_dir/macros.tcl
source $flow_dir/keepouts.tcl
source $flow_dir/pins.tcl
