Third pass and release run
==========================

The second pass ended "SIGNOFF OPEN" with one pin over its load limit, a database built stage by stage while the ECO script changed, and timing models written without the parasitics of 606 driven nets. This record covers the changes made after it and the release run, `make signoff` from a clean checkout.

Load limits in the ECO
----------------------

The sizing round of the ECO resized the loads of hold27002, a sg13g2_dlygate4sd3_1 with no larger size, and routed its net again, which came out at 302.2 fF against 300 fF. The load step ran before the repairs, and it buffered a driver without a larger size only when it was already over its limit. Now a driver above 80% of a capacitance or slew limit (90% in the first round) is sized up, or buffered where no larger size exists, and the same step runs again after setup and hold repair, so that a load that the repairs resized is seen before the reroute.

We showed the fix on the second pass's database: the sizing round again from the first round's result, with sign-off's extraction of it, then sign-off's parasitics, slack, electrical and clocks checks on the result.

::

    ECO: 15 cells added, 61 resized, 0 removed
    ECO: 213 nets to route
    PASS  electrical   19 of 19 items passed, 114 s
    PASS  slack        30 of 30 items passed, 116 s
    PASS  clocks       10 of 10 items passed, 184 s
    figures: period_ns=9.7656 setup_slack_ns=0.016576 hold_slack_ns=0.078923

Thirteen drivers were buffered, ten of them bank data outputs (A_DOUT) at 80 to 90% of their limit, and 59 were sized up. Setup fell from +0.031 to +0.017 ns.

Names in the ECO
----------------

Sign-off exports the database with plain slashes where the tree builder escapes them (`clkbuf_1_0_0_u_register_file\/gen_row[3].row_clock`), and its SPEF uses those names. The ECO renamed the database to match and wrote it so, after which any SPEF that OpenROAD extracts from it is read back with 606 driven nets unannotated, because a plain slash reads as the hierarchy divider. The ECO now takes sign-off's names only for its own session and gives the tree builder's names back before writing. The project's clock checks take sign-off's names in their sessions in the same way and write nothing. On the second pass's routed database, a Liberty session of `make views` finds 396 drivers without parasitics, all of them clock-tree dummy loads and unused bank outputs that drive nothing, against 1,002 on the renamed database. views/check_views.py now fails on any driver with a load and no parasitics.

Flow timing against sign-off
----------------------------

ORFS's final report extracts once and reads that SPEF at both corners, so the slow corner had nominal capacitance. Sign-off scales capacitance by 1.12 at slow and 0.88 at fast. flow/final_report.tcl, sourced before the final report, has each corner read a copy of the extraction with its own scale and puts the technology LEF's via resistances back on the cut layers. On the second pass's final database:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flow before
     - Flow after
     - Sign-off
   * - Setup WNS, slow
     - +0.481
     - +0.031267
     - +0.031292
   * - Setup TNS, slow
     - 0
     - 0
     - 0
   * - Hold WNS, fast
     - +0.065
     - +0.078939
     - +0.078952

All of the gap came from the capacitance scale. The flow's final report now also flags hold27002/X at 302.2 fF, as sign-off did.

Bank clocks
-----------

The clock-path report of the second pass's final database (specification, section "Clock tree") showed history bank 3 and sum bank 0 clocked 0.115 and 0.122 ns after the registers that capture their read data at slow, and history banks 0, 1 and 3 a median 0.126 to 0.179 ns after the registers that write them at fast, which hold buffers made up. A bank now joins the net one buffer above its leaf where that net has room. On the second pass's placement, at the clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank on its leaf
     - One buffer up
   * - Hold WNS before repair, slow / fast (ns)
     - -0.613 / -0.289
     - -0.493 / -0.263
   * - Hold endpoints before repair
     - 468
     - 446
   * - Hold buffers inserted
     - 213
     - 194
   * - Setup WNS at global route, slow (ns)
     - +0.009
     - +0.004
   * - Hold WNS at global route, fast (ns)
     - +0.082
     - +0.083

The other harmful skew found there is the derate on unshared branches of the lane paths, which a tree change cannot remove without a deeper common path, and was left. In the release run the ECO's clock-pin step buffered history bank 1's clock pin (154 ps at slow), which put that bank back behind its capture registers (specification, section "Clock tree").

Release run
-----------

