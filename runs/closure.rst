Second pass: wire RC, register-file read, ECO
=============================================

The first routed layout missed setup by 3.83 ns at the slow corner, although the flow had shown +0.134 ns at global route (runs/signoff.rst). This record covers the runs that found why and closed most of the gap. Every run is the full design at LANES = 4 with 8 threads.

Wire RC against extraction
--------------------------

The worst net of the first layout, `rf_read_data[51]` (a read-mux NAND2 into lane 2), spans 705 um by its pins. Global routing took it 1,843 um around the crowded engine band, 1,339 um of that on Metal5. With that route the flow estimated 0.20 pF, and sign-off extracted 0.469 pF (0.4187 pF nominal, times 1.12 at the slow corner). The platform's wire RC, fitted on small designs, puts Metal5 at 0.086 fF/um.

`make fit-wire-rc` (scripts/wire_lengths.tcl and scripts/fit_wire_rc.py) compares the routed length of every net by layer with sign-off's nominal SPEF. Medians over nets that run at least 80% on one layer and are at least 100 um long:

::

    layer   nets  C (fF/um)  R (ohm/um)
    Metal2    169     0.1515      1.4249
    Metal3    642     0.1805      1.7190
    Metal4    115     0.1799      0.8811
    Metal5    739     0.2043      0.8728

flow/parasitics.tcl now sets these values, with capacitance scaled by 1.12 for the slow corner and by 0.88 for the fast one, as sign-off does. The mean over all nets (0.184 fF/um, 1.78 ohm/um) serves as the placement estimate.

Register-file read and RTL changes
----------------------------------

The read path started at the lane's binary address, which fanned out to about 640 mux select pins through trees of buf_1 cells before six mux levels. Each lane now registers a one-hot index select and a one-hot slot select, and the register file reads by AND-OR under them (doc/specification.rst, Register file). Synthesis of the register file alone went from 4,753 cells and 0.133 mm2 to 5,049 cells and 0.104 mm2 (typical library, before buffering).

Other RTL changes of this pass, each asked for by a report line:

- head_rms in result_output and the bank select in window_refill are reset, and the RTL compiles in Icarus 13, so the four-state reset check passes (`make check-xprop`: 40,000 cycles, 0 cycles with an unknown control output).
- sign-off's rtl check failed 18 registers: "u_job_scheduler.issue_level[1], u_job_scheduler.issue_level[2], gen_lane[1].u_mac_lane.tap_high ...". Yosys had recoded issue_level one-hot, so it and the refill registers behind it found no partner, and it had replaced the pair lanes' unreset high flags, which are only ever loaded with constants, by constants. issue_level now carries `fsm_encoding = "none"`, and the flags are constants in the RTL. The rtl check then passes (7 of 8 items, the eighth being the pending row to remove).

Bench figures are unchanged (200, 0, 2049, 57; 54 at five lanes). Coverage is 99.5% of lines and 99.0% of branches, mutants 27 of 30 and control 20 of 20.

Clock tree across a bank
------------------------

The 355 ps clock pin of the first layout sat on a net of the tree whose loads lay on both sides of history bank 2, so its route went around the bank (1,383 um). After the tree is built, flow/cts_repair.tcl now gives the loads beyond a bank a buffer of their own (10 nets). The built tree's worst sink slew at the typical corner fell from 172 to 127 ps, and sign-off's clock check passes on the routed layout (103 ps).

Second routed run
-----------------

From the flow's own reports:

::

    Corners: cts_before_repair slow setup WNS  -6.085 TNS  -216.671, hold WNS  -0.613 TNS   -17.186 ns
    Corners: cts slow setup WNS  -0.010 TNS    -0.010, hold WNS   0.214 TNS     0.000 ns
    Corners: cts fast setup WNS   3.440 TNS     0.000, hold WNS   0.071 TNS     0.000 ns
    Total          2535084        691355           27.27%             0 /  0 /  0
    Corners: grt slow setup WNS   0.009 TNS     0.000, hold WNS   0.166 TNS     0.000 ns
    Corners: grt fast setup WNS   3.531 TNS     0.000, hold WNS   0.082 TNS     0.000 ns
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 0.25

