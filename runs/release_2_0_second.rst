Release 2.0, second release run: input queue, RTL checks and delay buffers
==========================================================================

Release 2.0's first release run (run record "Release 2.0: respin with spare cells") failed the clocks check on five port-skew items. Before a second run, two faults of the RTL were found and mended, and the clock tree gained a step for the delay buffers that made the first run fail. This record covers the faults, their tests, the clock-tree step and the second release run.

Input queue
-----------

At one frame every 200 cycles with every channel on and `m_axis_tready` high, a five-beat configuration packet offered right after a frame's last beat was refused. Its fourth beat waited 3, 2, 1 and 0 to 1 cycles when the packet started 1, 2, 3 and 4 cycles after the frame, and behind a window-start frame the packet waited 16 to 20 cycles. No frame beat was refused. The sample input kept three beats and popped none while a frame waited for `frame_take` or for its bank writes. Since `s_axis_tready` is registered and counts the beat in the pin register, the queue was full three beats into the packet, and a window-start frame also waits for the engines to stop reading taps.

The queue now holds eight beats (commit 050e4bc): the count, the push index and the ready compare are wider, and nothing else changed. The specification derives the depth (section "Input queue"), and the interface note states the rate claim with at most one packet of at most five beats between two frames.

RTL checks in shift
-------------------

With `scan_en` high every clock gate is open and every gated register loads its functional input on each edge, so the state becomes arbitrary. The RTL checks read only the registered reset, and a shift of a few thousand cycles from a working state fired `slot_in_use` in burdekin.sv and the unnamed checks of history_port and window_refill. Every unit with an assertion now keeps `checks_on`, which is cleared while `scan_en` is high and set by the first registered reset after a shift or power-up, and every guard reads `checks_on && !scan_en && !reset`. The units without clock gates take `scan_en` for this alone. The bench no longer switches the assertions off over the first edge of a random start.

Tests
-----

Three new cases in designs/burdekin_more.json: config_after_frame (also in the five-lane bench), scan_shift and hold_reset_full (doc/verification.rst). With the RTL of c4b6039 and the new bench, in a scratch clone:

::

    fail run/test=config_after_frame: BENCH FAIL test=config_after_frame, after: BENCH ERROR cycle 213:
        s_axis_tready low at one frame every 200 cycles with m_axis_tready high
    fail run/test=scan_shift: %Error: window_refill.sv:195: Assertion failed in burdekin_tb.dut.u_window_refill: 'assert' failed.
    fail run/test=hold_reset_full: BENCH FAIL test=hold_reset_full, after: BENCH ERROR cycle 287819:
        s_axis_tready never low for the mode-3 reset of item 3094

The first shift started at cycle 26,988 and the assertion fired 5 cycles into it. hold_reset_full fails there because the three-beat queue takes its beats only after the hold ends. A copy of scan_shift whose reset after a shift had a gap of 5 failed the bench's own format check ("stimulus item 402 is a bad shift ..."). With the mended RTL all three pass, and so do reset_random and reset_beats with the assertions on from time 0.

The locked case hold_reset now fails: it offers three beats behind the held window-start frame, which no longer fill the queue, so `s_axis_tready` never falls for its mode-3 reset ("s_axis_tready never low for the mode-3 reset of item 3089"). It stays in designs/burdekin_more.json and in tb/pending, keyed `burdekin-more` so that the rows name only that configuration's runs (`-D suffix=-more`).

Delay buffers across a bank
---------------------------

On the first run's netlist (commit c4b6039), placed again in a scratch build, the tree builder's delay buffers in front of the scheduler's gates stood alternately at y = 913 um, above history banks 2 and 3, and at y = 542 um, below them, at x = 750 to 900 um, over bank 2. Their gates (the issue gate, release gate 6 and the refill gate) and one leaf all lie below or beside the bank. The clock tree's near-loads and across-bank steps then added buffers at the load centres, so one clock path crossed the bank row five times on the way down. Only Metal5 crosses a bank, and it runs horizontally, so each upright hop is routed round the bank. During global-route repair that build read -1.382 ns at slow on `u_job_scheduler/refill_newest_slot[3]` (scan data pin), from the late capture clock.

