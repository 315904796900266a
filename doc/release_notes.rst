Release notes of burdekin
=========================

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of the power-quality recorder, delivered as a hard macro in IHP SG13G2 that runs at 102.4 MHz on the acquisition hub's clock. These notes cover releases 2.1 and 2.0 and, below them, releases 1.2, 1.1 and 1.0.

Release 2.1
-----------

Release 2.1 is commit 8468ee6, whose flow inputs equal those of commit 9f1cfeb where its release run built the layout. It is release 2.0's RTL, constraints and layout flow, with an antenna diode at every bank input and beside every cell input that a bank output drives (specification, section "Antenna diodes at the banks"). Release 2.0's GDS breaks the antenna rule at three bank inputs, up to a ratio of 233.6 against 200, once the SRAM's own metal and gates count and a driver protects a gate only from the metal that joins it (design review, row F2). The run record is "Release 2.1: antenna diodes at the banks".

Status
~~~~~~

`make signoff THREADS=8` from a clean clone of commit 9f1cfeb, with an empty build folder, ended its whole sign-off with "SIGNOFF PASS burdekin: 29 passed". The runs of designs/burdekin_more.json (bench 9 of 9, gate level 12 of 12), the five-lane bench (14 of 14) and the project's own checks passed, except the new antenna check on the GDS, which could not write its report from a relative path. Commit 8468ee6 mends that. In the same clone at that commit, `make check-antenna-gds` passes on the release GDS with 0 markers, and `signoff run --release` ends "SIGNOFF PASS burdekin: 30 passed". Release 2.1 is signed off.

What changed
~~~~~~~~~~~~

- 1,716 diodes at the bank inputs, in the first row beyond each pin channel, and 368 beside the cells that bank outputs drive, placed by the clock-tree stage before its timing repair.
- An own check runs the kit's antenna deck on the final GDS, changed so that a diffusion protects a gate only from the metal that joins it (`make check-antenna-gds`, in `make signoff`).
- Ports, pins, outline, straps and macro placement are release 1.2's: the drop-in check passes with 393 facts.