With the fitted RC the slow corner reads 6 ns worse before repair after the tree than the platform's RC read, and repair then meets it. Global routing has no overflow. Detailed routing took 25 minutes and ends with no violation. Sign-off's timing and layout groups on this database (excerpts/signoff_routed_before_eco.txt):

::

    fail setup/func/slow_1p08V_125C: -0.12084 ns (at least 0), gen_lane[1].u_mac_lane/read_index_select[14]$_SDFFE_PP0P_/Q
         to gen_lane[1].u_mac_lane/operand[12]$_DFF_P_/D; 1 of 12018 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.0463 ns (at least 0), u_result_writeback/child_write[3]$_SDFF_PP0_/Q
         to gen_bank[3].u_history_port.u_sram/u_macro/A_BM[31]; 5 of 12018 endpoints miss
    fail slew/func/slow_1p08V_125C: 22 pins over; worst u_register_file/gen_row[41].u_clock_gate.u_cell/GATE 2.676 ns (at most 2.507)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst gen_bank[3].u_history_port.u_sram/u_macro/A_DOUT[47] 66.51 fF (at most 64)

The gap between the flow and sign-off fell from 1.0 ns to 0.37 ns. The flow's final report extracts with nominal capacitance at both corners, so it still reads the slow corner too well.

Note that the engine is still split: the lanes stand east of the register file (lane cells at x = 1,700 to 2,290 um, register-file cells at x = 460 to 1,700 um), because the engine region is released before legalization. The read paths close now, but with little margin.

ECO
---

flow/eco.tcl runs on the routed database with sign-off's own SPEF for every corner: it buffers clock pins over 150 ps, repairs slew and capacitance with 20% in hand, sizes up drivers that are still over their load limit, repairs setup with 0.3 ns in hand and hold with 0.08 ns, legalizes only the new and resized cells, and routes again only the nets whose pins changed. The result is a flow variant of its own (results/.../eco), from which the final report and GDS are made.

First round, with an earlier version of the script (setup repaired without margin):

::

    Corners: eco_start slow setup WNS  -0.121 TNS    -0.121, hold WNS   0.150 TNS     0.000 ns
    Corners: eco_start fast setup WNS   3.644 TNS     0.000, hold WNS  -0.046 TNS    -0.207 ns
    Corners: eco_repair slow setup WNS   0.168 TNS     0.000, hold WNS   0.194 TNS     0.000 ns
    ECO: 164 cells added, 53 resized, 0 removed
    ECO: 386 nets to route

The estimated start equals sign-off's figures exactly, so the SPEF is read correctly. After rerouting, sign-off read the slow corner at -0.359 ns (6 endpoints, the tap path from gen_lane[3].u_mac_lane/tap_high through the coefficient store, where a new buf_1 drove 103 fF), and two drivers over their load limit. Hold, slew and the clock pins passed. Hence the margins of the current script.

Whole sign-off of that first round
----------------------------------

`signoff run signoff/burdekin.toml` on the first ECO round passed every group but two: slack (the 6 setup endpoints above) and electrical (u_coefficient_store/_06818_/Y at 316 fF, limit 300, and gen_bank[3] A_DOUT[49] at 65.8 fF, limit 64). DRC passed with the kit's main and extra decks (1,939 s), and so did LVS, rtl, equiv, gatesim (20 of 20), crossings, power (61.7 mW on the workload run) and ir (0.095%, 1.1 mV). The other failures were bookkeeping: pending rows with nothing left under them (rtl registers, hold, clock slew), which are removed, and the record, which is rewritten.

Two rounds, the second sizing only
----------------------------------

With the current script (setup repaired with 0.3 ns in hand, load limits held at 90%), one round from the routed database read -0.305 ns at sign-off on the same tap path, with hold, electrical and clocks passing. A second round of the same script on that result repaired to +0.257 ns by its estimate and came out at -0.572 ns:

