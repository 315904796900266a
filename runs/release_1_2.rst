Release 1.2: window-start hold
==============================

Release 1.1 could deadlock when windows with every channel off follow a full window while the result stream is stalled, or when the hub offers frames faster than one per 200 cycles (design review, row E1). Release 1.2 holds a window-start frame while the pending readout copy is full, and lets the engines keep starting meanwhile (specification, sections "Releases" and "Release 1.2 ECO"). The change is an ECO on release 1.1's final database. Release 1.1's RTL, bench and cases stay as released, and make applies eco/eco1.patch to a copy of them in build/eco1/design.

The deadlock case
-----------------

The patch adds the bench cases `hold_stall` and `hold_fast` (verification plan, section "Release 1.2"). `make eco1-bench-release11` runs both with the patched bench against release 1.1's own RTL, where both fail on the scheduler's overrun assertion:

::

    FAIL  bench        0 of 2 items passed, 17 s
            fail run/test=hold_stall,case_dir=cases: %Error: job_scheduler.sv:809: Assertion failed in burdekin_tb.dut.u_job_scheduler.readout_overrun: 'assert' failed.
            fail run/test=hold_fast,case_dir=cases: %Error: job_scheduler.sv:809: Assertion failed in burdekin_tb.dut.u_job_scheduler.readout_overrun: 'assert' failed.
    SIGNOFF FAIL burdekin_eco1 (not signed off): 1 passed; failed: bench

In a scratch copy of release 1.1 with that assertion removed, the bench failed both cases on its own, on the deadlock: "BENCH ERROR cycle 748809: stimulus item 3599 not taken for 390001 cycles" in `hold_stall` and the same item after 150,001 cycles in `hold_fast`. That copy is not part of the project.

On the patched copy both pass (`make eco1-bench`, bench log lines):

::

    BENCH hold: window 3 offered at cycle 307407 with 607 of 608 RMS records of window 0 outstanding, longest beat wait after it 77844 cycles
    BENCH summary test=hold_stall cycles=534876 resets=0 band0=64/64 rms=1216/1216 lost=0+0 blocked=77843 wake_worst=1
    BENCH hold: window 3 offered at cycle 91978 with 537 of 608 RMS records of window 0 outstanding, longest beat wait after it 33819 cycles
    BENCH summary test=hold_fast cycles=255487 resets=0 band0=64/64 rms=1216/1216 lost=0+0 blocked=199053 wake_worst=1

The new wait shows as the longest beat wait: the frame that starts window 3 is held 77,844 cycles in `hold_stall` and 33,819 cycles in `hold_fast`, until window 0's readout has ended and window 1's has taken the copy.

After the release run, the patch gained a third case, `hold_reset` (commit ed224c1), which resets the block about a third of the way through the wait of the frame that starts window 3 and then checks a full segment of two windows (design review, row E4). `make eco1-bench-release11` at that commit fails all three cases on the same assertion ("FAIL  bench  0 of 3 items passed"), and `make eco1-bench` passes 15 of 15 and 6 of 6 runs, with these lines for the new case:

::

    BENCH hold reset: reset edge at cycle 103990, 12007 cycles after the frame that starts window 3 transferred, with s_axis_tready low and 347 of 608 RMS records of window 0 outstanding
    BENCH summary test=hold_reset cycles=320849 resets=1 band0=96/96 rms=1477/1824 lost=0+347 blocked=251385 wake_worst=1

The 347 RMS records lost are the tail of window 0's readout, which the reset cuts off. The bench accepts a lost tail in a segment that a reset ends and checks the second segment in full. `hold_reset` runs from eco/burdekin_eco1_more.json and was not part of the release run. After it, in the release clone at commit 6a55bbf, `signoff run signoff/burdekin_eco1.toml -D design=eco/burdekin_eco1_more.json --only design,bench,gatesim` passed it with `single_channel` and `fast_input` at gate level on the ECO's synthesized and final netlists ("PASS  gatesim  6 of 6 items passed", each from four start states). make signoff runs that step from then on.

