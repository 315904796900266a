Placement
=========

Placement 1
-----------

Global placement, repair_design and detailed placement ran clean, but the slow-corner report showed every failing path starting at a lane's read-address register and ending at its operand register:

::

    worst slack max -1.35
    tns max -2.80
    Path: slack -1.349 ns, 18 cells, from gen_lane[1].u_mac_lane/tap_index[2]$_SDFFE_PP0P_/CLK
          to gen_lane[1].u_mac_lane/operand[6]$_DFF_P_/D

The path is ten sg13g2_buf_1 cells in series (8.4 ns) followed by six NAND levels of the 64-way read (1.3 ns). Each address bit fans out to over a thousand mux inputs, and repair_design had built that fanout tree from the smallest buffer to meet the fanout limit of 8. The flow repairs timing only after the clock tree, so nothing had sized the tree up.

Fix: one setup repair pass (repair_timing -setup, then detailed placement) after detailed placement, in flow/repair_setup.tcl.

Placement 2
-----------

::

    Design area 2415409 um^2 54% utilization.
    Cells: 61742 standard cells, 5569 scan flops
    worst slack max 0.001
    tns max 0.000
    worst slack min -0.658

The read path is still the worst, at 0.001 to 0.31 ns of slack, which leaves no margin for the clock tree and routing. Hold is -0.658 ns with ideal clocks, at the banks' A_DIN pins (Liberty hold 0.92 ns); it is repaired after the clock tree. The eight scan chains hold 697, 696, 696, 696, 696, 696, 696 and 696 flip-flops.

signoff run --early on this database passes lock, sdc, constrained and exceptions in both modes (23,916 timed endpoints).
