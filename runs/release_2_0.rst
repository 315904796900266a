Release 2.0: respin with spare cells
====================================

Release 1.2 fixed the window-start deadlock as an ECO on release 1.1's layout, so a later fix to that layout would again take filler sites and change every mask. Release 2.0 is a new layout of the block from its RTL with two changes: the window-start hold of release 1.2 is part of the RTL, bench and cases, and a pool of spare cells is placed so that a later fix can be a metal-only ECO. Outline, pins, macro placement, power grid, clock structure, constraints and limits stay as released (specification, sections "Spare cells" and "Window-start hold in earlier releases"; design review, rows S1 to S5 of "Release 2.0 plan").

Fold-in
-------

Commit ede10f1 applied release 1.2's patch to rtl/, tb/, model/ and tests/cases/ and wrote the three cases hold_stall, hold_fast and hold_reset with model/make_cases.py, so that `signoff lock` passes again ("LOCK PASS", 63 locked files). The twelve runs of design.json now include hold_stall and hold_fast, and single_channel, fast_input and hold_reset run from designs/burdekin_more.json. In the working tree at that commit:

::

    make bench          PASS  bench        15 of 15 items passed, 17 s      (12 runs, 23.7 s of RTL simulation)
    make bench-more     PASS  bench        6 of 6 items passed, 12 s        (3 runs)
    make bench-lanes5   PASS  bench        13 of 13 items passed, 17 s      (10 runs)
    make mutants        all 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    make coverage       lines 99.544 % (874 of 878), branches 98.969 % (384 of 388)

These are release 1.2's bars. The survivors are 12, 13 and 29, as before (tb/pending). `.ci/run` with an empty HOME and THREADS=4 passed on a clean clone of ede10f1 in 1,096 s, and on a clean clone of 56464e8, with the spare-cell check and its tests added, in 1,042 s. After the release run it passed on ee2ec67 in 1,226 s, with the release clone's views and a clock-tree trial running beside it, and on bec2dce in 1,249 s with nothing else on the machine. The last two are above the aim of 20 minutes, and the cause was not found (the steps are not timed one by one).

Spare cells
-----------

flow/spares.tcl runs on the globally placed database, and the flow saves its result as 3_3_place_spares.odb. On release 2.0's netlist it printed:

::

    Spares: grid of 15 x 10 points, pitch 178.2 x 167.1 um, over 1805053 um2 of free rows
    Spares: 83 groups, 73 on the grid and 10 in the control units
    Spares: sdff 166, mux2 83, xor2 83, dly 83, buf 83, aoi21 83, oai21 83, nand2 166, nor2 166, inv 166, diode 166, tiehi 83, tielo 83
    Spares: 20932.7 um2 of spare cells (252.2 um2 a group), 22137.5 um2 with ties, 2.53% of 828341 um2 of standard cells
    Spares: job_scheduler 2, sample_input 2, result_output 2, rms_engine 2, coefficient_store 2

Of the 150 grid points, 73 took a group, 15 of them moved by more than a row (to at most 49.9 um), and 77 were dropped over the banks, their channels and the register-file region. The stage takes 5 s. The share is 2.5% rather than the plan's 2%, because the plan counted 0.98 mm2 of standard cells with the tree and repair buffers, and global placement has 0.83 mm2.

On the placed database of the same netlist, `make check-spares` counted every group with all 16 kinds, the spare flops on no chain and on the clock, and no spare in a keep-out ("PASS: 0 failures in 83 spare groups"). `make check-floorplan` gave "utilization at floorplan 52.8%, core 2673.6 x 1670.8 um, chains [704, 704, 704, 704, 703, 703, 703, 703]" and "spare flops: 166, on no chain, as planned". `signoff run --early` passed lock, exceptions, constrained and sdc, and a copy of the configuration that reads the placed database passed structure, equiv and crossings.

The spare-cell check was seen to fail on bad inputs in tests/test_check_spares.py, which edits a good cut of the placed layout. Two of its sixteen cases print:

::

    FAIL spare_g00_nor2_0/A is on u_job_scheduler/probe, not on a tie net of its group
    FAIL spare_g00_nand2_0 drives a load: Y on eco_net reaches u_register_file/_12427_ A

The drop-in check fails on a pin moved one track and on a core one row taller (tests/test_check_dropin.py):

::

    FAIL pin clk: reference input south Metal2 1352.010 0.000 1352.310 2.000, layout input south Metal2 1352.490 0.000 1352.790 2.000
    FAIL core: reference 18.240 11.340 2691.840 1682.100, layout 18.240 11.340 2691.840 1685.880

Hold step
---------