The release run is `make signoff THREADS=8` at commit 7c8065b, in a fresh clone with no build folder, started at 10:10 and ended at 12:14 (123 min 42 s wall, 597 min of CPU). It ran synthesis, the flow to GDS, both ECO rounds, the whole sign-off with `--record`, and the project's own checks. The tool's last lines and the own checks:

::

    PASS  electrical   19 of 19 items passed, 139 s
    PASS  slack        30 of 30 items passed, 141 s
    PASS  clocks       10 of 10 items passed, 270 s
    PASS  gatesim      24 of 24 items passed, 500 s
    PASS  lvs          10 of 10 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1908 s
    SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    XPROP PASS
    PASS: 0 failures                        (floorplan, pins, chains)
    PASS: scan shift through 8 chains
    PASS                                    (TopMetal2, 0 shapes)
    PASS: clock arrival and slew, per-pin figures in .../build/checks/clock_skew
    make signoff exit 0

The lock check compared the limits with the locked copy and passed. Not applicable: frozen (no [frozen] table), rebuilt (no rebuilt view), levels (no hardened block), faults (none listed), record (the figures were written to runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass, final database
     - Release run
   * - Verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - Setup slack, slow, func (ns)
     - +0.031
     - +0.101
   * - Setup slack, slow, shift (ns)
     - +26.797
     - +26.528
   * - Hold slack, fast (ns)
     - +0.079
     - +0.036
   * - Pins over a Liberty limit
     - 1 (302.2 fF against 300)
     - 0
   * - Clock-pin slew at typical (ps)
     - 101
     - 105
   * - Register clock spread at slow (ns)
     - 0.625
     - 0.662
   * - Static IR drop, VDD
     - 0.095%
     - 0.098% (1.17 mV)
   * - Power at the workload, typical (mW)
     - 61.69
     - 61.74
   * - Placed cells, fill excluded
     - 64,854
     - 64,839
   * - Cell area (mm2)
     - 0.958
     - 0.958
   * - DRC markers, main and extra decks
     - 0
     - 0

Stages of the run, from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 1 min 18 s
     - 53,150 cells, 48,090 without buffers and ties
   * - floorplan to detailed placement
     - 9 min 24 s
     - region released, 52.7% at the floorplan
   * - clock tree and repair
     - 1 min 38 s
     - 194 hold buffers; slow setup -0.010 ns
   * - global route
     - 3 min 50 s
     - 0 overflow (27.3% of resources); slow setup +0.004 ns, fast hold +0.083 ns
   * - detailed route
     - 26 min 50 s
     - 0 violations
   * - final report (flow, per-corner extraction)
     - 4 min 0 s
     - slow setup -0.054 ns, fast hold +0.035 ns, equal to the ECO's reading of sign-off's SPEF
   * - ECO round 1
     - 22 min with its sign-off extraction
     - 173 cells added, 91 resized, 505 nets routed again; flow report -0.326 ns
   * - ECO round 2, sizing only
     - 19 min with its sign-off extraction
     - 17 cells added, 41 resized, 161 nets routed again; flow report +0.101 ns
   * - whole sign-off
     - 32 min (DRC 1,908 s)
     - SIGNOFF PASS
   * - own checks
     - about 3 min
     - all pass

The sustained workload still reads 200 cycles per frame with no back-pressure (bench figures 200, 0, 2,049 frames sustained, level-7 response 57 frames).

Hold is the thinner margin now: +0.036 ns at the fast corner, on `u_result_writeback/child_address[2]` into history bank 3's `A_ADDR[2]`, where the bank is still clocked after most of the registers that write it. The own check's worst clock pin at slow is 148 ps, against the 150 ps that the tree is built to.

An earlier clean run of commit 8693af7 (before the bank clock change, 131 min 35 s) reached setup +0.048 ns and hold +0.076 ns, and ended "SIGNOFF FAIL burdekin: 27 passed; failed: electrical" only because signoff/pending still listed the capacitance row ("nothing fails under the pending row ... remove the row"), and its clock check failed with 734 clock-tree drivers without parasitics, because that version of the check read sign-off's SPEF against the database's restored names. The row was removed, and the clock checks now take sign-off's names in their sessions.

Not run: `signoff run --release` (the release bars). The views were written from the final database afterwards by `make views` and `make compare-views` at commit e2dc3be, which changes only the views' scripts, and pass views/check_views.py.