========================================  ====================================================================
Result                                    Release run
========================================  ====================================================================
Power at the sustained workload, typical  48.61 mW (release 2.0: 48.62 mW), of which 21.99 mW in the clock tree
Setup slack, slow corner, functional      +0.373 ns (release 2.0: +0.402 ns)
Setup slack, slow corner, scan shift      +24.474 ns
Hold slack, worst corner (fast)           +0.035 ns (release 2.0: +0.034 ns), goal 0.030 ns
Port registers against the mean arrival   0.339 ns in func at slow (limit 0.5), 0.648 ns in shift (limit 1.2)
Clock-pin slew                            104 ps at typical, sign-off's corner (limit 150 ps)
Cells                                     69,527 placed with fill excluded (release 2.0: 67,454), 1.0465 mm2
IR drop, DRC, LVS, antenna                0.071%, 0 markers, match, 0 nets
Antenna rules on the GDS, strict deck     0 markers (release 2.0's layout: 36 markers on 8 gates)
Equivalence, gate-level simulation        pass, 24 of 24, and 12 of 12 for designs/burdekin_more.json
Coverage, mutants                         99.6% and 99.0%, 27 of 30 and 20 of 20
========================================  ====================================================================

Open items
~~~~~~~~~~

- The views were not written for release 2.1 (`make views` was not run). The pins, outline and straps are release 2.0's, and the drop-in check holds them.
- Nets that touch no bank have only the router's antenna check, which read 197.42 on one net of release 2.0's layout where the GDS gives 201.3. The own check on the GDS found none in release 2.1.
- Release 2.0's open items stand: power 1.4 mW below the limit, E2 unreached, no run across window 255 to 0, fault coverage not measured, mutant survivors 12, 13 and 29.

Release 2.0
-----------

Release 2.0 is commit e326a40, a new layout of the block from its RTL at release 1.2's outline, pins, pin order, macro placement and supply straps. It is the second release run of release 2.0 (run record "Release 2.0, second release run"). The first, at commit 56464e8, failed the clocks check (run record "Release 2.0: respin with spare cells").

Status
~~~~~~

`make signoff THREADS=8` from a clean clone of e326a40 passed every check of sign-off with the locked limits compared, the hold goal among them, and ended "SIGNOFF FAIL burdekin (not signed off): 28 passed; failed: clocks" only because tb/pending still held five port-skew rows of the first run, under which nothing failed. Commit 9e568c0 removes them. `signoff run --release` on the same build then ended "SIGNOFF PASS burdekin: 30 passed", with record 19 of 19, so release 2.0 is signed off. `make signoff` repeated in the same clone at commit 42c86b8 reused every flow stage and its sign-off ended "SIGNOFF PASS burdekin: 29 passed". The project's own checks pass.

What changed
~~~~~~~~~~~~

- `job_scheduler`: the window-start hold of release 1.2 is in the RTL (specification, section "Releases").
- `sample_input`: the input queue holds eight beats instead of three, so that a configuration packet of up to five beats right behind a frame is taken at one frame every 200 cycles without back-pressure (specification, section "Input queue"; interface note, section "Back-pressure").
- Every RTL assertion rests while `scan_en` is high and until a reset has been registered after a shift or power-up. No check fires in scan shift.
- Spare cells: 84 groups of 16 spares and two ties, 21,185 um2, on a grid over the core and two in each control unit (specification, section "Spare cells"; integration notes, section "Spare cells").
- Outline: fixed at release 1.2's die and core. The drop-in check holds die, core, pins, pin order, straps and macro placement to release 1.2's.
- The last timing round has a hold step on sign-off's extraction with a 0.05 ns target. In the release run it placed no delay cell.
- Clock tree: delay buffers that the tree builder strings across a bank are gathered at the gates they delay (flow/cts_repair.tcl).

========================================  ====================================================================
Result                                    Release run
========================================  ====================================================================
Power at the sustained workload, typical  48.62 mW (release 1.2: 39.30 mW), of which 22.01 mW in the clock tree
Setup slack, slow corner, functional      +0.402 ns (release 1.2: +0.413 ns)
Setup slack, slow corner, scan shift      +24.457 ns
Hold slack, worst corner (fast)           +0.034 ns (release 1.2: +0.059 ns), goal 0.030 ns
Port registers against the mean arrival   0.326 ns in func at slow (limit 0.5), 0.664 ns in shift (limit 1.2)
Clock-pin slew                            110 ps at typical, sign-off's corner (limit 150 ps)
Cells                                     67,454 placed with fill excluded (release 1.2: 63,873), 1.035 mm2
IR drop, DRC, LVS                         0.071%, 0 markers, match
Equivalence, gate-level simulation        pass, 24 of 24, and 12 of 12 for designs/burdekin_more.json
Coverage, mutants                         99.6% and 99.0%, 27 of 30 and 20 of 20
========================================  ====================================================================

The gate-level runs of designs/burdekin_more.json were made on the release build's synthesized and final netlists after the release run, with the bench cases of commit 1153c88 (run record "Release 2.0, second release run", section "Bench case hold_reset").

Open items
~~~~~~~~~~

- The workload power rose by 9.3 mW against release 1.2's, 2.7 mW of it in the clock tree beyond the first release run, and stands 1.4 mW below the limit.
- The views were written and checked in the release clone (11 files), and `make compare-views` puts every optimism of their Liberty models within the margins of the integration notes, section "Timing models against the block". The LEF was not compared byte for byte with release 1.2's, whose build was not at hand; the drop-in check compares its 393 facts.
- No run reaches design review row E2, no run crosses window 255 to 0, fault coverage is not measured, and mutant survivors 12, 13 and 29 remain.
- Its GDS breaks the antenna rule at three bank inputs, up to a ratio of 233.6 against 200, when the SRAM's own metal and gates count (design review, row F2). Release 2.1 fixes this.

Release 1.2
-----------

Release 1.2 is commit 22c6cca, which its release run built and signed off. It fixes a deadlock of release 1.1 (design review, row E1) as a functional ECO on release 1.1's final layout. A frame that starts a window now waits while the pending readout copy still holds a window whose readout has not begun, and the engines keep starting jobs during that wait. Release 1.1's RTL, bench and cases stay as released, and make applies eco/eco1.patch to a copy of them. The ECO adds two gates, one delay cell and one antenna diode in free sites, and routes seven nets again, and the router moves two more. Ports, pins, outline, placement and clock tree are those of release 1.1.

Every figure below comes from the release run (run record "Release 1.2: window-start hold", section "Release run"), unless a line names another run.

Status
~~~~~~

The release run (`make signoff THREADS=8` from an empty build folder) rebuilt release 1.1's final database byte for byte and signed it off again ("SIGNOFF PASS burdekin: 29 passed"). The ECO's sign-off ends "SIGNOFF PASS burdekin_eco1: 30 passed". Its frozen check finds ports, pins, pin order, outline, placement and clock tree unchanged, with 3 cells added, none moved, resized or removed, and 9 nets rerouted, and every goal of the ECO is met. The project's own checks pass on both databases. `signoff run signoff/burdekin_eco1.toml --release`, run once on the same build after it, ends "SIGNOFF PASS burdekin_eco1: 31 passed".

A first release run, without the step that gives unchanged clock nets their wire records back (eco/keep_wires.py), ended open on the goal nets_rerouted (117 against at most 14). The run record gives both.

What changed
~~~~~~~~~~~~

- `job_scheduler`: `frame_take` gains `!(starts_window && pending_valid)`, and `window_hold` gains `!pending_valid` (specification, sections "Releases" and "Window-start hold in earlier releases"). The integration notes list the new reason for `s_axis_tready` low. At one frame per 200 cycles with channels enabled it never occurs.
- The ECO (eco/eco1.tcl) finds the frame-take logic by query, places the new cells on fillers with no wire over them, and repairs the one hold path under 0.05 ns at the fast corner, which was release 1.1's +0.010 ns.
- Tests in the patch: bench cases `hold_stall` and `hold_fast`, which fail on release 1.1's RTL, and three RTL assertions (verification plan, section "Release 1.2"). The case `hold_reset`, a reset during the wait, joined the patch after the release commit.
- Sign-off configuration signoff/burdekin_eco1.toml, with release 1.1's final database as the frozen start and goals on the ECO's cells, nets and hold slack.

========================================  ====================================================================
Result                                    Release run, ECO's database
========================================  ====================================================================
Power at the sustained workload, typical  39.30 mW, as release 1.1
Setup slack, slow corner, functional      +0.413 ns
Setup slack, slow corner, scan shift      +24.508 ns
Hold slack, worst corner (fast)           +0.059 ns (release 1.1: +0.010 ns)
Port registers against the mean arrival   0.136 ns in func at slow (limit 0.5), 1.068 ns in shift (limit 1.2)
Clock-pin slew                            140 ps at slow, 104 ps at typical, 86 ps at fast
Cells                                     63,873 placed with fill excluded (release 1.1: 63,869), 0.976 mm2
IR drop, DRC, LVS                         0.066%, 0 markers, match
Equivalence, gate-level simulation        pass against the patched RTL, 24 of 24
ECO goals                                 3 cells added, 9 nets rerouted, none moved, resized or removed
Coverage, mutants                         99.5% and 99.0%, 27 of 30 and 20 of 20
LEF                                       equal to release 1.1's
========================================  ====================================================================

Open items
~~~~~~~~~~

- The Liberty models of release 1.2 match release 1.1's within 2 ps, except the clock-to-output of `scan_out[4]`, up to 0.128 ns shorter at slow. The models still carry no OCV derate.
- `hold_reset` is not part of the release run. It passed on RTL and at gate level on the ECO's netlists after it. No run reaches the state of design review row E2, and fault coverage is not measured.
- The open items of release 1.1 other than its hold margin still stand.

Known errors
~~~~~~~~~~~~

- The integration notes of this release give release 1.0's pin positions, from its die of 2722.08 x 1701.00 um: `clk` at x = 1358.40 um and the west pins from y = 764.82 um. The layout has `clk` at 1352.16 um and the west pins from 761.04 um, so every south pin lies 6.24 um further west and every west pin 3.78 um further south than the notes' pin table says. Their strap table also ends the straps at y = 1689.88 um (VDD) and 1690.29 um (VSS), where the layout ends them at 1682.32 and 1682.73 um. The integration notes now give the pins and straps of release 1.2's final database. Their outline section also gives release 1.0's die and core (2722.08 x 1701.00 um and 2685.60 x 1678.32 um), where release 1.2 has 2710.08 x 1693.44 um and 2673.60 x 1670.76 um.

Release 1.1
-----------

Release 1.1 is commit 0e2919d, where its sign-off ran. It adds clock gates to the register groups that load seldom, which brings the workload power from 61.74 mW to 39.30 mW against the new goal of at most 50.0 mW, and carries three corrections to the hand-off of release 1.0. The release run was made at commit 26e8e9c, from a clean checkout with an empty build folder. Its own clock check found one clock gate's clock pin at 177 ps at slow, so the ECO's clock-pin step was widened to the gates' clock pins at commit 0e2919d, and `make signoff` ran again in the same clone. The flow stages up to the routed layout were taken from the clean run by their content keys, and both ECO rounds, sign-off and the own checks ran again. The later commits change only documents and run records. The RTL is frozen at commit 16d4ab2.

An earlier cut of release 1.1, commit c386346, ended SIGNOFF OPEN with three port-skew items, which this release closes (run record "Release 1.1: clock gating", sections "First release run" and "Port skew").

Every figure below comes from the run at commit 0e2919d (run record "Release 1.1: clock gating", section "Release run"), unless a line names another run. The views were written from its final database by `make views` and `make compare-views` at the same commit.

Status
~~~~~~

The block is signed off. Sign-off ends "SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record", with the locked limits compared, and the project's own checks pass (four-state reset, floorplan and pins, scan shift through every chain of the final netlist, TopMetal2, and clock skew and slew at every corner and mode). The power goal is met.

What changed
~~~~~~~~~~~~

- Clock gating (specification, section "Clock gating"). 41 new gates, each a `clock_gate` with `scan_en` on its test enable, stop the clocks of about 2,500 flip-flops in the coefficient store, band accumulator, job scheduler, RMS engine, result output and the history banks' capture registers while they do not load. Groups with a reset value open their gate on reset, and flags, counters and pointers stay on the free clock. The lanes, the refill pipeline, the sample input and the sum banks' capture registers stay on the free clock. The last two were gated at first and went back once the layout showed their skew (design review, rows G4 and G5).
- The plan was reviewed before the RTL changed (design review, rows G1 to G3). The flow stops if a gate stands between `clk` and a bank's clock pin, and puts a delay cell beside the first flop of every scan chain.
- Clock tree (specification, section "Clock tree"). The gates are clustered like registers, every scan chain starts and ends on a flop of the free clock, and the port registers are brought near their mean clock arrival after the tree is built (design review, row G6). The ECO buffers every clock pin over 140 ps at slow, the clock gates' included.
- `scan_en` is timed in shift mode. The shift SDC no longer holds it, so its turns between shift and capture are checked at both corners (specification, section "Clocks and modes").
- The timing models still carry no OCV derate, because `write_timing_model` sets derates aside. The integration notes give, per corner, the margin that the top must add (section "Timing models against the block").
- runs/excerpts/release_1_1/ holds the worst setup and hold paths of each mode and corner of the release database (`make worst-paths`), and every excerpt names the run that made it. `make gate-enables` reports the enable slack of every gate.
- The views are written from a copy of the final database in which two names that carried their module's path twice keep it once (views/README.md).
- The testbench and its cases are locked at their release-1.0 content, and tb/pending is the one pending list.

========================================  ====================================================================
Result                                    Release run at commit 0e2919d
========================================  ====================================================================
Power at the sustained workload, typical  39.30 mW (clock tree 16.35, registers 11.88, logic 9.52, banks 1.54)
Setup slack, slow corner, functional      +0.413 ns
Setup slack, slow corner, scan shift      +24.508 ns, with `scan_en` timed
Hold slack, worst corner (fast)           +0.010 ns
Port registers against the mean arrival   0.136 ns in func at slow (limit 0.5), 1.068 ns in shift (limit 1.2)
Clock-pin slew                            140 ps at slow, 104 ps at typical, 86 ps at fast (limit 150 ps at every corner)
Clock-gate enable slack, slow corner      +1.571 ns, 105 gates
Pins over a Liberty limit                 0 (slew, capacitance and fanout, every corner and mode)
Static IR drop                            0.066% (0.79 mV) on VDD (limit 3% per rail)
DRC, the kit's main and extra decks       0 markers
LVS                                       match
Gate-level simulation                     24 of 24 items
Coverage                                  99.5% of lines, 99.0% of branches
Mutants                                   27 of 30 caught, control 20 of 20
Die                                       2710.08 x 1693.44 um, 4.589 mm2
Placed cells, fill excluded               63,869
========================================  ====================================================================

The views pass views/check_views.py (11 files checked, no failure), with the shift SDC leaving `scan_en` free.

Open items
~~~~~~~~~~

- Hold at the fast corner has +0.010 ns, on the scan path from u_coefficient_store/gen_pending[2].group_taps[4] into the scan input of gen_pending[0].group_taps[4].
- The sample input and the sum banks' capture registers are not gated (about 3.4 mW).
- The timing models are optimistic against the functional constraints, and the top adds the integration notes' margin.
- Mutant survivors 12, 13 and 29 need tests that the locked bench lacks (tb/pending), and no run crosses window 255 to window 0 (Verification plan, section "Gaps").
- A buffer that the flow inserts on a net inside a module carries the module's path twice in its name. The views work around it, and the flow's naming is unchanged in this release.
- Sign-off was run without its `--release` option.
- Not delivered or not checked: a scan DEF or test patterns, density in DRC, power at corners other than typical, dynamic IR drop.

Known errors
~~~~~~~~~~~~

- The integration notes of this release give release 1.0's pin positions: `clk` at x = 1358.40 um and the west pins from y = 764.82 um, where the layout has 1352.16 and 761.04 um. The straps are also given as ending at y = 1689.88 um (VDD) and 1690.29 um (VSS) instead of 1682.32 and 1682.73 um. The outline section gives release 1.0's die and core as well (2722.08 x 1701.00 um, where release 1.1 has 2710.08 x 1693.44 um). Release 1.1's outline, pins and straps equal release 1.2's, which the integration notes now give.

Release 1.0
-----------

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of the power-quality recorder, delivered as a hard macro in IHP SG13G2 that runs at 102.4 MHz on the acquisition hub's clock. Release 1.0 is the four-lane build (LANES = 4) with the RTL frozen at commit 8ce4cfd ("RTL: pair lanes' high flags as constants, scheduler issue level kept binary"). The release commit is 3eb7519. Its build and sign-off inputs are those of commit 7c8065b, where the release run was made, and the commits between change only documents and the views' scripts.

Every figure in these notes comes from the release run at commit 7c8065b (run record "Third pass and release run", section "Release run"), unless a line names another run. That run is `make signoff` from a clean checkout: the flow from the RTL through both ECO rounds to the final database, the whole sign-off and the project's own checks. The views were then written from its final database by `make views` and `make compare-views` at commit e2dc3be, which changes only the views' scripts.

Status
~~~~~~

The block is signed off. Sign-off's verdict is PASS, and the run ends with "SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record". The project's own checks that follow pass as well (four-state reset, floorplan and pins, scan shift through every chain of the final netlist, TopMetal2 and clock skew and slew), and the release log ends with "make signoff exit 0". Setup, hold, clock slew, load limits, IR drop, DRC, LVS, equivalence and gate-level simulation pass.

========================================  ====================================================================
Result                                    Release run at commit 7c8065b
========================================  ====================================================================
Setup slack, slow corner, functional      +0.101 ns
Setup slack, slow corner, scan shift      +26.528 ns
Hold slack, worst corner (fast)           +0.036 ns
Clock-pin slew, typical corner            105 ps (limit 150 ps)
Pins over a Liberty limit                 0 (slew, capacitance and fanout, every corner and mode)
Static IR drop                            0.098% on VDD, 0.074% on VSS (limit 3% per rail)
Power at the sustained workload, typical  61.74 mW
DRC, the kit's main and extra decks       0 markers
LVS                                       match (223,164 instances, 64,885 nets, 159 ports)
Equivalence with the RTL, `scan_en` at 0  5,674 of 5,680 registers proven, the rest by random runs
Gate-level simulation                     24 of 24 items (12 bench runs on the synthesized and final netlists)
Coverage                                  99.5% of lines, 99.0% of branches
Mutants                                   27 of 30 caught, control 20 of 20
Die                                       2722.08 x 1701.00 um, 4.630 mm2
Placed cells, fill excluded               64,839
========================================  ====================================================================

Delivered
~~~~~~~~~

- The hand-off views of the final database, written by `make views` (below).
- The RTL at commit 8ce4cfd and the flow that builds the layout from it. `make signoff` at the top of the repository runs the flow from a clean checkout through both ECO rounds, then the whole sign-off and the project's own checks. `make views` then writes and checks the views.
- The sign-off configuration, signoff/burdekin.toml, with its limits and the feed points of the IR check.
- The documents: Specification of burdekin, Interface of burdekin, Integration notes, Verification plan, Design review, Hand-off views, and the run records.

Views
~~~~~

`make views` writes the views into build/views and then checks them with views/check_views.py. `VIEW_DIR`, `VIEW_ODB` and `VIEW_GDS` on its command line point it at another folder or database. The views of the release database pass that check (11 files checked, no failure). In each of the three Liberty sessions every driver with a load has its parasitics, and the 396 drivers without parasitics drive nothing.

=================================  ==========================================================================
File in build/views                Content
=================================  ==========================================================================
burdekin.gds                       final layout, with the SRAMs merged in
burdekin.lef                       abstract: outline, pins, TopMetal1 supply straps, obstructions
burdekin.v                         final netlist without fill cells, with the scan chains
burdekin_slow.spef                 parasitics at the slow corner (max RC)
burdekin_typ.spef                  parasitics at the typical corner (nominal RC)
burdekin_fast.spef                 parasitics at the fast corner (min RC)
burdekin_slow_1p08V_125C.lib       timing model at 1.08 V and 125 C
burdekin_typ_1p20V_25C.lib         timing model at 1.20 V and 25 C
burdekin_fast_1p32V_m40C.lib       timing model at 1.32 V and -40 C
burdekin_func.sdc                  functional mode, 9.765625 ns, `scan_en` low, resolved port budgets
burdekin_shift.sdc                 scan shift, 40 ns, `scan_en` high, resolved port budgets
=================================  ==========================================================================

The OpenROAD logs of each view are in build/views/logs, and the comparison of each model with the block's own timing (`make compare-views`) is in build/views/compare. The integration notes give the corner and mode of each view, the pin table, the supplies, the clock insertion delay and the margin the top must add to the models' arcs.

Open items
~~~~~~~~~~

- Timing margin. The slow corner has +0.101 ns of setup slack, on the path from gen_lane[3].u_mac_lane/tap_high to gen_lane[3].u_mac_lane/tap[15]. The lanes stand east of the register file because the engine region is released before legalization, and the coefficient store's select trees spread over about 1,900 um of the engine band. Hold has +0.036 ns at the fast corner, from u_result_writeback/child_address[2] to the address pin A_ADDR[2] of history bank 3.
- Mutant survivors. Three survivors at four lanes are out of reach of any stimulus there (Verification plan, section "Surviving mutants"). A mutant check of the five-lane variant, run by hand, leaves two more, both open.
- Engine cluster. Layouts with the lanes on both sides of the register file shortened its read by 2.2 ns of slack at global route but lengthened the paths of the units that talk to every lane, and keeping the region through legalization stopped the clock tree's legalization (run record "Engine cluster"). None was adopted.
- Reset runs from a random start. The RTL assertions are guarded by the registered reset, which is still random at the first edge, and one of them (start_while_busy in rms_engine) fired there on the random state. The bench turns assertions off until the first edge has passed. The simulator's fill leaves 352 flip-flop bits at zero and gives each bank one random word at every address (Verification plan, section "Resets").

Not delivered or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off was run without its `--release` option, so its release bars (nothing may be open) were not applied. The run has no open item.
- No scan DEF or test-pattern model is delivered. The chain order is in the netlist.
- The abstract carries no antenna values, so the top must protect the nets that cross the block's edge.
- Sign-off's DRC did not check density, and DRC and LVS take the SRAM as a black box.
- Power was computed at the typical corner only, from zero-delay activity, so glitch power is left out. IR drop is static only.
- Neither mode times `scan_en` while it changes. The timing models carry its setup and hold arcs for the top.
- Equivalence with the RTL was proven with `scan_en` at 0 only, and 6 of 18,765 compare points rest on 20,000 random cycles instead of a proof. The scan outputs are covered by the scan shift check of the final netlist.