A scratch copy with the `frame_take` term alone, and `window_hold` as in release 1.1, ran the 15 bench cases and 23 further stimuli at four and five lanes (76 runs). All passed, and in the 28 runs that held a frame the job table was empty and the ending window had mask 0 in every held cycle. The `window_hold` term stays, since that is a reading of the RTL and these runs, not a proof (design review, row E2). The scratch copy is not part of the project.

The ECO
-------

eco/eco1.tcl reads release 1.1's final database with sign-off's extraction of it, and finds the logic by query (specification, section "Release 1.2 ECO"). In the release run it printed:

::

    ECO: window-start hold u_job_scheduler/_00722_ (u_job_scheduler/_05022_), window start u_job_scheduler/_00719_, window hold u_job_scheduler/_00759_ (u_job_scheduler/_05059_)
    ECO: u_job_scheduler/eco1_take_hold placed at (624.96, 536.76) in place of 2 fillers
    ECO: u_job_scheduler/eco1_window_hold placed at (480.00, 464.94) in place of 2 fillers
    ECO: u_coefficient_store/eco1_hold_027474 placed at (1380.00, 903.42) in place of 1 fillers
    ECO: hold at u_coefficient_store/gen_pending[0].group_taps[4]$_SDFF_PP0_/SCD was 0.0104 ns, u_coefficient_store/eco1_hold_027474 in front
    ECO: 7 nets to route, 5 fillers taken out, 1 fillers put back
    ECO: 0 router violations left, 0 on the ECO's nets
    ECO: antenna at u_job_scheduler/eco1_window_hold/A on u_job_scheduler/pending_valid, diode eco1_diode_0
    ECO: 7 fillers taken out, 1 fillers put back, 1 diodes