The last timing round now puts a sg13g2_dlygate4sd1_1 in front of each register data pin under 0.05 ns at the fast corner, on sign-off's extraction of its start. The round's own clock-pin buffers leave a hole in that view: a buffered clock net keeps its SPEF, which has no node at the new buffer's input, so the registers behind it read too much hold slack. On release 1.1's first-round database, release 1.1's +0.010 ns path read +0.087 ns in the round and the step placed nothing. The round therefore measures the shortfall of each buffered register (the fast corner's arrival at the old pin less that at the buffer's input, 0.033 to 0.065 ns there) and takes it off its slack. With that, the same database got one delay cell at `u_coefficient_store/gen_pending[0].group_taps[4]` (0.046 ns after the shortfall). That trial stopped before legalization and was not signed off.

Release run
-----------

`make signoff THREADS=8` ran in a clean clone of commit 56464e8 with an empty build folder, inside the project's parent folder so that sign-off compares the locked limits. It started at 13:23:53 UTC and reached the final database at 15:44 (2 h 21 min) and its GDS at 15:50. The whole target ended at 16:42:32 (3 h 19 min) with exit status 2, because sign-off failed. The clone was not touched while it ran.

Synthesis gave 50,679 cells, the same count as release 1.2's synthesis of the patched RTL, and the core came out at 5,570 sites by 442 rows, as the netlist alone would also have given. The placed database equals the one of the trial in the working tree byte for byte. The repair at the clock tree inserted 264 hold buffers (release 1.1: 429). After global route there was no overflow. The detailed route needed three rounds of antenna repair and left one antenna violation (`input_write_data[61]`), which the first ECO round's antenna repair removed. The first ECO round buffered 92 clock pins over 140 ps at slow (release 1.1: 36), added 375 cells and routed 798 nets. The second round buffered 5 clock pins, added 65 cells and routed 196 nets. Its hold step read these lines:

::

    Corners: eco_start fast setup WNS   3.277 TNS     0.000, hold WNS  -0.013 TNS    -0.013 ns
    Corners: eco_loads fast setup WNS   3.277 TNS     0.000, hold WNS   0.081 TNS     0.000 ns
    ECO: 0 delay cells for hold

The round's hold repair, with its margin of 0.08 ns, had already lifted every register above the target once the shortfalls of its five clock buffers (0.031 to 0.038 ns) were counted, so the step placed nothing. Sign-off then read +0.069 ns at fast.

