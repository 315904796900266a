source [file join [file dirname [info script]] report_corners.tcl]
report_corners grt
