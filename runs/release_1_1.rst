Release 1.1: clock gating
=========================

Release 1.0 drew 61.74 mW at the sustained workload, and the locked limits now ask for at most 50.0 mW. The run record "Workload power by register group" split that power by register group and showed that most of the 4,355 free-running flip-flops load in a few percent of the cycles. The specification's section "Clock gating" gives the plan that followed, and the design review's rows G1 to G3 its review. This record covers the layouts that were built from it and the release run.

Clock tree through the gates
----------------------------

The first layout with the plan's 49 new gates was taken to global routing in a scratch build at commit 6ef9439 (the RTL before the Icarus fix, which changed no function). The tree builder puts every clock gate on one tree of its own and the free registers on another, and balances the two by delay buffers at the root of the register tree. Each gate's registers came out close together, but the gates' clock pins arrived anywhere between 1.67 and 3.27 ns at slow (nominal, placement parasitics), so the gated registers spread from 2.59 to 3.91 ns against 2.88 to 3.99 ns for the free ones. A few gates of that tree, measured on its database:

::

    GATE gen_bank\[2\].u_history_port.u_capture_gate.u_cell        60 clk 1.667 regs 2.585 2.604 2.661
    GATE u_band_accumulator/gen_capture\[0\].u_clock_gate.u_cell   64 clk 1.940 regs 2.849 2.869 2.894
    GATE u_coefficient_store/u_current_gate.u_cell                264 clk 1.904 regs 3.233 3.484 3.910
    GATE u_job_scheduler/gen_job\[5\].u_clock_gate.u_cell          26 clk 3.274 regs 3.885 3.890 3.893

The sum banks' gated capture registers were clocked about 0.8 ns before their bank, whose clock joins the free tree, and the repair at the clock tree ended with the sum bank 0 read short:

::

    Corners: cts slow setup WNS  -0.170 TNS    -1.062, hold WNS   0.164 TNS     0.000 ns
    final |      15 |      25 |        0 |      0 |     0 |    -0.0% |   -0.122 |        0.0 |       -0.6 |      7 | u_band_accumulator/gen_capture\[0\].bank_capture\[5\]$_DFF_P_/D

Two settings of the tree builder were tried on the same placement and judged at the clock tree. With `-balance_levels` every figure of the clock-tree stage came out the same to the last digit. With a cluster diameter of 100 um the gated clock pins over 150 ps (placement parasitics, slow) rose from 153 to 197. Neither was kept. The sum banks' capture registers went back to the free clock (design review, row G4), and the banks then joined the free tree 56 to 97 um from their leaves.

First clean run
---------------

`make signoff THREADS=8` from a clean clone of commit 5c04eef took the layout to sign-off. The clone stood outside the project's parent folder, so sign-off found no locked limits to compare ("N/A lock"), and the run was stopped during DRC to free the cores for the next one, so it has no verdict line. Synthesis gave 49,666 cells and 111 clock gates. The repair at the clock tree inserted 1,019 hold buffers, against 194 in release 1.0, because of the spread of the gated branches. The ECO's first round buffered 147 clock pins at 151 to 330 ps at slow, most of them under the sample input's gates and the coefficient store's pending gates.

::

    Corners: cts slow setup WNS   0.016 TNS     0.000, hold WNS   0.096 TNS     0.000 ns
    Corners: grt slow setup WNS   0.003 TNS     0.000, hold WNS   0.241 TNS     0.000 ns
    Corners: grt fast setup WNS   3.259 TNS     0.000, hold WNS   0.080 TNS     0.000 ns
    FAIL  slack        28 of 30 items passed, 126 s
            fail hold/func/fast_1p32V_m40C: -0.025925 ns (at least 0), scan_in[1] to u_band_accumulator/capture[0][48]$_DFF_P_/SCD; 1 of 12053 endpoints miss, by 0.02593 ns in all
    FAIL  clocks       7 of 10 items passed, 225 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.58665 ns (at most 0.5), u_sample_input/beat_data[32]$_DFF_P_/CLK at 3.472, mean 2.886; 5 of 200 port registers over
            fail slew/func/typ_1p20V_25C: 169.18 ps (at most 150), u_sample_input/gen_queue[2].entry_data[33]$_DFF_P_/CLK; 2 of 5628 pins over
    PASS  power        3 of 3 items passed, 457 s