Two sg13g2_nor2b_1 gates, one sg13g2_dlygate4sd1_1 and one sg13g2_antennanp were added, and seven filler cells gave way (listed in the ECO's results folder as eco1_fillers.txt). The seven nets routed again are `pending_valid`, the engines' idle term (`net19372`), the window start (`_00719_`), the tap net in front of the delay cell and the three new nets. The ECO's own estimation of hold at the fast corner, on sign-off's extraction, went from 0.010 to 0.059 ns.

Three trials on release 1.1's database from the earlier session (same content, built at commit 0e2919d) shaped the routing step:

- The first routed the ECO's nets with every router iteration. Sign-off's frozen check counted 114 rerouted nets against the goal of 14. The router had written back 108 nets besides the ECO's 7, nearly all clock nets far from the new cells, and the one read in full (`clknet_0_u_job_scheduler/frame_clock`) had moved segments. The router reads the tree builder's non-default rules (double spacing) and found release 1.1's clock wires too close to the supply rails in about 230 places, which the DRC decks do not flag, and two new pins sat under existing Metal2 wires.
- Stopping the router after its third iteration, before it touches routed nets, left three shorts on the ECO's own nets, because two of the new pins still sat under existing wires.
- With the new cells only on fillers that no Metal1 or Metal2 wire or via crosses (eco/free_sites.py, 87,528 of 151,439 fillers) and the non-default rules held at the layers' spacing while the ECO routes, the router ended with no violation, and only 2 nets besides the ECO's 7 changed shape. Sign-off still counted 117 rerouted nets, because the router wrote about 110 clock nets back with the same shapes but other non-default-rule marks on their segments. `make eco1-changed-nets` counts the nets whose pins or shapes changed.

A fourth trial removed the non-default rules from the clock nets while routing. Every one of the 285 clock nets was then written back without its rule marks, and sign-off counted 292.

eco/keep_wires.py was then written, after the first release run below, to give each net whose routed shapes equal release 1.1's its release 1.1 wire record back. make runs it after the ECO's route, and in the release run it printed "ECO: 120 nets with unchanged shapes given back their start wire records".

Release run
-----------

`make signoff THREADS=8` ran in a clean clone of commit 22c6cca with an empty build folder, from 07:59 to 10:13 (2 h 14 min, peak 8.3 GB). Nothing in the clone changed during the run.

- Release 1.1's final database was ready 84 minutes in. It is identical, byte for byte, to the database of release 1.1's own release run at commit 0e2919d (ODB and DEF compared).
- The ECO's database was ready 14 minutes later. Its ODB, DEF and netlist are identical to those of the ECO stage that ran again at commit d7ece68 in the first release run's clone (below).
- The two sign-offs then ran side by side, each with its own checks, and make ended with exit 0.

Release 1.1, rebuilt:

::

    PASS  drc          3 of 3 items passed, 1978 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.2, the ECO:

::

    PASS  frozen       6 of 6 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1849 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS burdekin_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change to ports, pins, pin order, outline, placement or clock tree. Its figures are cells added 3, removed 0, moved 0 and resized 0, and nets rerouted 9 (sign-off leaves fillers and the antenna diode out of its cell counts). Every goal of the ECO is met:

===============  ===============  ===================
Goal             Bound            Release run
===============  ===============  ===================
cells_added      at most 16       3
nets_rerouted    at most 14       9
cells_moved      0                0
cells_resized    0                0
cells_removed    0                0
hold_slack_ns    at least 0.030   0.059 (shift, fast)
===============  ===============  ===================

The workload goals hold as in release 1.1: 200 cycles per frame, no back-pressure, 2,049 sustained frames, 39.30 mW and a die of 4.589 mm2. Equivalence proved the ECO's netlist against the patched RTL, and gate-level simulation passed 24 of 24 runs, `hold_stall` and `hold_fast` among them. Coverage reached 99.5% of lines and 99.0% of branches, and mutants 27 of 30 with control 20 of 20, the same three survivors as in release 1.1. The runs that the configuration can't hold passed on the patched copy (`single_channel` and `fast_input`, 5 of 5 items; the five-lane variant, 13 of 13).

`make eco1-changed-nets` on the two databases:

::

    9 nets with changed pins or shapes (7 pins, 2 shapes only, 0 removed); 0 more differ only in the non-default-rule marks of their segments

The 7 are the nets of the ECO. The router moved `u_register_file/net24269` and `u_result_writeback/_0388_` beside them.

The project's own checks passed on both databases: four-state reset with 0 unknown cycles in 40,000 (on the patched RTL for release 1.2), floorplan and pins, 8 chains of 703 and 704 flops shifted in order, no shape on TopMetal2, and clock skew and slew at every corner and mode (clock pins at most 140 ps at slow).

============================================  ==============  ==============
Figure                                        Release 1.1     Release 1.2
============================================  ==============  ==============
Placed cells, fill excluded                   63,869          63,873
Cell area (um2)                               976,018         976,056
Setup slack, func, slow (ns)                  +0.413          +0.413
Setup slack, func, typical (ns)               +2.719          +2.719
Setup slack, func, fast (ns)                  +3.570          +3.570
Setup slack, shift, slow (ns)                 +24.508         +24.508
Setup slack, shift, typical (ns)              +26.454         +26.454
Setup slack, shift, fast (ns)                 +27.562         +27.562
Hold slack, func, slow (ns)                   +0.168          +0.241
Hold slack, func, typical (ns)                +0.072          +0.156
Hold slack, func, fast (ns)                   +0.010          +0.059
Hold slack, shift, slow (ns)                  +0.168          +0.241
Hold slack, shift, typical (ns)               +0.072          +0.156
Hold slack, shift, fast (ns)                  +0.010          +0.059
Power at the workload, typical (mW)           39.30           39.30
IR drop (%)                                   0.066           0.066
DRC markers                                   0               0
Clock-pin slew, sign-off (ps)                 99.4            99.4
Registers from the mean arrival, shift (ns)   1.068           1.068
Register arrivals at slow (ns)                2.961 to 4.477  2.961 to 4.477
============================================  ==============  ==============

Sign-off reads the port registers within 0.136 ns of their mean in func at slow in both releases. The chains are unchanged: 704, 704, 704, 704, 703, 703, 703 and 703 flops.

`make gate-enables` on the ECO's database in the release clone times all 105 gate enables. The worst is +1.516 ns at slow, at `u_job_scheduler/gen_release[6]` from an engine timer, whose path now runs through `eco1_take_hold` (release 1.1: +1.571 ns). No enable has under 1 ns.

runs/excerpts/release_1_2/ holds the two worst setup and hold paths of each mode at the slow and fast corners of the ECO's database (`make worst-paths` in the release clone, on sign-off's extraction; written by its make_excerpts.py). Their worst slacks equal sign-off's: setup +0.413 ns at slow and hold +0.059 ns at fast in func.

