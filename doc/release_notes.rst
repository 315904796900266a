Release notes of burdekin 1.0
=============================

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of the power-quality recorder, delivered as a hard macro in IHP SG13G2 that runs at 102.4 MHz on the acquisition hub's clock. Release 1.0 is the four-lane build (LANES = 4) with the RTL frozen at commit 8ce4cfd ("RTL: pair lanes' high flags as constants, scheduler issue level kept binary").

This is a draft. Every figure in it comes from the whole sign-off run of the final database at commit 51e0aa5 (run record "Second pass: wire RC, register-file read, ECO", section "Final database"), unless a line names another run. The release run will replace them.

Status
------

The block is not signed off. The run at commit 51e0aa5 ends with "SIGNOFF OPEN burdekin (not signed off): 28 passed; open: electrical". The one miss is a hold delay cell over its load limit at the slow corner (see "Open items"). Setup, hold, clock slew, IR drop, DRC, LVS, equivalence and gate-level simulation pass.

===========================================  ============================================================
Result                                       Run at commit 51e0aa5
===========================================  ============================================================
Setup slack, slow corner, functional         +0.031 ns
Setup slack, slow corner, scan shift         +26.797 ns
Hold slack, worst corner (fast)              +0.079 ns
Clock-pin slew, typical corner               101 ps (limit 150 ps)
Pins over a Liberty limit                    1 (hold27002/X, 302.2 fF against 300 fF)
Static IR drop                               0.095% on VDD, 0.073% on VSS (limit 3% per rail)
Power at the sustained workload, typical     61.69 mW
DRC, the kit's main and extra decks          0 markers
LVS                                          match (223,206 instances, 64,859 nets, 159 ports)
Equivalence with the RTL, `scan_en` at 0     5,675 of 5,680 registers proven, the rest by random runs
Gate-level simulation                        20 of 20 items (synthesized and final netlists)
Coverage                                     99.5% of lines, 99.0% of branches
Mutants                                      27 of 30 caught, control 20 of 20
Die                                          2722.08 x 1701.00 um, 4.630 mm2
Placed cells, fill excluded                  64,854
===========================================  ============================================================

Delivered
---------

- The hand-off views of the final database, written by `make views` (below).
- The RTL at commit 8ce4cfd and the flow that builds the layout from it (`make -f flow/flow.mk signoff`).
- The sign-off configuration, signoff/burdekin.toml, with its limits and the feed points of the IR check.
- The documents: Specification of burdekin, Interface of burdekin, Integration notes, Verification plan, Design review, Hand-off views, and the run records.

Views
-----

`make views` writes the views into build/views and then checks them with views/check_views.py. `VIEW_DIR`, `VIEW_ODB` and `VIEW_GDS` on its command line point it at another folder or database. The views of the final database passed that check again when this draft was written (11 files checked, no failure), and their GDS is the one of the sign-off run.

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

The OpenROAD logs of each view are in build/views/logs. The integration notes give the corner and mode of each view, the pin table, the supplies and the clock insertion delay.

Open items
----------

- Load limit. One pin is over its capacitance limit at the slow corner in both modes: hold27002/X, a sg13g2_dlygate4sd3_1 with no larger size, drives 302.2 fF against 300 fF. The ECO's sizing round resized one of its loads and routed its net again, and the net came out over the limit. The item is listed in signoff/pending. A fix would buffer or swap such a cell before the reroute, or keep the sizing round off the loads of a net near its limit.
- Setup margin. The slow corner has +0.031 ns of setup slack after two ECO rounds, on the path from gen_lane[3].u_mac_lane/tap_high to gen_lane[3].u_mac_lane/tap[15]. The lanes stand east of the register file because the engine region is released before legalization, and the coefficient store's select trees spread over about 1,900 um of the engine band.
- Timing models. The ECO takes sign-off's net and instance names (plain slashes) into the database, and the views' own SPEF then misses those nets. The Liberty runs of `make views` report 1,002 unannotated drivers (396 of them unconnected clock-load outputs, most others register-file row clocks) and 64 partly annotated ones. As a result the clock-tree paths of the models read low: 2.262 to 2.886 ns (rise) at slow, against 2.514 to 3.144 ns on sign-off's extraction. views/check_views.py does not catch this.
- Flow from a clean checkout. The two ECO rounds of the final database were run stage by stage while the script changed. `make -f flow/flow.mk signoff` has not been run end to end from a clean checkout with the final scripts.
- Mutant survivors. Three survivors at four lanes are out of reach of any stimulus there (Verification plan, section "Surviving mutants"). A mutant check of the five-lane variant, run by hand, leaves two more, both open.

Not delivered or not checked
----------------------------

- No scan DEF or test-pattern model is delivered. The chain order is in the netlist.
- The abstract carries no antenna values, so the top must protect the nets that cross the block's edge.
- Sign-off's DRC did not check density, and DRC and LVS take the SRAM as a black box.
- Power was computed at the typical corner only, from zero-delay activity, so glitch power is left out. IR drop is static only.
- Neither mode times `scan_en` while it changes. The timing models carry its setup and hold arcs for the top.
- Equivalence with the RTL was proven with `scan_en` at 0 only, and 5 of 18,765 compare points rest on 20,000 random cycles instead of a proof. The scan outputs are covered by the scan shift check of the final netlist.
