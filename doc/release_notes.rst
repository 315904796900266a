Release notes of burdekin 1.0
=============================

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of the power-quality recorder, delivered as a hard macro in IHP SG13G2 that runs at 102.4 MHz on the acquisition hub's clock. Release 1.0 is the four-lane build (LANES = 4) with the RTL frozen at commit 8ce4cfd ("RTL: pair lanes' high flags as constants, scheduler issue level kept binary"). The release commit is 3eb7519. Its build and sign-off inputs are those of commit 7c8065b, where the release run was made, and the commits between change only documents and the views' scripts.

Every figure in these notes comes from the release run at commit 7c8065b (run record "Third pass and release run", section "Release run"), unless a line names another run. That run is `make signoff` from a clean checkout: the flow from the RTL through both ECO rounds to the final database, the whole sign-off and the project's own checks. The views were then written from its final database by `make views` and `make compare-views` at commit e2dc3be, which changes only the views' scripts.

Status
------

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
---------

- The hand-off views of the final database, written by `make views` (below).
- The RTL at commit 8ce4cfd and the flow that builds the layout from it. `make signoff` at the top of the repository runs the flow from a clean checkout through both ECO rounds, then the whole sign-off and the project's own checks. `make views` then writes and checks the views.
- The sign-off configuration, signoff/burdekin.toml, with its limits and the feed points of the IR check.
- The documents: Specification of burdekin, Interface of burdekin, Integration notes, Verification plan, Design review, Hand-off views, and the run records.

Views
-----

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
----------

- Timing margin. The slow corner has +0.101 ns of setup slack, on the path from gen_lane[3].u_mac_lane/tap_high to gen_lane[3].u_mac_lane/tap[15]. The lanes stand east of the register file because the engine region is released before legalization, and the coefficient store's select trees spread over about 1,900 um of the engine band. Hold has +0.036 ns at the fast corner, from u_result_writeback/child_address[2] to the address pin A_ADDR[2] of history bank 3.
- Mutant survivors. Three survivors at four lanes are out of reach of any stimulus there (Verification plan, section "Surviving mutants"). A mutant check of the five-lane variant, run by hand, leaves two more, both open.
- Engine cluster. Layouts with the lanes on both sides of the register file shortened its read by 2.2 ns of slack at global route but lengthened the paths of the units that talk to every lane, and keeping the region through legalization stopped the clock tree's legalization (run record "Engine cluster"). None was adopted.
- Reset runs from a random start. The RTL assertions are guarded by the registered reset, which is still random at the first edge, and one of them (start_while_busy in rms_engine) fired there on the random state. The bench turns assertions off until the first edge has passed. The simulator's fill leaves 352 flip-flop bits at zero and gives each bank one random word at every address (Verification plan, section "Resets").

Not delivered or not checked
----------------------------

- Sign-off was run without its `--release` option, so its release bars (nothing may be open) were not applied. The run has no open item.
- No scan DEF or test-pattern model is delivered. The chain order is in the netlist.
- The abstract carries no antenna values, so the top must protect the nets that cross the block's edge.
- Sign-off's DRC did not check density, and DRC and LVS take the SRAM as a black box.
- Power was computed at the typical corner only, from zero-delay activity, so glitch power is left out. IR drop is static only.
- Neither mode times `scan_en` while it changes. The timing models carry its setup and hold arcs for the top.
- Equivalence with the RTL was proven with `scan_en` at 0 only, and 6 of 18,765 compare points rest on 20,000 random cycles instead of a proof. The scan outputs are covered by the scan shift check of the final netlist.