flow/cts_repair.tcl now finds each tree of delay buffers (`delaybuf_*`) with a hop that must go upright over a bank, moves every buffer of that tree to the centre of the gates and leaves below it, and adds buffers in front of those gates and leaves until they are clocked as late as before at slow (commit e326a40). A buffer in front of a lone clock buffer is no longer added by the near-loads step. flow/grt_report.tcl reports the spread of clock arrivals at global route. On the same placement:

::

    Clock: 8 delay buffers gathered at their loads, 1 buffers added
    Corners: grt slow setup WNS  -0.087 TNS    -0.258, hold WNS   0.078 TNS     0.000 ns
    Clock arrivals: port registers, 200 registers, mean 3.433 ns, earliest -0.105, latest +0.285, 0 beyond 0.5 ns
    Clock arrivals: all registers, 5794 registers, mean 3.407 ns, earliest -0.472, latest +0.735, 113 beyond 0.5 ns, 0 beyond 1.2 ns

The trial was judged at global route only. The release run below routed the step for the first time.

Release run
-----------

`make signoff THREADS=8` ran in a clean clone of e326a40 with an empty build folder, from 00:24:41 to 03:27 UTC (182 min). Synthesis gave 52,965 cells, 48,057 of them logic. Placement was done at 00:41, the clock tree at 00:45, global route at 00:52, detailed route at 01:34 and the second ECO round's final database at 02:25 (2 h 01 min). At the clock tree six delay buffers were gathered with none added, and at global route:

::

    Corners: grt slow setup WNS   0.101 TNS     0.000, hold WNS   0.227 TNS     0.000 ns
    Corners: grt fast setup WNS   3.268 TNS     0.000, hold WNS   0.043 TNS     0.000 ns
    Clock arrivals: port registers, 200 registers, mean 2.934 ns, earliest -0.161, latest +0.377, 0 beyond 0.5 ns
    Clock arrivals: all registers, 6133 registers, mean 2.985 ns, earliest -0.381, latest +0.886, 60 beyond 0.5 ns, 0 beyond 1.2 ns

The ECO rounds added 295 and 39 cells and resized 58 and 29. The hold step placed no delay cell ("ECO: 0 delay cells for hold"): the flow read +0.080 ns at fast after the round's own repair, and sign-off reads +0.034 ns on the final database.

Sign-off with `--record` ended:

::

    FAIL  clocks       10 of 15 items passed, 263 s
            fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row
                burdekin:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
            (and the same for the other four port-skew rows)
    PASS  drc          3 of 3 items passed, 2726 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL burdekin (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every port-skew item passed. The five rows of the first run were still in tb/pending, and sign-off fails a row under which nothing fails. Commit 9e568c0 removes them. Every other check passed with the locked limits compared, the hold goal among them.

The rest of make signoff:

- designs/burdekin_more.json: "SIGNOFF PARTIAL burdekin-more (not signed off): 1 passed; open: bench, gatesim". Bench 8 of 9 items and gatesim 10 of 12. The one failing run is hold_reset, on RTL and on both netlists from every start. scan_shift, config_after_frame and hold_reset_full pass at gate level.
- The five-lane bench passed (14 of 14 items, level-7 response 54 frames).
- Own checks: "XPROP PASS" (0 unknown cycles in 40,000), floorplan "utilization at floorplan 53.7%, core 2673.6 x 1670.8 um, chains [746, 746, 746, 746, 746, 745, 745, 745]", "PASS: scan shift through 8 chains", 0 shapes on TopMetal2, "PASS: clock arrival and slew", "PASS: 0 failures in 84 spare groups" and "PASS: drop-in, 393 facts compared, 0 differences".

make signoff exited 1, because the first sign-off failed.

Release sign-off
----------------

After make signoff, the clone was moved to 9e568c0, which changes only tb/pending, and `signoff run signoff/burdekin.toml --release --out build/signoff/release -j 6` ran once on the same build, from 03:14:53 to 03:49 UTC, with runs/signoff.csv as the run above recorded it. It ends:

::

    PASS  clocks       10 of 10 items passed, 468 s
    PASS  drc          3 of 3 items passed, 1243 s
    PASS  gatesim      24 of 24 items passed, 2001 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS burdekin: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes name what it left out or estimated:

- drc: the SRAMs are black boxes, the kit's extra rules were not run (a release of over 10,000 cells), and density was not checked. lvs: the SRAMs are black boxes.
- rtl: not a full proof, 5 of 19,758 compare points rest on 20,000 random cycles (`partial_lower[28]` of lane 3, `result_high` and `tap_high` of lane 0, and 2 more).
- equiv, rtl and crossings: compared or searched with `scan_en` and the scan inputs at 0, and `scan_out` not compared.
- structure: 7 constant outputs, all listed with their reason.
- corners: the RC rules are nominal only, scaled by 1.12 and 0.88 for maximum and minimum.
- routing: the router's checker skips some LEF58_ENCLOSURE rules, and non-default-rule nets are held to the LEF's spacing.
- electrical: antenna diodes count as capacitance, not as fanout.
- power: zero-delay activity, so glitch power is left out. ir: static, with ideal supplies at the 315 VSS and 360 VDD points of power.sources.
- bench: the twelve runs took 40 s in all, the budget above which gate-level simulation and mutants slow down.
- coverage: 3 points in constant functions are not counted.
- mutants: survivors 12, 13 and 29.

`make signoff THREADS=8` was then repeated in the same clone at commit 42c86b8, which differs from e326a40 in tb/pending, documents and records. Every flow stage was reused by content key, and its sign-off ran from 03:56 to 04:49 UTC and ended "SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record" (DRC 3,208 s). runs/signoff.csv came out unchanged. designs/burdekin_more.json was open on hold_reset alone (bench 8 of 9, gatesim 10 of 12), the five-lane bench passed, every own check passed again, and make signoff exited 0 after 64 min 36 s.

The narrowed gate-level row of hold_reset (commit after 9e568c0) was tried on the same build: "OPEN gatesim 10 of 12 items passed", the two open items being hold_reset on each netlist.

`make views THREADS=4` in the release clone wrote the views from the final database and checked them ("views: 11 files checked, no failure"). `make compare-views THREADS=4` then set the models against the block's timing. With the views constraints, setup and hold agree within 1 ps and the clock-to-output within 52 ps. The largest optimism against the ocv and func constraints is 0.229, 0.387, 0.422 and 0.246 ns at slow (setup, hold, latest and earliest clock-to-output), within the margins of the integration notes (0.30, 0.49, 0.46 and 0.26 ns).

Clock arrivals
--------------

`make check-clock-skew` on sign-off's extraction of the final database (registers exclude the 168 spare flops, which lie within the same spread):

=======  =========  ========  ========  =======  ==========  ================
Corner   Registers  Min (ns)  Max (ns)  Spread   Tree input  Clock-pin slew
=======  =========  ========  ========  =======  ==========  ================
slow     5,965      2.321     3.327     1.006    0.405       0.139
typical  5,965      1.496     2.179     0.683    0.356       0.110
fast     5,965      1.040     1.537     0.497    0.314       0.094
=======  =========  ========  ========  =======  ==========  ================

Sign-off reads the port registers at most 0.326 ns from their mean at slow in func (`m_axis_tlast`, limit 0.5 ns) and every register at most 0.664 ns from it in shift (a capture register of history bank 3, limit 1.2 ns). The first run had 1.464 ns and 2.070 ns.

Spare cells
-----------

84 groups: 74 on a grid of 17 x 10 points at a pitch of 157.3 x 167.1 um (9 moved by more than a row, to at most 50.2 um, and 96 dropped over the banks, their channels and the register-file region) and two in each control unit. That is 1,344 spares and 168 ties, 21,184.9 um2 of spares, 2.09% of the other standard cells of the final layout. The grid has one point more than the first run's because the netlist is larger.

Before and after
----------------

The first run's figures are from its record, the second run's from build/signoff/full/report.json and the final DEF (hold buffers counted by runs/excerpts/release_2_0/compare.py's rule).

================================  ===========  ===========
Figure                            First run    Second run
================================  ===========  ===========
Synthesized cells                 50,679       52,965
Logic cells after synthesis       45,976       48,057
Placed cells, fill excluded       65,829       67,454
Cell area (um2)                   1,005,227    1,035,454
Utilization at the floorplan (%)  52.8         53.7
Utilization, placed (%)           58.0         58.6
Wire length (m)                   4.649        4.935
Power, workload (mW)              43.50        48.62
Clock tree power (mW)             19.29        22.01
Static IR drop (%)                0.081        0.071
DRC markers                       0            0
Router violations                 0            0
Setup slack, func, slow (ns)      +0.328       +0.402
Setup slack, func, typical (ns)   +2.349       +3.165
Setup slack, func, fast (ns)      +3.271       +3.803
Hold slack, slow (ns)             +0.254       +0.246
Hold slack, typical (ns)          +0.146       +0.105
Hold slack, fast (ns)             +0.069       +0.034
Setup slack, shift, slow (ns)     +24.560      +24.457
Setup slack, shift, typical (ns)  +26.497      +26.511
Setup slack, shift, fast (ns)     +27.601      +27.603
Port skew, func, slow (ns)        1.464        0.326
Port skew, shift, slow (ns)       2.070        0.664
Hold buffers of the flow          2,423        1,116
Delay cells of the hold step      0            0
Chains                            704 and 703  746 and 745
================================  ===========  ===========

Hold slack is the same in func and shift. The power rose by 5.1 mW against a limit of 50.0 mW: the clock tree by 2.7 mW and the registers and logic by 2.4 mW. The queue adds five entries of 67 bits on the free clock (the specification, section "Clock gating", keeps the sample input ungated), and the run does not split out their share. The hold margin at fast fell from 0.069 to 0.034 ns against the goal of 0.030.

Not run or not delivered
------------------------

- Fault coverage is not measured. No scan DEF or test patterns are written.
- Power is computed at the typical corner only, IR drop is static, and DRC does not check density.

Bench case hold_reset
---------------------

After the release, the lock no longer held the case folder of hold_reset, and commit 1153c88 wrote the case again with model/make_cases.py. It keeps its seeds (15 and 16) and the reset 12,000 cycles after the last beat behind the held frame, but frames 1537 to 1540 now stand behind frame 1536, so their eight beats fill the queue and `s_axis_tready` is low when the mode-3 reset comes. hold_reset and hold_reset_full now come from one function of the generator and differ only in their seeds. hold_reset_full was written byte for byte as before. The two tb/pending rows of the case are gone.

`make bench-more THREADS=8` at 1153c88, on the RTL of e326a40, which has not changed since:

::

    PASS  bench        9 of 9 items passed, 13 s
    BENCH hold reset: reset edge at cycle 103976, 12021 cycles after the frame that starts window 3 transferred, with s_axis_tready low and 347 of 608 RMS records of window 0 outstanding
    BENCH summary test=hold_reset cycles=320836 resets=1 band0=96/96 rms=1477/1824 lost=0+347 blocked=251256 wake_worst=1

`signoff run signoff/burdekin.toml -D design=designs/burdekin_more.json -D suffix=-more --only design,bench,gatesim -j 8` in a clone of 1153c88 on this run's build, whose synthesized and final netlists are release 2.0's:

::

    PASS  bench        9 of 9 items passed, 13 s
    PASS  gatesim      12 of 12 items passed, 347 s

hold_reset passed at gate level from every start (seed1, seed2, seed3 and ones) on both netlists, with the same reset edge and record counts as on RTL. On a scratch copy with release 1.1's RTL (commit 0e2919d) and the present bench, hold_reset and hold_reset_full failed on `readout_overrun` ("job_scheduler.sv:809: Assertion failed"), and with that assertion deleted, on "s_axis_tready never low for the mode-3 reset of item 3094", because release 1.1 takes the window-start frame at once.
