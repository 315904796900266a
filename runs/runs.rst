Runs
====

Every run below was made at LANES = 4 on the full design, with 8 threads. Timing is the slow corner (1.08 V, 125 C) in functional mode with 5% OCV and 0.3 ns setup uncertainty, with wires estimated from the placement and ideal clocks. Area is the flow's design area less the six banks (1.584 mm2). From the clock tree on, timing comes from the flow's own reports, and rows marked sign-off come from `signoff run` on extracted parasitics at the slow corner with maximum RC. The second-pass rows use the wire RC fitted to extraction (closure.rst) and the RTL with the pre-decoded register-file read. The placement rows before the clock tree had the history banks 100 um apart; the later rows 200 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - first synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.710
     - first_synthesis.rst
   * - placement 1
     - detailed placement
     - -1.349
     - -2.80
     - -0.658 (ideal clock)
     - not run
     - not run
     - 0.832
     - placement.rst
   * - placement 2
     - detailed placement
     - +0.001
     - 0.00
     - -0.658 (ideal clock)
     - not run
     - not run
     - 0.832
     - placement.rst
   * - clock tree
     - clock tree, repaired
     - +0.010
     - 0.00
     - +0.093 slow, -0.064 fast
     - not run
     - not run
     - 0.909
     - routing.rst
   * - global route
     - global route
     - +0.134
     - 0.00
     - -0.002 slow, -0.007 fast
     - 0
     - not run
     - 0.920
     - routing.rst
   * - detailed route
     - detailed route, fill, GDS
     - -2.80 (extracted)
     - -3.99
     - not read
     - 0
     - 0 (router)
     - 0.921
     - routing.rst
   * - sign-off, layout and timing groups
     - routed database
     - -3.830
     - -14.88
     - -0.056 fast
     - 0
     - 0 (router); DRC not finished
     - 0.921
     - signoff.rst
   * - second pass, placement (fitted wire RC, pre-decoded read)
     - detailed placement
     - no violation (flow's repair)
     - 0.00
     - not read
     - not run
     - not run
     - 0.857
     - closure.rst
   * - second pass, clock tree
     - clock tree, repaired
     - -0.010
     - -0.01
     - +0.214 slow, +0.071 fast
     - not run
     - not run
     - 0.938
     - closure.rst
   * - second pass, global route
     - global route
     - +0.009
     - 0.00
     - +0.166 slow, +0.082 fast
     - 0
     - not run
     - 0.954
     - closure.rst
   * - second pass, detailed route, sign-off timing
     - detailed route, fill, GDS
     - -0.121 (sign-off)
     - -0.12
     - -0.046 fast
     - 0
     - 0 (router)
     - 0.954
     - closure.rst
   * - ECO round 1, whole sign-off
     - ECO, GDS
     - -0.359 (sign-off)
     - -1.16
     - +0.079 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.957
     - closure.rst
   * - ECO rounds 1 and 2 (sizing only), whole sign-off
     - ECO, GDS, sign-off
     - +0.031 (sign-off)
     - 0.00
     - +0.079 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.957
     - closure.rst
   * - engine cluster, band 550 (4 threads)
     - global route, stopped
     - +0.138 at placement
     - 0.00 at placement
     - not reached
     - not converging
     - not run
     - not read
     - cluster.rst
   * - engine cluster, band 450 (4 threads)
     - global route
     - -0.116
     - -0.18
     - +0.079 fast
     - 0
     - not run
     - 0.953
     - cluster.rst
   * - region kept through legalization (4 threads)
     - clock tree, failed (DPL-0036)
     - -0.230 at placement
     - not read
     - not reached
     - not reached
     - not run
     - not read
     - cluster.rst
   * - clean run at commit 8693af7, whole sign-off
     - ECO, GDS, sign-off (SIGNOFF FAIL: stale pending row; own clock check failed)
     - +0.048 (sign-off)
     - 0.00
     - +0.076 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.958
     - release.rst
   * - release run, global route
     - global route
     - +0.004
     - 0.00
     - +0.083 fast
     - 0
     - not run
     - 0.953
     - release.rst
   * - release run, routed, flow's final report
     - detailed route, fill, GDS
     - -0.054
     - -0.05
     - +0.035 fast
     - 0
     - 0 (router)
     - 0.954
     - release.rst
   * - release run, ECO rounds 1 and 2, whole sign-off
     - ECO, GDS, sign-off (SIGNOFF PASS)
     - +0.101 (sign-off)
     - 0.00
     - +0.036 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.958
     - release.rst
   * - gating, first layout (scratch build at 6ef9439), clock tree
     - clock tree
     - -0.170
     - -1.06
     - -0.015 fast
     - not run
     - not run
     - 0.938
     - release_1_1.rst
   * - first clean run at 5c04eef, global route
     - global route
     - +0.003
     - 0.00
     - +0.080 fast
     - 0
     - not run
     - 0.955
     - release_1_1.rst
   * - first clean run at 5c04eef, ECO rounds 1 and 2, sign-off (stopped in DRC)
     - ECO, GDS, sign-off without DRC (slack and clocks failed)
     - +0.409 (sign-off)
     - 0.00
     - -0.026 fast
     - 0
     - not finished
     - 0.955
     - release_1_1.rst
   * - release run at aec2dd8, global route
     - global route
     - -0.003
     - -0.00
     - +0.073 fast
     - 0
     - not run
     - 0.971
     - release_1_1.rst
   * - release run at aec2dd8, routed, sign-off's extraction
     - detailed route, fill, GDS
     - -0.073
     - -0.39
     - -0.044 fast
     - 0
     - 0 (router)
     - 0.971
     - release_1_1.rst
   * - release run, ECO rounds 1 and 2, whole sign-off
     - ECO, GDS, sign-off (SIGNOFF OPEN, three port-skew items in tb/pending)
     - +0.303 (sign-off)
     - 0.00
     - +0.047 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.978
     - release_1_1.rst
   * - layout at 640498c, clock tree (scratch build, stopped at EST-0104, then run again with the port step moved)
     - clock tree
     - -0.124
     - -0.21
     - -0.022 fast
     - not run
     - not run
     - 0.931
     - release_1_1.rst
   * - release run at 26e8e9c, clock tree
     - clock tree
     - -0.124
     - -0.21
     - -0.022 fast
     - not run
     - not run
     - 0.931
     - release_1_1.rst
   * - release run at 26e8e9c, global route
     - global route
     - -0.042
     - -0.04
     - +0.074 fast
     - 0
     - not run
     - 0.972
     - release_1_1.rst
   * - release run at 26e8e9c, routed, sign-off's extraction
     - detailed route, fill, GDS
     - -0.183
     - -0.18
     - -0.062 fast
     - 0
     - 0 (router)
     - 0.972
     - release_1_1.rst
   * - release run at 26e8e9c, ECO rounds 1 and 2, whole sign-off
     - ECO, GDS, sign-off (SIGNOFF PASS; own clock check failed, one gate clock pin at 177 ps at slow)
     - +0.412 (sign-off)
     - 0.00
     - +0.015 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.976
     - release_1_1.rst
   * - release run repeated at 0e2919d (stages to the routed layout reused), ECO rounds 1 and 2, whole sign-off, own checks
     - ECO, GDS, sign-off (SIGNOFF PASS, own checks pass)
     - +0.413 (sign-off)
     - 0.00
     - +0.010 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.976
     - release_1_1.rst
   * - release 1.2 run from empty build at d934ce7, moved to 470df63 before the ECO stage: release 1.1 rebuilt, whole sign-off, own checks
     - release 1.1 to GDS, sign-off (SIGNOFF PASS burdekin, own checks pass; database identical to release 1.1's)
     - +0.413 (sign-off)
     - 0.00
     - +0.010 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.976
     - release_1_2.rst
   * - same run, release 1.2 ECO on release 1.1's final database, whole sign-off (burdekin_eco1), own checks
     - ECO, GDS, sign-off (SIGNOFF OPEN burdekin_eco1: goal nets_rerouted 117 against 14; own checks pass)
     - +0.413 (sign-off)
     - 0.00
     - +0.059 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.976
     - release_1_2.rst
   * - release 1.2 run from empty build at 22c6cca: release 1.1 rebuilt, whole sign-off, own checks
     - release 1.1 to GDS, sign-off (SIGNOFF PASS burdekin, own checks pass; database identical to release 1.1's)
     - +0.413 (sign-off)
     - 0.00
     - +0.010 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.976
     - release_1_2.rst
   * - same run, release 1.2 ECO with eco/keep_wires.py, whole sign-off (burdekin_eco1), own checks, then --release
     - ECO, GDS, sign-off (SIGNOFF PASS burdekin_eco1, goals met with nets_rerouted 9; own checks pass; --release SIGNOFF PASS)
     - +0.413 (sign-off)
     - 0.00
     - +0.059 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 0.976
     - release_1_2.rst
   * - release 2.0 run: make signoff at 56464e8 from a clean clone, window-start hold in the RTL, 83 spare groups, fixed outline, hold step in the last ECO round
     - ECO, GDS, sign-off (SIGNOFF FAIL burdekin: 28 passed, clocks failed on five port-skew items; own checks pass, spare-cell and drop-in checks included)
     - +0.328 (sign-off)
     - 0.00
     - +0.069 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 1.005
     - release_2_0.rst
   * - release 2.0 second run: make signoff at e326a40 from a clean clone, input queue of eight beats, RTL checks resting in shift, delay buffers gathered at their gates, 84 spare groups
     - ECO, GDS, sign-off (SIGNOFF FAIL burdekin: 28 passed, clocks failed only on five stale pending rows; with the rows removed at 9e568c0, --release on the same build: SIGNOFF PASS burdekin, 30 passed; make signoff repeated at 42c86b8 in the same clone: SIGNOFF PASS burdekin, 29 passed; port skew 0.326 ns func, 0.664 ns shift; own checks pass)
     - +0.402 (sign-off)
     - 0.00
     - +0.034 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 1.035
     - release_2_0_second.rst
   * - release 2.0's layout built again: make -f flow/flow.mk eco at b884f0e from a clean clone, then the strict antenna deck on its GDS
     - ECO, GDS (not signed off; strict antenna deck: 36 markers on 8 gates of 4 nets, up to 233.6)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - release_2_1.rst
   * - release 2.1 run: make signoff at 9f1cfeb from a clean clone, diodes at the bank inputs and beside the cells that bank outputs drive
     - ECO, GDS, sign-off (SIGNOFF PASS burdekin: 29 passed; own checks pass but the antenna check on the GDS, which failed on a relative path; at 8468ee6 in the same clone it passes with 0 markers, and --release ends SIGNOFF PASS burdekin: 30 passed; port skew 0.339 ns func, 0.648 ns shift)
     - +0.373 (sign-off)
     - 0.00
     - +0.035 fast
     - 0
     - 0 (DRC, main and extra decks)
     - 1.047
     - release_2_1.rst