Every other check that ended passed (design, size, bench, structure, antenna, placement, equiv, crossings, grid, parasitics, electrical, coverage, corners, macros, exceptions, constrained, sdc, power, routing, gatesim 24 of 24, ir, mutants, rtl and lvs). The power check's instance table adds up to 37.46 mW at the workload, against 61.74 mW in release 1.0.

The misses have two causes.

- The sample input's pin registers are port registers, and their gate put them 0.587 ns after the mean clock arrival, where sign-off allows 0.5 ns. Its queue and frame registers stand next to their loads across the core (a leaf net of the beat register's gate spanned 1,668 to 2,346 um in x), so their clock pins were the slowest, and two stayed at 169 ps at typical after the ECO's last reroute. The sample input went back to the free clock (design review, row G5), which gives up about 2.7 mW of the saving.
- The first flop of chain 1 stands 660 um from its scan input and is clocked 0.195 ns after the reference register of the port budgets at fast. The second ECO round found the path at -0.026 ns and reported its hold repair done, yet the final database has no delay cell on it, which was not explained. The flow now puts a delay cell beside the first flop of every chain once the tree is built (flow/cts_repair.tcl), so these paths no longer rest on the ECO.

The bank clock check (flow/check_bank_clocks.tcl) passed in both layouts. Before it was used, it was run on the release 1.0 database and on a copy of it in which history bank 0's clock pin was moved onto a register-file row's gated clock:

::

    GOOD DATABASE
    Check: 6 bank clocks reach clk through buffers and inverters only
    BAD DATABASE: history bank 0 moved below a register-file row gate
    Check: gen_bank\[0\].u_history_port.u_sram/u_macro: sg13g2_slgcp_1 u_register_file/gen_row\[0\].u_clock_gate.u_cell on its clock path
    FAILED AS EXPECTED: Check: 1 bank clock failures

First release run
-----------------

`make signoff THREADS=8` from a clean clone of commit aec2dd8 with an empty build folder, inside the project's parent folder so that sign-off compares the locked limits, built the final database in 105 minutes. Synthesis gave 50,723 cells (50,717 by sign-off's count), 5,629 flip-flops and 105 clock gates (64 on the register-file rows, 41 new). The delay cells went in beside the eight chain heads, the repair at the clock tree inserted 357 hold buffers, and the ECO's first round buffered 81 clock pins (up to 366 ps at slow), its second six.

::

    Check: 6 bank clocks reach clk through buffers and inverters only
    Scan: 8 chain heads behind a delay cell
    Corners: cts slow setup WNS  -0.005 TNS    -0.005, hold WNS   0.162 TNS     0.000 ns
    Corners: grt slow setup WNS  -0.003 TNS    -0.003, hold WNS   0.194 TNS     0.000 ns
    Corners: grt fast setup WNS   3.268 TNS     0.000, hold WNS   0.073 TNS     0.000 ns
    Corners: eco_start slow setup WNS  -0.073 TNS    -0.385, hold WNS   0.083 TNS     0.000 ns
    ECO: 278 cells added, 65 resized, 0 removed
    ECO: 73 cells added, 27 resized, 0 removed

Sign-off passed every check but clocks, whose three port-skew items failed:

::

    PASS  slack        30 of 30 items passed, 138 s
    FAIL  clocks       7 of 10 items passed, 265 s
            fail port_skew/func/slow_1p08V_125C/clk: 1.0314 ns (at most 0.5), u_job_scheduler/gen_job[6].child_slot[4]$_DFF_P_/CLK at 4.392, mean 3.361; 1 of 200 port registers over
            fail port_skew/func/typ_1p20V_25C/clk: 0.6946 ns (at most 0.5), u_job_scheduler/gen_job[6].child_slot[4]$_DFF_P_/CLK at 2.842, mean 2.147; 1 of 200 port registers over
            fail port_skew/shift/slow_1p08V_125C/clk: 1.4016 ns (at most 1.2), u_register_file/gen_row[52].value[9]$_DFF_P_/CLK at 4.762, mean 3.361; 80 of 5628 port registers over

