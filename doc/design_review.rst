Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the port boundaries and corners, the clock and power plans, and the design's own hazards. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. A second reading of the plan added rows S1 to S3, and the first layout added row F1. Row F2 is a fault of release 2.0's layout found on its GDS. The clock-gating plan of release 1.1 (specification, section "Clock gating") was reviewed the same way before its RTL was written, which added rows G1 to G3, and its first layouts added rows G4 to G6. Row E1 is the fault that release 1.2 fixes as an ECO (specification, section "Window-start hold in earlier releases"). The fix and the ECO plan were then reviewed from the requirements and the specification's release 1.2 sections alone, which added rows E2 to E8. The respin of release 2.0 (specification, section "Spare cells") was reviewed from the requirements, the plan and the project's flow, checks and release records, which gave the rows of the second table. They are numbered S1 to S5 within that table, apart from rows S1 to S3 of the first.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 9 kHz tone belongs in band 4 and lands in natural node 6, the Gray code of 4. Taking the natural index as the inverse Gray code sends band 4 to node 7, mislabels 72 of 76 level-7 bands and never computes 128 to 152 kHz. A model that shares the node table agrees bit for bit.
     - high
     - Natural index n = f xor (f >> 1) in the node table, the model and the specification (section "Tree").
     - Bench run `tones` (bands 0, 4, 64, 75 and four more), checked against the tone's band as well as the model; model tests.
   * - R2
     - m_axis_tready registered at its pin sends a record twice while tready stays high, or loses one when it drops. scan_en registered at a pin breaks shift.
     - high
     - m_axis_tready drives the two-entry output buffer directly within its 4.4 ns budget. scan_en is not registered.
     - Bench run `ready_random` (every record once and in order); m_axis_tready paths in sign-off timing.
   * - R3
     - rst_n sampled low at one edge reaches the registered reset one edge later, so a beat or record offered then completes into logic that is clearing, and a multi-beat record can stay open at the hub.
     - high
     - s_axis_tready and m_axis_tvalid are cleared by rst_n itself. Every result record is one beat with tlast.
     - Bench run `resets`: resets in each cycle of a frame and of a record transfer, with a check that no handshake completes from the next edge until initialisation ends.
   * - R4
     - A level-1 refill reads bank 0 while the frame's input sample still waits in the bank's write queue, and reads the old slot.
     - medium
     - A job does not start while any of its window samples is still being computed or waits to be written. The input sample of a frame counts as being computed until its write is clocked.
     - Assertion in history_port: no refill reads a window slot with a pending write; bench run `fast_input`.
   * - R5
     - The 128-frame burst drains in about 56 frames, not 25, because levels 1 to 5 keep arriving while it is served. The readout start, the minimum window and the life of the previous tap set rest on this figure.
     - medium
     - The specification states 56 frames and derives the minimum window (512 frames) from the response and the readout time.
     - Bench run `workload`: FIGURE level7_response_frames.
   * - R6
     - With the readout of window w stalled for about 26,000 cycles, the first level-7 release of window w+2 overwrites unread sums, and a band-0 sample meeting a full output buffer is lost.
     - medium
     - The first level-7 release of a window waits for the readout of its sum bank. Band-0 jobs are issued only against a reserved output entry.
     - Bench run `ready_stall` (m_axis_tready low for longer than a window).
   * - R7
     - A packet enables channel 5 and disables channel 2 at a boundary while the previous window's level-7 jobs still drain. With one mask, the drain skips channel 2, and the readout reports channel 5 from sums that the window never wrote.
     - medium
     - The mask is kept with the taps as pending, current and previous, travels with each release, and the readout uses the mask of the window it reads.
     - Bench run `mask_drain`.
   * - R8
     - Clearing 936 words per bank after reset holds s_axis_tready low for over 936 cycles, and a channel enabled at a boundary would need a clear of a busy bank.
     - medium
     - No clear. The refill writes zero for samples produced before the channel's start, from a frame count kept for each channel.
     - Bench runs `resets` (tready within 4 cycles) and `mask_drain` (channel starts); gate-level runs from random memory contents.
   * - R9
     - The 7-cycle limit was counted to a register ahead of the bank write. The queue and the write add two cycles, and refill reads on the same bank delay it further.
     - medium
     - The write-back register drives the bank through a fall-through path, child writes go first, and engine starts are spaced so that at most one child write comes in a cycle. The count is 6 edges.
     - RTL assertions on both latency limits, active in every bench run.
   * - R10
     - 64 of a bank's 68 VDD! pins are Metal4 stubs reaching 38.8 um from its pin edge, and names ending in "!" miss the platform's ^VDD$ and ^VSS$ connections.
     - medium
     - A macro grid puts Metal5 straps across each bank's stub band and array, found by query. VDD!, VDDARRAY! and VSS! have their own global connections.
     - The flow's unconnected-supply check in CI; sign-off grid, macros and ir.
   * - R11
     - About 4,950 scan flip-flops, the read muxes, 720 hold buffers and 860 tie cells give 0.65 to 0.68 mm2 of cells, not 0.58, which starts the planned core at 55%.
     - medium
     - The core is sized from the synthesized area. Only the low-pass taps are stored.
     - First synthesis in the run record; the floorplan check of 53% starting utilization.
   * - S1
     - With only channel 0 enabled, levels 1 and 2 fall due together. The level-1 job sits in a register-file slot after its refill, neither in a lane nor in a write queue, so a rule that looks only there lets the level-2 refill read the parent sample from 18 positions earlier.
     - high
     - A job is in flight from its issue (before its refill) until its last bank write is clocked, and a child's refill is not issued while its parent's job is in flight.
     - Bench run `single_channel`.
   * - S2
     - The hub keeps running while rst_n resets the block alone. After a reset between the two beats of a frame, the block would take the current beat as voltages and stay misaligned. A reset inside a configuration packet leaves a tail of taps to be misread.
     - high
     - s_axis_tlast ends every frame and configuration packet. After reset the block takes and drops every beat up to and including the first with tlast.
     - Bench run `resets` (resets between beats and inside a packet); model tests.
   * - S3
     - A readout stalled by the hub runs into the second following window, whose start moves the previous set on, so the rest of the readout would use the wrong mask and drop or invent channels.
     - medium
     - The readout copies its window's mask and N when it starts, and a window that ends while a readout runs keeps its own copy until its readout starts.
     - Bench run `mask_drain` (one record taken every 1,000 cycles, mask changes each window).
   * - F1
     - With the history banks 100 um apart, the channel between the lower pair carries most nets from the south logic to the engine band on vertical tracks of Metal2 and Metal4 only, and global routing kept over 6,000 overflows.
     - medium
     - The banks stand 200 um apart, no cells stand in the lower channel, and global routing gets its own layer adjustments.
     - Global route with no overflow (run record, "Clock tree and routing").
   * - F2
     - A bank input whose route climbs above its Metal2 pin before it meets its driver, or a cell input that a bank output drives over such a route, breaks the antenna rule on the GDS, where the SRAM's own wire and gates count and a driver protects only from the metal that joins it. The router's check and sign-off's antenna check see neither. The layout of commit b884f0e, built again at 8 threads, has three such bank inputs against the limit of 200: bank 3's A_ADDR[1] at a ratio of 233.6 from Metal4, and two more at 203.8 and 200.6. A fourth net, `rf_write_data[36]`, touches no bank and reaches 201.3 from Metal3 on the GDS, where the router's check reads 197.4.
     - high
     - A diode at every bank input and beside every cell input that a bank output drives, placed in the clock-tree stage (specification, section "Antenna diodes at the banks"). Nets away from the banks have only the router's check, which reads about 2% below the GDS on `rf_write_data[36]`.
     - The own check on the final GDS (`make check-antenna-gds`), which runs the kit's antenna deck changed to count a diffusion only from the metal that joins it, and which fails on the layout of b884f0e. tests/test_check_antenna_gds.py shows it failing on a gate whose diffusion only Metal3 joins, which the kit's deck passes.
   * - G1
     - The step that hangs each bank's clock pin on the tree takes the net one buffer above the nearest leaf. Once the capture registers next to a bank sit behind their own gate, a join below that gate would clock the bank only in the cycle after a read, so reads would be taken one edge late and most child and input writes lost.
     - high
     - The join walks the tree from `clk` through buffers only, so it never reaches a net below a gate. A check after the join fails if a gate stands between `clk` and a bank's clock pin. Bank read setup and write hold are measured again on the new layout.
     - Flow check after the clock tree (flow/check_bank_clocks.tcl), seen to fail on a database with one bank moved below a gate; every bench run and gate-level run, which would mismatch from the first level-1 output.
   * - G2
     - The scheduler's releases, job table and ready queue also change on events outside their gates' enables (activation, retirement at a bank write, the last write of a release, a push). With their flags gated and without a reset, a release survives a reset and sends the old window's band-0 records, or a job's busy bit is never cleared and the stream stops after eight issues.
     - high
     - Flags, busy bits, counters and pointers stay on the free clock with their synchronous reset. Only fields written at a creation or an issue are gated, and the specification's table names them.
     - Bench runs `resets`, `reset_random` and `reset_beats` (resets in every beat of a frame and packet), `workload` and the gate-level runs.
   * - G3
     - A pending readout copy enabled on a window end "after the first window" fails at a counter wrap if that is coded from the window or frame number, so the records of window 255 would carry window 254's number, N and mask.
     - low
     - The enable is `window_start` with the reset flag `first_frame` clear, which no count wraps.
     - No bench run crosses window 255 to window 0 (about 51 s of 200 ms windows); the locked bench has no such case, which doc/verification.rst lists as a gap.
   * - G4
     - The tree builder gives all clock gates one tree and balances it coarsely, so the gates' clock pins arrived between 1.67 and 3.27 ns at slow on the first layout with the plan's gates. The sum banks' gated capture registers were clocked about 0.8 ns before their bank, whose clock joins the free tree, and the read of sum bank 0 missed setup by 0.122 ns after the repair at the clock tree. Only clock skew can close that path, since the bank drives the capture register through one buffer.
     - high
     - The sum banks' capture registers stay on the free clock, as in release 1.0, and their bank joins the free tree next to them. The history banks' capture gates stay, since their reads kept positive slack.
     - Flow run at the clock tree and global route of the next layout (run record "Release 1.1"); sign-off slack.
   * - G5
     - The sample input's pin registers are port registers, and behind their gate they were clocked 0.587 ns after the mean clock arrival at slow, where sign-off allows 0.5 ns. Its queue and frame registers stand next to their loads across the core, so the gated trees' leaf nets spanned up to 700 um. The ECO buffered 147 clock pins at up to 330 ps at slow, and two pins still had 169 ps at typical after its last reroute.
     - high
     - The sample input stays on the free clock, as in release 1.0. The other gated groups keep their gates, since the ECO brought their pins within the limit.
     - Sign-off clocks (port skew and clock-pin slew at every corner and mode) and `make check-clock-skew` on the release run.
   * - G6
     - Sign-off holds the 200 port registers within 0.5 ns of their mean clock arrival in functional mode, and in shift mode, where `scan_en` reaches every register, every register within 1.2 ns of it. The tree builder clustered the 105 gates four at a time over up to 1,569 um, and the flow's branch buffers on that tree made some gates up to 1.6 ns late. The first flop of scan chain 2 sat behind such a gate, 1.031 ns after the mean at slow, and in shift 80 registers lay more than 1.2 ns from it. Free leaves behind a bank or a long branch also arrived up to 0.6 ns late.
     - high
     - The gates are clustered eight at a time within 100 um, as registers are. Every chain starts and ends on a flop of the free clock. Once the tree is built, a late free port register moves to the latest nearby tree net that is not late, and an early one gets buffers in front of its clock pin (flow/port_clocks.tcl).
     - Sign-off clocks (port skew at every corner and mode) on the release run; `make check-clock-skew`.
   * - E1
     - Window 0 has every channel on, windows 1 and 2 have mask 0, and `m_axis_tready` is low from just after window 0's readout starts until after frame 1536. Mask-0 releases are created already issued, so they never wait on `readout_owed`, and no band-0 job throttles the input. Frame 1024 loads window 1 into the pending copy, frame 1536 overwrites it with window 2 while `readout_busy` is high (`readout_overrun` fires), window 1's `readout_owed` bit is never cleared, and window 3's first level-7 release waits for ever, so `s_axis_tready` stays low until reset. A hub faster than one frame per 200 cycles does the same with `m_axis_tready` high.
     - high
     - The frame that starts a window is not taken while `pending_valid` is set, and `window_hold` stays low meanwhile (row E2). Made as an ECO on release 1.1's layout: two nor2b cells.
     - Bench cases `hold_stall` and `hold_fast` fail on release 1.1's RTL (`readout_overrun`) and pass on the patched copy; the ECO's sign-off runs both at gate level on its netlist (run record "Release 1.2").
   * - E2
     - A window-start frame held for the pending copy also holds `window_hold`, which stops every engine start. If the readout that empties the copy waits for output entries reserved by band-0 jobs that are issued but not started, neither ever moves.
     - high
     - `window_hold` gains `!pending_valid`, so engines keep starting while the frame waits. The ECO changes the nand3 that feeds both `window_start` and the engine start, and the equivalence check proves the netlist against the patched RTL.
     - RTL assertion `hold_blocks_starts` in every bench run; sign-off equiv. No bench case reaches this state, and a reading of the RTL finds none that can. A frame is held only when the window that it ends has mask 0, since a window with channels on cannot release level 7 until the readout two windows back has ended, and that readout then takes the copy before the window's last frame. A mask-0 window's releases are created already issued, so during the hold the job table is empty and nothing is reserved. This is an argument from the RTL, not a proof. A scratch copy with the `frame_take` term alone ran the 15 bench cases and 23 further stimuli at four and five lanes (76 runs), and held a frame in 28 of them, each time with an empty job table and a mask-0 ending window.
   * - E3
     - A window start waits in the cycle in which the readout takes the pending copy.
     - low
     - `pending_valid` is still set in that cycle, so the frame is taken one cycle later at the earliest. A load and a take of the copy never meet in one cycle.
     - RTL assertions `window_start_full` and `readout_overrun` in every bench run.
   * - E4
     - Reset arrives while a window-start frame is held.
     - low
     - Reset clears `pending_valid` and `readout_owed`, so the fix adds no state to reset. The block drops beats up to the first `s_axis_tlast` after reset, as in release 1.1 (interface note, section "Resets").
     - Bench cases `hold_reset` and `hold_reset_full`, which reset the block while the frame that starts window 3 waits for the copy with the input queue full, and then check a full segment. They fail on release 1.1's RTL (`readout_overrun`) and pass on release 2.0's RTL and at gate level on its synthesized and final netlists. Reset runs `resets`, `reset_random` and `reset_beats` and the four-state reset check on the patched RTL.
   * - E5
     - The hold delay cell sits on a scan net of the coefficient store, and the new gates need test coverage.
     - low
     - Chain order and membership are unchanged. Both gates are observed through `frame_take` and the window and engine registers.
     - Scan shift through every chain of the ECO's netlist (`make own-checks-eco1`). Fault coverage is not measured, for this or any release.
   * - E6
     - New cells over filler runs can short wires of unchanged nets, and the router then rips them up. An exception list written by the ECO script would accept whatever it removed.
     - medium
     - Sign-off's frozen check leaves filler cells out and judges every other cell against release 1.1's database, so no exception is needed and none is listed. The nets rerouted are counted by the same check. Leftover width is a whole number of sites, which the fill cells always close.
     - Sign-off frozen (placement, clock tree, ports, pins, pin order, outline) and its goals on cells added, moved, resized and removed and nets rerouted; sign-off drc, lvs and routing; `make eco1-changed-nets`. A first release run counted 117 rerouted nets against 14, of which 9 changed pins or shapes and the rest were clock nets written back with other non-default-rule marks. eco/keep_wires.py now gives those their release 1.1 records back, and the release run counts 9, with every goal met.
   * - E7
     - The new gates lengthen the engines' idle term to `frame_take` and the window start to the engine start, and the rerouted nets can slow other paths. Hold repair works from release 1.1's extraction only.
     - medium
     - Delay cells go only on register data pins, and the ECO's sign-off times every corner and mode on its own extraction.
     - Sign-off slack at every corner and mode, and the goal of 0.030 ns hold slack.
   * - E8
     - Windows shorter than about 123 frames with channels on would reach the wait at one frame per 200 cycles.
     - none
     - A window mark is taken only after 512 frames (section "Windows"), so no window is that short.
     - Bench `malformed` (marks before 512 frames).