Sign-off of the final database (`--record`):

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        15 of 15 items passed, 39 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  placement    3 of 3 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        30 of 30 items passed, 192 s
    FAIL  clocks       5 of 10 items passed, 307 s
            fail port_skew/func/slow_1p08V_125C/clk: 1.4635 ns (at most 0.5), u_sample_input/s_axis_tready$_SDFF_PP0_/CLK at 4.648, mean 3.184; 5 of 200 port registers over
            fail port_skew/func/typ_1p20V_25C/clk: 1.1462 ns (at most 0.5), u_sample_input/s_axis_tready$_SDFF_PP0_/CLK at 3.183, mean 2.037; 5 of 200 port registers over
            fail port_skew/func/fast_1p32V_m40C/clk: 0.91108 ns (at most 0.5), u_sample_input/s_axis_tready$_SDFF_PP0_/CLK at 2.318, mean 1.407; 5 of 200 port registers over
            fail port_skew/shift/slow_1p08V_125C/clk: 2.0695 ns (at most 1.2), u_job_scheduler/refill_newest_slot[0]$_DFF_P_/CLK at 5.254, mean 3.184; 75 of 5628 port registers over
            fail port_skew/shift/typ_1p20V_25C/clk: 1.5305 ns (at most 1.2), u_job_scheduler/refill_newest_slot[0]$_DFF_P_/CLK at 3.568, mean 2.037; 70 of 5628 port registers over
    PASS  power        3 of 3 items passed, 641 s
    PASS  routing      6 of 6 items passed, 688 s
    PASS  gatesim      24 of 24 items passed, 713 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  lvs          10 of 10 items passed, 885 s
    PASS  mutants      2 of 2 items passed, 930 s
    PASS  rtl          7 of 7 items passed, 957 s
    PASS  drc          3 of 3 items passed, 2736 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=43.497 period_ns=9.7656 setup_slack_ns=0.32799 hold_slack_ns=0.069208 ...
    SIGNOFF FAIL burdekin (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The design, grid, crossings, macros, parasitics, corners, exceptions, constrained and sdc checks passed as well (the make log has every line). The goals are met: 200 cycles per frame, no back-pressure, 2,049 sustained frames, die 4.589 mm2 (at most 4.631), 43.50 mW (at most 50.0) and hold +0.069 ns (at least 0.030). Sign-off's notes were those of release 1.2: DRC leaves the SRAMs as black boxes and density unchecked, equivalence compares with `scan_en` at 0, crossings take the scan inputs as 0, corners scale the nominal RC rules, routing holds non-default-rule nets to the LEF's spacing, and power comes from zero-delay activity.

The rest of make signoff:

::

    designs/burdekin_more.json:    PASS  bench  6 of 6 items passed, 14 s;  PASS  gatesim  6 of 6 items passed, 96 s
    designs/burdekin_lanes5.json:  PASS  bench  13 of 13 items passed, 16 s
    check-xprop:        XPROP 40000 cycles, 406 of 406 beats taken, 8 records taken, 0 cycles with an unknown control output
    check-floorplan:    utilization at floorplan 52.8%, core 2673.6 x 1670.8 um, chains [704, 704, 704, 704, 703, 703, 703, 703]; spare flops: 166, on no chain, as planned; PASS: 0 failures
    check-scan-shift-final:  traced chains: [704, 704, 704, 704, 703, 703, 703, 703] (5628 flops); spare flops: 166, on no chain, as planned; PASS: scan shift through 8 chains
    check-topmetal2:    0 shapes on TopMetal2 (layer 134) under burdekin; PASS
    check-clock-skew:   PASS: clock arrival and slew, per-pin figures in /work/r20/build/checks/clock_skew
    check-spares-final: PASS: 0 failures in 83 spare groups
    check-dropin:       PASS: drop-in, 393 facts compared, 0 differences

Spare cells in the final database (`make check-spares-final`):

==================  ======  =====  =============  ===========
Region              Groups  Cells  Spares (um2)   Ties (um2)
==================  ======  =====  =============  ===========
Grid                73      1,314  18,410.7       1,059.6
job_scheduler       2       36     504.4          29.0
sample_input        2       36     504.4          29.0
result_output       2       36     504.4          29.0
rms_engine          2       36     504.4          29.0
coefficient_store   2       36     504.4          29.0
Total               83      1,494  20,932.7       1,204.8
==================  ======  =====  =============  ===========

Each unit's two groups lie inside its bounding box. By kind there are 166 each of nand2, nor2, inv, diode and sdff and 83 each of buf, aoi21, oai21, mux2, xor2 and dly, with 83 tiehi and 83 tielo. The spares are 2.13% of the 0.983 mm2 of other standard cells in the final database.

Clock arrivals and pin slew at each corner (`make check-clock-skew`, a tree walk on sign-off's extraction without derates; release 1.2's from its release run):

=======  ====================  ====================  =====================  =====================
Corner   Registers, release    Registers, release    Clock-pin slew,        Clock-pin slew,
         1.2 (ns)              2.0 (ns)              release 1.2 (ps)       release 2.0 (ps)
=======  ====================  ====================  =====================  =====================
slow     2.961 to 4.477        2.754 to 5.254        140                    142
typical  1.905 to 2.924        1.762 to 3.568        104                    106
fast     1.315 to 2.050        1.208 to 2.574        86                     88
=======  ====================  ====================  =====================  =====================

Release bars
------------

`signoff run signoff/burdekin.toml --release --out build/signoff/release -j 6` ran once on the same build, from 16:25:22 to 16:45:21 UTC. It started while make signoff's DRC step was still running, on the same final database and GDS, and wrote nothing that make signoff read. It ends:

::

    FAIL  clocks       5 of 10 items passed, 1059 s
            (the five port_skew items of the run above, with the same figures)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL burdekin (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults

Every other check passed. Its notes name what it left out or estimated:

- drc: the SRAMs are black boxes, the kit's extra rules were not run (a release of over 10,000 cells), and density was not checked.
- lvs: the SRAMs are black boxes.
- rtl: not a full proof, 6 of 18,747 compare points rest on 20,000 random cycles (`partial_lower[28]` and `result_high` of lanes 0 and 2, and 3 more).
- equiv, rtl and crossings: compared or searched with `scan_en` and the scan inputs at 0, and `scan_out` not compared.
- structure: 7 constant outputs, all listed with their reason.
- corners: the RC rules are nominal only, scaled by 1.12 and 0.88 for maximum and minimum.
- routing: the router's checker skips some LEF58_ENCLOSURE rules, and non-default-rule nets are held to the LEF's spacing.
- electrical: antenna diodes count as capacitance, not as fanout.
- power: zero-delay activity, so glitch power is left out. ir: static, with ideal supplies at the 315 VSS and 360 VDD points of power.sources.
- coverage: 3 points in constant functions are not counted.
- mutants: survivors 12, 13 and 29.

Views
-----

`make views THREADS=4` in the release clone, after make signoff, wrote the views from the final database and checked them ("views: 11 files checked, no failure"). The LEF equals release 1.2's (build/views_eco1/burdekin.lef of its release run) byte for byte, as the drop-in check expects. `make compare-views` was not run.

Before and after
----------------

Release 1.2's figures are from the ECO's database of its release run, and release 2.0's from the run above. The table comes from runs/excerpts/release_2_0/compare.py on the two sign-off reports and final DEFs. Hold buffers are the cells that the flow's repairs name hold<N>, and delay cells those of the ECO 1 stage and of the new hold step.

================================  ===========  ===========
Figure                            Release 1.2  Release 2.0
================================  ===========  ===========
Synthesized cells                 50,679       50,679
Logic cells after synthesis       45,976       45,976
Placed cells, fill excluded       63,873       65,829
Cell area (um2)                   976,056      1,005,227
Utilization, placed (%)           57.3         58.0
Wire length (m)                   4.513        4.649
Power, workload (mW)              39.30        43.50
Clock tree power (mW)             16.35        19.29
Static IR drop (%)                0.066        0.081
DRC markers                       0            0
Router violations                 0            0
Setup slack, func, slow (ns)      +0.413       +0.328
Setup slack, func, typical (ns)   +2.719       +2.349
Setup slack, func, fast (ns)      +3.570       +3.271
Hold slack, func, slow (ns)       +0.241       +0.254
Hold slack, func, typical (ns)    +0.156       +0.146
Hold slack, func, fast (ns)       +0.059       +0.069
Setup slack, shift, slow (ns)     +24.508      +24.560
Setup slack, shift, typical (ns)  +26.454      +26.497
Setup slack, shift, fast (ns)     +27.562      +27.601
Hold slack, shift, slow (ns)      +0.241       +0.254
Hold slack, shift, typical (ns)   +0.156       +0.146
Hold slack, shift, fast (ns)      +0.059       +0.069
Hold buffers of the flow          2,395        2,423
Delay cells of the hold steps     1            0
================================  ===========  ===========

Not in the table: utilization at the floorplan is 52.9% in release 1.2 and 52.8% here. Chains are eight of 704 and 703 flops in both. Clock arrivals and slews are in the table above.

The clock failure
-----------------

The five port registers over the limit in func are those that flow/port_clocks.tcl moved at the clock tree: `s_axis_tready`, `beat_data[1]` and `beat_data[12]` of the sample input, `operand[5]` of lane 3 and `rf_write_data[32]` of the window refill. The step put them on `u_job_scheduler/delaynet_46_clk` and a buffer behind it, which read 0.003 to 0.154 ns early at the clock tree from placement estimates. Those nets belong to the chain of delay buffers that the tree builder put in front of the scheduler's clock gates to balance them against the register tree. Once routed, the five arrive at 4.60 to 4.65 ns at slow against a mean of 3.18 ns. The 70 other registers over 1.2 ns in shift are all job_scheduler's release and refill registers behind those gates, up to 5.254 ns. In release 1.1 the latest register arrived at 4.477 ns. The tree walk of `make check-clock-skew` gives the input slew of every tree buffer. Eight buffers of that chain see 0.22 to 0.34 ns at slow (for example `u_job_scheduler/delaynet_53_clk_across24805/A` at 0.342 ns), so they stand far apart on long wires. Over the whole tree, 56 buffer inputs see more than 0.2 ns, against 19 in release 1.2, most of them on the coefficient store's gated trees. The cell positions in the final database show why. From `max_length24802` at (935.5, 933.7) to the refill gate at (383.0, 585.9), the chain's 15 buffers alternate between y = 911 um, above history banks 2 and 3, and y = 540 um, below them: the tree builder's delay buffers stand at the top, and the buffers that flow/cts_repair.tcl adds beside far loads (`_near`, `_across`) at the bottom. Eight hops of 388 to 512 um cross the bank row, about 3.6 mm of wire on one path. The run does not show whether the spare flops, which add 166 sinks in every part of the core, moved the chain there. The next step is to look at the chain's wires in the routed database and judge a change to the gates' tree at global route before routing again.

After the run, flow/port_clocks.tcl was changed to take no net of the tree builder's delay chains as a target, nor a net more than 0.5 ns early. At the clock tree of the same placed database (`make -f flow/flow.mk cts` in the working tree), the eleven late port registers then moved onto leaf and branch nets of the register tree, at -0.079 to +0.026 ns from the mean ("11 moved, 21 buffers"), where the release run had put five of them on the delay chain. A first version without the bound on early nets moved two of them onto a net 2.1 ns early, and 6 buffers brought them back only to 1.3 ns early. The change was judged at the clock tree only, from placement estimates. It has not been routed or signed off, and it does not touch the 70 scheduler registers of the shift items.

Not run or not delivered
------------------------

- Sign-off is not passed: the five clocks items stand in tb/pending with their figures.
- Fault coverage is not measured. No scan DEF or test patterns are written.
- Power is computed at the typical corner only, IR drop is static, and DRC does not check density.