The flop at 4.392 ns is the first of scan chain 2, which samples `scan_in[2]` and sits behind the gate of job-table entry 6. In shift mode `scan_en` is now timed, so every register is a port register there, and 80 of them lie more than 1.2 ns from the mean. Both come from the same cause: the tree builder balances the gates' own tree coarsely. At the clock tree the gates' clock pins spread from 1.54 to 3.76 ns (nominal, slow, placement parasitics), and on the final layout the registers spread from 2.867 to 4.762 ns at slow, against 2.488 to 3.149 ns in release 1.0. No further layout could be made in the time left, so the three items were put in tb/pending with these figures, and `make signoff THREADS=8` was run again at commit 3691d50 in the same clone. Every flow and ECO stage was taken from the clean run by its content key, and sign-off and the project's own checks ran again:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        30 of 30 items passed, 140 s
    OPEN  clocks       7 of 10 items passed, 288 s
    PASS  power        3 of 3 items passed, 516 s
    PASS  gatesim      24 of 24 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  lvs          10 of 10 items passed, 857 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=50717 die_area_um2=4.5894e+06 core_area_um2=4.4669e+06 cell_area_um2=9.7758e+05 wire_length_um=4.763e+06 power_mw=40.561 period_ns=9.7656 setup_slack_ns=0.3026 hold_slack_ns=0.046678 timed_endpoints=29967 exceptions=1 ...
    SIGNOFF OPEN burdekin (not signed off): 28 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults, record

That run took 42 minutes and ended with `make signoff` exit 0, since an open verdict exits 0 and the own checks passed. The power check reads 40.56 mW at the workload. The project's own checks: four-state reset 0 unknown cycles in 40,000, floorplan and chains pass (8 chains of 703 and 704 flops, 5,628 in all, each shifted in order), TopMetal2 carries 0 shapes, and the clock check passes at typical (worst clock pin 119 ps). At slow the worst clock pin is at 154 ps (u_coefficient_store/gen_pending[0].group_taps[58], below a gate), 4 ps over the 150 ps that the plan sets for the slow corner, and the worst pin of the tree at 382 ps is the input of a clock buffer that the ECO placed beside a slow clock pin.

`make gate-enables` on the final database: 105 gates over 3,768 registers, the worst enable slack 0.912 ns at slow (gen_release[3], from `issue_valid`) and 6.347 ns at fast, and one gate under 1 ns.

This cut was named release 1.1 at commit c386346, not signed off. The run below replaced it.

Port skew
---------

Sign-off takes the 200 port registers of functional mode (the stream registers, the output buffer, the reset register and the first and last flop of every scan chain), and holds each within 0.5 ns of their mean clock arrival. In shift mode `scan_en` reaches every register, so all 5,628 must lie within 1.2 ns of the same mean. We timed the first cut's final database with its own extraction at slow, one corner loaded. The late registers sat behind gates whose clock pins arrived at up to 4.18 ns, and the register-file row gate of the worst one was reached through ten delay buffers of the gates' tree and five buffers of our own:

::

    clknet_2_0_1_clk_near24694/X (sg13g2_buf_16)       11.241
    delaybuf_64_clk/X ... delaybuf_67_clk/X             12.009
    delaynet_67_clk_across24684/X (sg13g2_buf_16)      12.202
    delaybuf_61_clk/X ... delaybuf_63_clk/X             12.500
    delaynet_63_clk_near24701/X (sg13g2_buf_16)        12.644
    ...
    u_register_file/gen_row[52].u_clock_gate.u_cell/GCLK   13.751
    u_register_file/gen_row[52].value[9]$_DFF_P_/CLK       14.290

The tree builder gives the 105 gates a tree of their own and clusters them four at a time over up to 1,569 um (CTS-0029, "Macro sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um"). Its branches are long, so our steps that buffer a branch near its loads or beyond a bank (flow/cts_repair.tcl) found many of them, and each buffer added about 0.1 to 0.2 ns that the tree builder had not balanced. Release 1.0 had only the 64 register-file gates, all in one place, so its gates' tree was short.

