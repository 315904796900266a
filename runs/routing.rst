Clock tree and routing
======================

Clock tree
----------

The tree is built for the Liberty fanout limit of 8 (1,642 nets at the end), with the banks' clock pins held off the tree builder and joined to nearby leaves of the register tree afterwards. The SDC is read again after the tree, so the port budgets follow the mean clock arrival, and timing is then repaired at the slow and fast corners with a hold margin of 0.08 ns. From the flow's corner reports (placement-estimated parasitics):

::

    Corners: cts_before_repair slow setup WNS  -1.627 TNS   -46.299, hold WNS  -0.732 TNS   -20.741 ns
    Corners: cts_before_repair fast setup WNS   2.498 TNS     0.000, hold WNS  -0.335 TNS   -28.182 ns
    Corners: cts slow setup WNS   0.010 TNS     0.000, hold WNS   0.093 TNS     0.000 ns
    Corners: cts fast setup WNS   3.172 TNS     0.000, hold WNS  -0.064 TNS    -0.064 ns
    Clock: 1 pins over 150 ps: {{u_sample_input/frame_sample\[66\]$_DFFE_PP_/CLK} 172}

One register clock pin is at 172 ps at the typical corner, over the 150 ps limit.

Global route
------------

With the banks 100 um apart, as the plan placed them, global routing did not converge. With the flow's default layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) it still had 13,818 overflows at extra iteration 15 of 30, 12,366 of them vertical. With Metal2 at 0.35 it came down to 179 congested cells at iteration 20, then rose again to 6,439. The congestion map put the overflow in the channel between the two lower history banks, and at both of its ends: that channel carries most nets between the south logic and the engine band, only Metal5 crosses the banks, and Metal5 runs horizontally, so vertical tracks were the short resource.

Fix: the history banks stand 200 um apart, no rows are cut into the channel between the lower pair (so that its tracks are left to routing), and global routing gets its own adjustments (Metal2 0.35, Metal3 0.4, Metal4 and Metal5 0.1). Global routing then converged:

::

    Total          2497935        646044           25.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5830048 um
    Corners: grt slow setup WNS   0.134 TNS     0.000, hold WNS  -0.002 TNS    -0.002 ns
    Corners: grt fast setup WNS   3.350 TNS     0.000, hold WNS  -0.007 TNS    -0.007 ns

Antenna repair after global routing left no violation.

Detailed route
--------------

Detailed routing ended with no violation, signals on Metal2 to Metal5 and nothing on TopMetal1 or TopMetal2:

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4732866 um.

The flow's final report, with extracted parasitics at both corners, shows the read path of the register file failing at the slow corner:

::

    tns max -3.99
    worst slack max -2.80
    Startpoint: gen_lane[2].u_mac_lane/tap_index[0]$_SDFFE_PP0P_
    Endpoint: gen_lane[2].u_mac_lane/operand[11]$_DFF_P_
       1    0.43    3.96    2.99   12.74 v u_register_file/_23409_/Y (sg13g2_nand2_1)

The last NAND of lane 2's read mux drives 0.43 pF of wire to the lane's operand register: the lane stands far from the register file, because the engine region steers only global placement and is released before legalization. The same path had 0.134 ns of slack at global route. The address fanout tree ahead of it (buf_1 cells of 0.4 to 1.3 ns each) is the other half of the delay.

Next: an ECO stage on the routed database that buffers the long output nets of the read muxes and sizes the address trees, and, at the source, an RTL read path with a pre-decoded row select so that the address fans out over fewer levels.