::

    fail setup/func/slow_1p08V_125C: -0.57152 ns (at least 0), gen_lane[3].u_mac_lane/tap_previous$_DFFE_PP_/Q
         to gen_lane[3].u_mac_lane/tap[15]$_DFF_P_/D; 9 of 12018 endpoints miss

The path is the lane's previous-set select into the coefficient store, which fans out over the store's 1,900 um through a chain of buf_1 and buf_2 cells, each driving about 200 to 300 fF once routed. Every net that a round rebuilds is repaired from its placement estimate, and these came out slower once routed in the crowded engine band. Reading sign-off's SPEF of the first round gives exactly sign-off's -0.305 ns, so the error lies only in the rebuilt nets.

Fix: the second round only sizes cells (repair_timing without buffering, buffer removal, cloning or pin swaps), so every net keeps its route and its extracted parasitics, and a driver over 80% of its load limit is sized up, because the nets of a resized cell are routed again. flow/eco.mk runs the first round from the routed database and the second, sizing only, from the first's result, each on sign-off's extraction of its start.

With 90% as the load bar, the sizing round reached +0.038 ns of setup at sign-off, with one driver at 302.4 fF (limit 300), a hold buffer whose net was routed again after a load was resized. The bar was then set to 80%.

Final database
--------------

With the 80% bar, the sizing round resized 54 cells and added one clock-pin buffer, and 167 nets were routed again. The whole sign-off run of that database (`signoff run signoff/burdekin.toml --record`, excerpts/signoff_final.txt) reads:

::

    setup_slack_ns=0.031292 hold_slack_ns=0.078939
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold27002/X 302.2 fF (at most 300)

The one miss is the same hold delay cell (sg13g2_dlygate4sd3_1, which has no larger size) at 302.2 fF, which is listed in signoff/pending. Its net was routed again in the sizing round, after one of its loads was resized, and came out over the limit. The 80% bar cannot size a cell that has no larger size, and the round buffers only a driver that is already over its limit, so the next step is to buffer or swap such a cell before the reroute, or to keep the sizing round off the loads of a near-limit net.

Everything else passes in that run: lock, design, size, bench, structure, placement, antenna, crossings, coverage, equiv, grid, macros, parasitics, corners, slack (setup +0.031 ns at the slow corner, +26.8 ns in shift; hold +0.079 ns at the fast corner), exceptions, constrained, clocks (worst clock pin 101 ps at the typical corner), sdc, power (61.7 mW on the workload run), routing, gatesim (20 of 20), ir (0.095%), rtl, lvs, mutants, drc (the kit's main and extra decks, 1,892 s) and goals. The run ends with "SIGNOFF OPEN burdekin (not signed off): 28 passed; open: electrical", and its figures are recorded in runs/signoff.csv.

The hand-off views of this database (`make views`) are built and pass views/check_views.py, but the Liberty sessions report 1,002 unannotated drivers. 396 are unconnected clock-load outputs. Most of the others are register-file row clocks, whose names the ECO took from sign-off's SPEF (plain slashes), and which the views' own SPEF then fails to match on reading. The timing models are not fully annotated, and the check does not catch it.

The project's own checks on the final database (`make own-checks`) pass: the four-state reset run (40,000 cycles, 0 cycles with an unknown control output), the floorplan and pin check (52.7% at the floorplan, 8 chains of 704 or 705 flops), the scan shift through every chain of the final netlist, TopMetal2 (0 shapes) and the clock check (skew over 5,634 registers 0.620 ns at the slow corner, 0.433 ns at the typical corner; worst clock-pin slew 142 ps at slow, 102 ps at typical and 89 ps at fast).

The ECO rounds of this record were run by hand from the stages of flow/eco.mk while the script was changing: the first round's database is the one described under "Two rounds", and the second round was run on it with the final script. A `make -f flow/flow.mk signoff` from a clean checkout has not been run end to end with this script.

RTL freeze
----------

The RTL is frozen at commit 8ce4cfd ("RTL: pair lanes' high flags as constants, scheduler issue level kept binary"), the RTL of every run in this record from the second pass on. The outline at freeze: die 2722.08 x 1701.00 um (4.630 mm2), core 2685.60 x 1678.32 um (4.507 mm2).