We rebuilt the clock tree of the first cut's placement in a scratch session and measured the arrivals at slow with placement parasitics. The clock must be propagated before the parasitics are estimated, or the clock nets get no wire load and every arrival reads about 0.8 ns early. The flow does it in that order. Spread is the worst distance from the port registers' mean.

=====================================================  ==================  ==================
Clock tree (first cut's placement)                     Port registers      All registers
=====================================================  ==================  ==================
Tree builder alone, gates clustered as before           0.389 ns            0.469 ns
With our branch buffers (the first cut)                 0.921 ns            1.143 ns
Gates clustered 8 at a time within 100 um, buffers      0.635 ns            0.722 ns
=====================================================  ==================  ==================

The remaining port skew came from free registers on late or early leaves, and from chain ends behind gates. Three changes followed.

- The gates are clustered like registers, eight at a time within 100 um (`CTS_ARGS` in flow/config.mk).
- Every scan chain starts and ends on a flop of the free clock (flow/scan_stitch.tcl).
- After the tree and its buffers, flow/port_clocks.tcl moves each free port register more than 0.15 ns late to the latest nearby tree net that is not late, and puts sg13g2_buf_4 cells in front of the clock pin of each port register more than 0.15 ns early.

The first layout with these changes (commit 640498c, scratch build) stopped at the clock tree, because insert_buffer raised EST-0104 on nets that the port step had reconnected after an estimate. The port step now runs after the last insert_buffer of the stage. Its first version only moved registers, and left 12 early ones 0.26 to 0.31 ns before the mean, which gave the buffers. At the clock tree of that layout the port registers then lay within 0.157 ns of their mean and every register within 0.677 ns (placement parasitics, slow).

The project's clock check (scripts/clock_skew.py) held clock-pin slew to 150 ps at typical only, where sign-off holds it. It now holds every corner, since the plan builds the tree to 150 ps at slow. On the first cut's final database it fails as it should:

::

    FAIL slow func: clock pin slew 154 ps at u_coefficient_store/gen_pending[0].group_taps[58]$_SDFF_PP1_/CLK exceeds 150 ps
    FAIL slow shift: clock pin slew 154 ps at u_coefficient_store/gen_pending[0].group_taps[58]$_SDFF_PP1_/CLK exceeds 150 ps
    FAIL: clock arrival and slew, per-pin figures in /var/cache/burdekin/s5/clockcheck

The ECO buffers each clock pin over 140 ps at slow, not 150, because its reroute moved one pin from 149 to 154 ps in the first cut.

Release run
-----------

`make signoff THREADS=8` from a clean clone of commit 26e8e9c with an empty build folder, inside the project's parent folder so that sign-off compares the locked limits, built the final database in 110 minutes. Synthesis gave 50,717 cells and 105 gates as before. The chains start and end on free flops, and the port step moved 4 registers and put 23 buffers in front of 12:

::

    Scan: chain 2, 704 flops, starts on u_coefficient_store/mask_pending\[5\]$_SDFFE_PP1P_, ends on u_sample_input/frame_sample\[39\]$_DFFE_PP_
    Clock: port register u_window_refill/rf_write_data\[58\]$_SDFF_PN0_ from clknet_leaf_69_clk_regs (+0.396 ns) to clknet_leaf_23_clk_regs (-0.008 ns)
    Clock: port register gen_lane\[0\].u_mac_lane/accumulator\[14\]$_DFF_P_ (-0.308 ns) behind 2 buffers (-0.051 ns)
    Clock: 200 port registers, mean arrival 3.805 ns at the slow corner, 4 moved, 23 buffers
    Corners: cts slow setup WNS  -0.124 TNS    -0.206, hold WNS   0.138 TNS     0.000 ns
    Corners: grt slow setup WNS  -0.042 TNS    -0.042, hold WNS   0.234 TNS     0.000 ns
    Corners: eco_start slow setup WNS  -0.183 TNS    -0.183, hold WNS   0.058 TNS     0.000 ns
    Corners: eco_start fast setup WNS   3.441 TNS     0.000, hold WNS  -0.062 TNS    -0.073 ns
    ECO: 148 cells added, 60 resized, 0 removed
    ECO: 22 cells added, 16 resized, 0 removed

The repair at the clock tree inserted 430 hold buffers (357 in the first cut). Its worst setup path at the clock tree was the enable of a pending tap gate in the coefficient store, which the tree builder had moved 1.4 mm to the middle of its registers (the first cut's gates moved the same way), and the ECO closed it. The routed layout had no overflow and no router violation. Sign-off passed every check:

::

    PASS  slack        30 of 30 items passed, 153 s
    PASS  clocks       10 of 10 items passed, 218 s
    PASS  power        3 of 3 items passed, 553 s
    PASS  drc          3 of 3 items passed, 2319 s
    SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The port registers lay within 0.143 ns of their mean at slow (limit 0.5), and in shift every register within 1.086 ns (limit 1.2). The project's own clock check then failed at slow on one clock gate's clock pin, which the ECO's clock-pin step had not looked at, since it took only the registers' clock pins:

::

    FAIL slow func: clock pin slew 177 ps at gen_bank[1].u_history_port.u_capture_gate.u_cell/CLK exceeds 150 ps

The pin read 126 ps at typical, within sign-off's limit there. The step now takes the 105 gates' clock pins too (commit 0e2919d). `make signoff THREADS=8` at 0e2919d in the same clone took the stages up to the routed layout from the clean run by their content keys, and ran both ECO rounds, sign-off and the own checks again:

::

    ECO: gen_bank[1].u_history_port.u_capture_gate.u_cell/CLK at 179 ps, buffered off delaynet_12_clk
    ECO: 149 cells added, 60 resized, 0 removed
    Corners: eco_start slow setup WNS   0.354 TNS     0.000, hold WNS   0.203 TNS     0.000 ns
    Corners: eco_start fast setup WNS   3.420 TNS     0.000, hold WNS   0.024 TNS     0.000 ns
    ECO: 26 cells added, 16 resized, 0 removed
    PASS  slack        30 of 30 items passed, 131 s
    PASS  clocks       10 of 10 items passed, 237 s
    PASS  power        3 of 3 items passed, 427 s
    PASS  drc          3 of 3 items passed, 2036 s
    figures: ... cell_area_um2=9.7602e+05 wire_length_um=4.5121e+06 power_mw=39.3 period_ns=9.7656 setup_slack_ns=0.41265 hold_slack_ns=0.010414 ...
    SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    XPROP PASS
    PASS: scan shift through 8 chains
    PASS: clock arrival and slew, per-pin figures in /work/r14/build/checks/clock_skew

`make signoff` ended with exit 0 after 88 minutes: both ECO rounds, sign-off with the locked limits compared, and the own checks. Sign-off's figures: power 39.30 mW at the workload (clock tree 16.35, registers 11.88, logic 9.52, banks 1.54), setup +0.413 ns at slow on the read of sum bank 0 into its capture register, +24.508 ns in shift, hold +0.010 ns at fast on a scan path from u_coefficient_store/gen_pending[2].group_taps[4] into gen_pending[0].group_taps[4], clock-pin slew 99 ps at typical, IR drop 0.066%, 0 DRC markers, LVS match, gate-level simulation 24 of 24, coverage 99.5% and 99.0%, mutants 27 of 30 and 20 of 20. The port registers lie within 0.136 ns of their mean at slow (0.106 at typical, 0.078 at fast), and in shift every register within 1.068 ns (limit 1.2). The own checks: four-state reset with 0 unknown cycles in 40,000, floorplan and 8 chains of 703 and 704 flops shifted in order, 0 shapes on TopMetal2, and the clock check passes at every corner with the worst clock pin at 140 ps at slow, 104 ps at typical and 86 ps at fast.

The hold slack of +0.010 ns is thin. The ECO repairs hold with 0.08 ns in hand on its own reading of sign-off's extraction, and the second round's reroute took the rest on this path.

`make gate-enables` on the final database: 105 gates over 3,768 registers, the worst enable slack +1.571 ns at slow and +6.567 ns at fast (gen_release[6], from `issue_valid`), no gate under 1 ns. `make views` at 0e2919d passes its check (11 files), and `make worst-paths` gives the excerpts in runs/excerpts/release_1_1/, whose slacks equal sign-off's.

The views of the first run of 26e8e9c failed their check on two names that carried their module's path twice (three drivers without parasitics in each Liberty session, 18 SPEF names not found). They come from our branch buffer on a net that the tree builder had named inside u_job_scheduler. views/names.tcl writes the view copy of the database with the path once, and the check then passed.

Release 1.0 against release 1.1
-------------------------------

Power is the typical corner at the workload, from sign-off's power check, split as in the run record "Workload power by register group" (which gives the same groups). Timing is sign-off's. Arrivals and slews are those of `make check-clock-skew`, nominal, on sign-off's extraction. The first cut is commit c386346, built at aec2dd8.

======================================  ====================  ====================  ====================
Figure                                  Release 1.0           First cut of 1.1      Release 1.1
======================================  ====================  ====================  ====================
Power, total (mW)                       61.74                 40.56                 39.30
Clock tree (mW)                         27.96                 17.07                 16.35
Registers (mW)                          21.37                 12.01                 11.88
Combinational logic (mW)                10.86                 9.94                  9.52
SRAM banks (mW)                         1.55                  1.54                  1.54
Flip-flops (scan, final netlist)        5,634                 5,628                 5,628
Clock gates                             64                    105                   105
Cells after synthesis (sign-off)        53,150                50,717                50,717
Logic cells, placed cells (sign-off)    48,090, 64,839        45,994, 63,891        45,994, 63,869
Cell area (mm2, sign-off)               0.958                 0.978                 0.976
Setup slack, slow, func (ns)            +0.101                +0.303                +0.413
Setup slack, slow, shift (ns)           +26.528               +24.482               +24.508
Hold slack, fast (ns)                   +0.036                +0.047                +0.010
Port registers in func mode, slow       0.365 ns              1.031 ns              0.136 ns
Port registers in shift mode, slow      0.365 ns (held)       1.402 ns              1.068 ns
Register arrivals, slow (ns)            2.488 to 3.149        2.867 to 4.762        2.961 to 4.477
Register arrivals, typical (ns)         1.594 to 2.043        1.838 to 3.107        1.905 to 2.924
Register arrivals, fast (ns)            1.110 to 1.436        1.262 to 2.174        1.315 to 2.050
Mean arrival, slow (ns)                 2.784                 3.361                 3.409
Worst clock-pin slew, slow (ps)         148                   154                   140
Worst clock-pin slew, typical (ps)      105                   119                   104
Hold buffers at the clock tree          194                   357                   430
Die (um)                                2722.08 x 1701.00     2710.08 x 1693.44     2710.08 x 1693.44
======================================  ====================  ====================  ====================

The die is smaller than release 1.0's because the flow sizes the core from the synthesized area at 53% utilization, and synthesis lost 2,433 cells with the recirculating multiplexers. The gated registers sit one gate and a tree deeper than the free ones, so the registers still spread over about 1.5 ns at slow, against 0.66 ns in release 1.0. That spread is within sign-off's 1.2 ns of the mean in shift mode, and the port registers, which the budgets count from, lie within 0.15 ns of their mean. The price is the 23 clock buffers of the port step and more hold buffers at the clock tree (430 against 357 in the first cut and 194 in release 1.0).

Not checked or not met
----------------------

- Hold at fast has +0.010 ns, on a scan path inside the coefficient store's pending taps. The ECO repairs hold with 0.08 ns in hand on its own estimate, and the reroute took most of it.
- The sample input and the sum banks' capture registers stay ungated, about 3.4 mW that the power check still counts.
- Why the second ECO round of the first clean run lost its hold repair on the scan_in[1] path was not found.
- The flow gives a buffer on a net inside a module the module's path twice in its name. The views work around it (views/README.md). The flow was left as it ran for this release.
- Sign-off was run without `--release`.
