# WIRE RC
# The platform's values come from small designs and put Metal5 at 0.086 fF/um. Fitted to the kit's
# extraction of our first routed layout, Metal5 is 0.20 fF/um, and long nets here run on Metal5, so a
# read-mux output that the flow estimated at 0.20 pF extracted at 0.47 pF and missed setup by 3.8 ns.
# The values below are those medians (scripts/fit_wire_rc.py). Sign-off scales capacitance by 1.12
# at the slow corner and by 0.88 at the fast one, and so does the flow.
proc set_burdekin_rc {corner scale} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance 1.43E-03 -capacitance [expr {1.52E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance 1.72E-03 -capacitance [expr {1.81E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance 0.88E-03 -capacitance [expr {1.80E-04 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance 0.87E-03 -capacitance [expr {2.04E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0E-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
  set_wire_rc -corner $corner -signal -resistance 1.78E-03 -capacitance [expr {1.84E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.49E-03 -capacitance [expr {1.54E-04 * $scale}]
}

foreach corner $::env(CORNERS) {
  set_burdekin_rc $corner [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
}

# ON-CHIP VARIATION
# ORFS rewrites the SDC with write_sdc, which drops set_timing_derate, so every stage loads the
# derates here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