Release 2.0 plan
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares are added after the scan flops are swapped in, so a plain spare flop fails the floorplan check, a scan flop off the chains fails the floorplan and scan-shift checks, and a tied clock pin fails the clock check. A clock from the tree breaks the rule that every spare input is tied.
     - high
     - Spare flops are scan flops clocked from the free tree. The clock pin is the one exception to the tie rule, and the three checks know spares by name and count them apart.
     - The spare-cell check, and the floorplan, scan-shift and clock checks on release 2.0's database, with the spare counts in their output. All four passed in the release 2.0 run: 83 groups, 166 spare flops on no chain and on the clock, eight chains of 703 and 704 flops.
   * - S2
     - Three more bench cases take the bench to 15 runs, above sign-off's 12 per configuration. The cases and their generator were outside the lock, and make check still applied release 1.2's patch.
     - high
     - The runs above 12 go into designs/burdekin_more.json, which make signoff runs with the bench and at gate level. The lock holds the three case folders, and the patch, its stage and its configuration leave main with the fold-in.
     - CI on the fold-in commit (.ci/run passed on a clean clone in 1,096 s), and the second description's bench and gate-level runs in the release 2.0 run (6 of 6 items each).
   * - S3
     - The spare groups hold no antenna diode. Release 1.2's reroute of `pending_valid` broke the antenna rule and took a new diode, which in a metal-only ECO would change the base layers.
     - medium
     - Two sg13g2_antennanp diodes in every group.
     - The spare-cell check's count by kind: 166 diodes in 83 groups in the release 2.0 run. No ECO has used them yet.
   * - S4
     - The respin flow does not reach the hold goal of 0.030 ns. Release 1.1's flow ended at +0.010 ns at the fast corner, and release 1.2 reached +0.059 ns only through its ECO stage.
     - medium
     - The last timing round of the base flow gains a hold step on sign-off's extraction with a target of 0.05 ns, delay cells only.
     - The goal hold_slack_ns of at least 0.030 in signoff/burdekin.toml, met in the release 2.0 run at +0.069 ns. The step itself placed no delay cell there, because the round's own hold repair had lifted every register above 0.05 ns.
   * - S5
     - Nothing held the drop-in outline. flow/outline.tcl derived the core from the synthesized area, so the new netlist could land a row off and move every south pin by about 3 um. The integration notes quoted release 1.0's pins.
     - medium
     - Release 1.2's die and core are fixed values, and a drop-in check fails on any difference from release 1.2's die, core, pins, pin order, supply straps and macro placement. The pin table is written again from the release database.
     - `make check-dropin` in make signoff, against flow/dropin/release_1_2.txt, which scripts/pin_table.tcl wrote from release 1.2's final database; tests/test_check_dropin.py shows it failing on a moved pin and a taller core. It passed on release 2.0's final database, 393 facts compared.
