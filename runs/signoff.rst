First sign-off of the routed layout
===================================

The layout and timing groups of `signoff run signoff/burdekin.toml` were run on the routed database (6_final.odb) with `--only size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`, and the figures recorded with `--record` into runs/signoff.csv. A whole run (`make -f flow/flow.mk signoff`, every check) was then made on the same database; when this record was written its DRC was still running, so it has no verdict yet. The lines it had printed are in excerpts/signoff_full_partial.txt.

Passed: size, structure (seven constant outputs listed), placement, macros, grid, routing, antenna, corners, parasitics, sdc, constrained and exceptions.

Failed:

::

    fail setup/func/slow_1p08V_125C: -3.8304 ns (at least 0), gen_lane[2].u_mac_lane/tap_index[0]$_SDFFE_PP0P_/Q
         to gen_lane[2].u_mac_lane/operand[11]$_DFF_P_/D; 33 of 11888 endpoints miss, by 14.88 ns in all
    fail hold/func/fast_1p32V_m40C: -0.05575 ns (at least 0), u_sample_input/frame_sample[0]$_DFFE_PP_/Q
         to gen_bank[0].u_history_port.u_sram/u_macro/A_DIN[0]; 6 of 11888 endpoints miss, by 0.2011 ns in all
    fail slew/func/typ_1p20V_25C: 355.4 ps (at most 150), u_sample_input/frame_sample[66]$_DFFE_PP_/CLK; 1 of 5569 pins over
    fail capacitance/func/slow_1p08V_125C: 34 pins over; worst u_register_file/place23900/X 584.4 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 30 pins over; worst gen_lane[2].u_mac_lane/place21685/A 4.452 ns (at most 2.507)

In shift mode, hold, slew, capacitance and the clock slew fail with the same figures, and setup passes (+26.4 ns at the slow corner). Sign-off reads 1.0 ns more setup loss than the flow's own final report (-2.80 ns); its slow corner takes maximum RC, 1.12 times the nominal capacitance by its own note, which is the likely reason.

Diagnosis: the setup, slew and capacitance misses are one cause. The last gate of a lane's 64-way read drives the wire to its operand register directly, and some lanes stand far from the register file once the engine region is released before legalization; the read address reaches the mux through trees of buf_1 cells. The hold misses are the banks' data inputs, whose hold time is large, and the clock slew is one leaf net that routing stretched.

Next: an ECO stage on the routed database (buffer the read outputs near their drivers, size the address trees, hold buffers at the six A_DIN pins, split the long clock leaf), and in the RTL a pre-decoded row select for each read port, so that the address fans out over fewer levels.

Whole run, as far as it had come
--------------------------------

Besides the items above, the whole run passed lock, design, bench, coverage, mutants, gatesim (20 of 20 items: every run on the synthesized and the final netlist, from three random starts and from all ones), crossings, equiv, power, ir (with the 360 VDD and 315 VSS feed points of signoff/burdekin_feeds.toml) and lvs. It failed one more check:

::

    FAIL  rtl          5 of 6 items passed, 695 s
            fail registers: 18 of 5609 registers' next states differ from the RTL: u_job_scheduler.issue_level[1],
                 u_job_scheduler.issue_level[2], gen_lane[1].u_mac_lane.tap_high, gen_lane[3].u_mac_lane.tap_high, ...
            note: 3 registers of the RTL have no partner: u_job_scheduler.issue_level[0], gen_lane[1].u_mac_lane.high, ...

The registers named are ones that synthesis merged or recoded (a lane's `high` and `tap_high` hold the same value, and `issue_level` is re-encoded), and equiv between the final and the synthesized netlist passes. Whether the 18 points are a real difference or a matching failure has not been worked out; keeping the flip-flops' names through synthesis is the first thing to try.

DRC: the front, back, wells and extra1 to extra5 decks had finished with 0 markers; extra0 was still running (excerpts/drc_partial.txt).
