Engine cluster
==============

The second pass closed the register-file read with 31 ps after two ECO rounds. The lanes stood east of the register file, and the coefficient store spread over the whole engine band. We looked for the reason the engine region was released before legalization, and tried to place the register file, lanes and store as one cluster. Every run below is the full design at LANES = 4, 4 threads, judged at placement and at global route by `make engine-report` (flow/report_engine.tcl): slow corner, func SDC, wire RC fitted to extraction, placement estimates at placement and the global routes at global route. Boxes hold the middle 90% of each unit's cells.

Why the region was released
---------------------------

The region was released before legalization at the first floorplan, where `detailed_placement` stopped with

::

    [ERROR DPL-0017] cannot place instance gen_lane\[0\].u_mac_lane/partial_upper\[5\]$_DFF_P_.

On the second-pass placement (3_4_place_resized.odb, region kept) the legalizer places every cell:

::

    Total Placement Failures:          0
    max displacement          169.1 u
    delta HPWL                    4 %

Global placement leaves 38 of 27,524 members outside the region and only 957 other cells inside it (1.2% of its area), and the members fill 60.2% of it, so the region is legal as it stands. The first floorplan's failure did not recur there. The run "region kept" below shows why the region is still released.

Layouts tried
-------------

- Second pass (the current layout): one region of 1,903 x 333 um for the register file and lanes, released before legalization.
- Band 550, store with lanes 0 and 1: the lower history row moved 98 um south, the register file in a region of 768 x 431 um at the centre of the band, lanes 0 and 1 with the coefficient store in a region west of it and lanes 2 and 3 east of it. Timing-driven global placement stopped with `[CRITICAL RSZ-2008] buffering pin input6757/X: wire step options empty`. Not judged.
- Band 550: as above, with the store left free.
- Band 450: the band as it is, with regions of 995 x 333 um for the register file at its centre and 457 x 333 um for lanes 0 and 1 west of it and for lanes 2 and 3 east of it, each at 60% fill, the store free.

.. list-table:: Placement
   :header-rows: 1

   * - Layout
     - Register file (um)
     - Lanes 0, 1 (um)
     - Lanes 2, 3 (um)
     - Store (um)
     - Read slack (ns)
     - Tap slack (ns)
     - WNS (ns)
   * - second pass
     - 1,239 x 284 at x 457
     - 385 x 261, 1,061 x 87
     - 467 x 174, 486 x 223
     - 1,939 x 979
     - +1.956
     - +0.008
     - +0.008
   * - band 550
     - 704 x 420 at x 1,007
     - 279 x 234, 311 x 280
     - 199 x 382, 203 x 374
     - 1,993 x 525
     - +1.344
     - +0.282
     - +0.138
   * - band 450
     - 894 x 325 at x 915
     - 405 x 155, 405 x 159
     - 384 x 189, 397 x 219
     - 2,099 x 934
     - +2.921
     - +0.345
     - +0.345
   * - region kept
     - 1,242 x 295 at x 455
     - 387 x 261, 1,060 x 87
     - 467 x 178, 486 x 234
     - 1,940 x 975
     - +1.925
     - -0.230
     - -0.230

.. list-table:: Global route
   :header-rows: 1

   * - Layout
     - Read slack (ns)
     - Tap slack (ns)
     - WNS, func (ns)
     - Flow WNS, slow (ns)
     - Hold buffers at the tree
     - Overflow
     - Demand
   * - second pass
     - +1.353
     - +1.319
     - +0.423
     - +0.009
     - 213
     - 0
     - 691,355 (27.3%)
   * - band 550
     - not reached
     - not reached
     - not reached
     - not reached
     - not read
     - not converging
     - not reached
   * - region kept
     - not reached
     - not reached
     - not reached
     - not reached
     - 533
     - not reached
     - not reached
   * - band 450
     - +3.582
     - +0.887
     - +0.154
     - -0.116
     - 534
     - 0
     - 720,338 (28.4%)

With the band 550 layout, global routing ran 106 extra iterations in 29 minutes without removing the overflow and was stopped. Moving the lower history row south narrows the channel above the sum banks from 211 to 113 um, and that channel carries the stream traffic between the south logic and the engine band.

The band 450 layout gains 2.2 ns on the register-file read, as the lanes now stand beside the register file. It loses elsewhere. Units that talk to every lane now reach lanes 1,500 um apart, and the flow's worst path at global route became lane 3's `result_valid` to `u_result_writeback/child_address[9]` (-0.116 ns). The tap path lost 0.43 ns because the store, shared by all four lanes, still spreads over the band. Hold buffers at the tree rose from 213 to 534. The read is no longer the limiting path after the ECO (the tap path is), so we kept the single region.

Region kept
-----------

With the single region of the second pass kept through every later legalization (no release before detailed placement), the first legalization passes (0 failures, 169 um at most). The placed figures are close to the second pass, but the tap path is worse:

::

    Engine: worst register-file read     slack   1.925 ns at gen_lane[2].u_mac_lane/operand[11]$_DFF_P_/D
    Engine: worst tap                    slack  -0.230 ns at gen_lane[3].u_mac_lane/tap[15]$_DFF_P_/D

At the clock tree, hold repair inserted 533 buffers (213 with the region released), and the legalization after it failed on a buffer of a register-file row clock, which the tree builder creates outside the group:

::

    [INFO DPL-0035]  clkbuf_1_0_1_u_register_file\/gen_row\[51\].row_clock
    [ERROR DPL-0036] Detailed placement failed.

The band 450 layout, whose regions were also kept, needed 534 hold buffers at the tree as well. The region therefore still steers global placement only and is released before legalization, and the cluster layouts above are not adopted. The register file, the lanes and the store keep the places of the second pass.

Not done: the store was not split among the lanes (synthesis gives its read muxes no per-lane names), and no layout was taken past global route.