Views
-----

`make views-eco1` and `make compare-lef-eco1` wrote the views of both databases in the release clone. Both pass views/check_views.py (11 files each), and the LEF of release 1.2 equals release 1.1's byte for byte. The Liberty models differ in the last digits: every arc is within 2 ps of release 1.1's, except the clock-to-output of `scan_out[4]`, which is up to 0.128 ns shorter at slow (0.073 ns at typical, 0.040 ns at fast). The model margins that `make views-eco1` measures are within 2 ps of the table in the integration notes.

Release bars
------------

After the release run, `signoff run signoff/burdekin_eco1.toml --release --out build/signoff/eco1_release -j 8` ran once on the same build, from 10:19 to 10:30:

::

    PASS  frozen       6 of 6 items passed, 189 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS burdekin_eco1: 31 passed; not applicable: rebuilt, levels, faults

The items that it names are notes:

- drc: the kit's extra rules were not run, since this is a release of over 10,000 cells, density was not checked, and the SRAM macros are black boxes (also in lvs).
- rtl: not a full proof. 6 of 18,747 compare points rest on 20,000 random cycles (`partial_lower[28]` of lanes 0 and 2, `result_high` of lane 0, and 3 more).
- rtl, equiv and crossings: compared with `scan_en` and the scan inputs at 0, and the eight scan outputs are not compared. Seven constant outputs are listed.
- corners: the kit's extraction rules are nominal only, with maximum and minimum RC at 1.12 and 0.88 times their capacitance.
- routing: nets with a non-default rule were held to the LEF's spacing, not to their rule's, and the router's checker skips some LEF58_ENCLOSURE rules.
- electrical: antenna diodes count as capacitance, not as fanout.
- coverage: 3 points in constant functions are not counted.
- power: activity from a run without cell delays, so glitch power is left out. ir: static, with ideal supplies at the feed points.
- mutants: survivors 12, 13 and 29, as in release 1.1.

First release run
-----------------

The first release run (commit d934ce7, moved to a72aeb5 and 470df63 while it ran) had no keep_wires step. It rebuilt release 1.1 byte for byte and signed it off, but the ECO's sign-off ended "SIGNOFF OPEN burdekin_eco1 (not signed off): 29 passed; open: goals" on nets_rerouted 117 against 14. Only 9 nets had changed pins or shapes, and the other 108 were clock nets that the ECO's detailed route had written back with the same shapes and other non-default-rule marks. Its --release run ended "SIGNOFF FAIL burdekin_eco1 (not signed off): 30 passed; failed: goals". Its other figures equal the release run's within 2 ps.

eco/keep_wires.py was written after it. On a copy of that run's ECO database it restored 120 nets, and the frozen check alone read 9. `make eco1` at commit d7ece68 in the same clone (release 1.1 reused) then ran the ECO stage with it, and `signoff run signoff/burdekin_eco1.toml --only frozen,parasitics,slack,goals` passed the ECO's six goals. The release run above is the first whole run with the step.

Not run or not checked
----------------------

- Power at other corners than typical, dynamic IR drop, DRC density, a scan DEF and test patterns, as for release 1.1.
- `hold_reset` is not part of the release run, and no run reaches the state of design review row E2.
- Fault coverage is not measured (design review, row E5).
