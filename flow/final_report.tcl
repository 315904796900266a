# VIA RESISTANCE
# The set_layer_rc -via lines of parasitics.tcl leave their estimates, a tenth of the technology LEF's
# values, on the cut layers of the database. OpenRCX takes a generated via's resistance from its cut
# layer, and the IR-drop analysis uses the cut layers too, so the LEF values are put back. 6_final.odb
# keeps them.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# CORNER PARASITICS
# The kit's extraction rules are nominal only, so capacitance is scaled per corner as in sign-off.
# ORFS reads 6_final.spef once for all corners, so read_spef is replaced by one reading a copy per corner.
rename read_spef orfs_read_spef
proc read_spef {nominal} {
  set file [open $nominal]
  set text [read $file]
  close $file

  # A name whose escaped slash was made plain (clknet_0_u_register_file/...) stays unannotated under the
  # / divider, so a SPEF without escaped slashes is read with | instead.
  set divider [expr {[string first {\/} $text] < 0 ? "|" : "/"}]

  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]
        || ![regsub -line {^\*DIVIDER /$} $corner_text "*DIVIDER $divider" corner_text]} {
      error "$nominal has no nominal *C_UNIT line or no / divider"
    }
    set copy [file rootname $nominal]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file $corner_text
    close $file

    sta::set_path_divider $divider
    orfs_read_spef -corner $corner $copy
    sta::set_path_divider /
  }
  report_parasitic_annotation
}
