Verification plan
=================

The block is checked at its ports against a reference model. The model (model/burdekin_model.py) is written from the specification and the interface note at sample level, not cycle level. Its generator (model/make_cases.py) writes every stimulus and expected record into tests/cases/, and `make model` rebuilds them. The self-checking bench (tb/burdekin_tb.sv) plays a case, drives m_axis_tready by its own policy for the run, and compares each record type in order, accepting any interleaving of the two types. The bench was written from the documents, apart from the RTL.

The case folders of earlier releases are locked, and the sign-off lock check compares them with their locked copies, so a new test comes as a new case folder. A test that the bench lacks, or a locked case that no longer passes, is listed in tb/pending with the run it needs, and in the section "Gaps" below.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Covers
   * - workload
     - Eight channels, one frame every 200 cycles for 2,049 frames, windows of 512 frames, a tap and mask change at a boundary and a channel restart. Prints cycles_per_frame, backpressure_cycles, sustained_frames and level7_response_frames.
     - Throughput goals, power activity, R5, R7
   * - tones
     - One tone per channel at the centre of bands 0, 4, 64, 75, 25, 37, 50 and 70. The loudest band of each channel in the last closed window must be the tone's band. The 16-tap pair leaks a tone strongly into far bands, so no ratio to them is demanded.
     - R1
   * - ready_random
     - m_axis_tready random in every cycle.
     - R2
   * - ready_stall
     - m_axis_tready low for longer than a window. No record is lost, and the input is throttled only then.
     - R6
   * - resets
     - Resets of one and seven cycles in mid-traffic, between the beats of a frame (beat taken at the reset edge, and beat held through the reset), inside a configuration packet, back to back, and with m_axis records offered or taken at the reset edge. After each, no handshake until initialisation ends, and s_axis_tready within 4 cycles.
     - R3, R8, S2
   * - reset_random
     - Random registers and banks at the start, then a reset of one cycle and 1,025 frames with marks at frames 512 and 1024, so that both sum banks and the history are read before the block has written them. After the readout of window 1, a reset of one cycle with both streams idle, and a frame offered in the first cycle after it.
     - R8
   * - reset_beats
     - A random start and twelve resets of one cycle, each at another cycle of a frame or configuration packet (see "Resets" below), with 200 frames after each.
     - R3, S2
   * - mask_drain
     - A new mask at each of four windows, with one record taken every 1,000 cycles, so that a readout runs into the second following window.
     - R7, S3
   * - single_channel
     - Channel 0 alone, then three channels: each child waits for its parent.
     - S1
   * - fast_input
     - Frames back to back; the block throttles the input.
     - R4
   * - malformed
     - Frames of one and three beats, configuration packets of three and seven beats, and marks before 512 frames.
     - Error cases of the interface note
   * - window_numbers
     - 64 windows of 512 frames, all channels off for the first 60 so that frames arrive every few cycles, then four channels and a tap change. Window numbers past 63 must be right.
     - Window numbering
   * - config_after_frame
     - 1,153 frames every 200 cycles, each followed by at most one five-beat configuration packet. Fourteen packets start right after a frame's last beat (behind the window-start frames 0, 512 and 1024 among others) or 1 to 4 cycles later. s_axis_tready must stay high from the end of the initial wake-up, and window 1 runs on the symlet taps of the last packet before it.
     - Back-pressure (interface note)
   * - scan_shift
     - Frames back to back, then three shifts of 2,500 to 3,000 cycles with random scan_in and both streams idle, each ended by a reset of one cycle as scan_en falls. The RTL assertions stay on throughout, and the last segment's windows 0 and 1 must be read out in full.
     - Scan (integration notes)

Resets
------

`rst_n` is the only reset and its minimum length is one cycle (interface note, section "Resets"), so the runs reset_random and reset_beats apply every reset, the first one included, at that length (`+first_reset=1`). The block has one clock domain. No second reset can be asserted together with `rst_n`, and no transfer crosses between clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Case
     - Runs
     - How
   * - Minimum length from a random start
     - reset_random, reset_beats
     - `+verilator+rand+reset+2` with seeds 11 and 12, then a first reset of one cycle. At gate level every run also starts from three random states and from all ones.
   * - Reset alone
     - reset_random, resets
     - reset_random resets once window 1 has been read out, with no beat offered and no record waiting. resets has two resets four cycles apart.
   * - Reset in mid-traffic
     - resets, reset_beats
     - resets holds rst_n low for one to seven cycles while frames arrive every 200 cycles and records are read out.
   * - Reset in each cycle of a transfer
     - reset_beats, resets
     - reset_beats takes each frame beat at the reset edge (mode 1), holds beat 0 or beat 1 through the reset (mode 2), and keeps a beat waiting on a low s_axis_tready at the reset edge (mode 3). It takes each of the five configuration beats at the reset edge, and holds beat 2 through a reset. On the result stream, resets leaves a record offered or has it taken at the reset edge, by turns, with m_axis_tready random in between.
   * - Access in the first cycle after reset
     - reset_beats, reset_random
     - The next beat is offered in the first cycle after the reset, or held from the reset edge on, with m_axis_tready high. The first packet after a reset is a frame or a configuration packet with mask 0 and loud taps, and the block must drop it.

The checks are the same in every run:

- At every edge that follows one that sampled rst_n low, s_axis_tready and m_axis_tvalid must be low.
- s_axis_tready must rise within 4 cycles after rst_n is sampled high. The summary line prints the worst case (wake_worst).
- The records of each segment are compared with the model, which drops the first packet after every reset. In reset_random and reset_beats every record of a segment must also arrive before the next reset. This catches a block that ends up silent after a reset, for example with a mask of 0 left over from a packet that the reset cut short.

In resets a reset may cut off the tail of a segment, so there a segment that delivers nothing before the next reset is not flagged. Only the last segment is checked for completeness.

Both runs pass in the sign-off bench check (`make bench`, which runs `signoff run signoff/burdekin.toml --only lock,design,bench`) with the assertions on from time 0. The gate-level check (synthesized and final netlist, three random starts and all ones) was not run for the figures below:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 20 12 20

   * - Run
     - Cycles
     - Resets
     - Records
     - Lost
     - wake_worst
   * - reset_random
     - 309,010
     - 1
     - 72 + 1,216
     - 0
     - 1
   * - reset_beats
     - 527,514
     - 12
     - 104 + 0
     - 0
     - 1

Resets are counted after the first one. The twelve bench runs of design.json stay within the bench's limit of 40 s of simulation (section "Window-start hold"), and twelve is the most that sign-off accepts.

Random start
~~~~~~~~~~~~

The bench is built with `--x-initial unique`, so `+verilator+rand+reset+2` fills every variable that has no initial value. The bench may not reach inside the design (the sign-off design check refuses a hierarchical reference), so the fill is the only way to seed the banks. The bench checks at 1 ns that m_axis_tdata, a register without reset, is not all zeros. Gate-level runs add their own fill after the run's plusargs, and it takes precedence over ours.

We measured the fill once on a traced copy of the bench with the release 1.0 RTL, with seeds 11 and 12 against all zeros and all ones:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - State
     - Bits
     - Start under the fill
   * - Flip-flops after Yosys proc
     - 5,165
     - 4,813 are random. 352 stay zero: the output registers of history_port (read_data, read_data_valid) and mac_lane (result, result_job, result_valid, result_high, tap_high, tap_previous), which the top connects to slices of packed arrays.
   * - Register file, of the above
     - 1,280
     - All random, with a different value in every entry.
   * - History and sum banks
     - 6 x 65,536
     - Random, but Verilator draws one 64-bit word for each bank and repeats it at every address.

Two faults made by hand in a scratch copy of the RTL show what the fill adds. A sum update that adds on the first release of a window passes reset_random from zeros and fails it with the fill. A refill that keeps history from before the channel's start passes fast_input from zeros and fails it with the fill.

The RTL assertions wait for a registered reset (section "Assertions in the RTL"), so a random start cannot fire them, and the bench keeps them on from time 0.

Assertions in the RTL
---------------------

The assertions hold on functional state only. Each unit keeps a flag, `checks_on`, which starts at 0, is cleared while scan_en is high and is set by the first registered reset after power-up or a shift, and every assertion is guarded by it.

- A refill never reads a word while a write to one of its window slots is pending (history_port).
- A bank read reaches the register file within 4 edges, and a lane's last register-file read reaches the bank write within 7 (window_refill, result_writeback).
- At most one child write a cycle; the band accumulator's queue never overflows; a band-0 sample always finds a reserved output entry.

Scan shift
----------

The run scan_shift applies shift items (item kind 02 in "Test cases of burdekin") in the middle of traffic. The testbench lowers m_axis_tready before scan_en rises and keeps it low until the reset after the shift has ended, with s_axis_tvalid low, so no transfer completes on either stream. scan_en falls in the cycle in which rst_n goes low for one cycle. The records of a segment ended by a shift are checked as a prefix, as for any reset, and the last segment is checked in full.

In the RTL scan_in reaches no flip-flop, because the chains are stitched at placement and the RTL ties scan_out low. There a shift opens every clock gate and lets the logic run on with both streams idle, and the assertions must stay quiet through it. The final netlist shifts scan data through every flip-flop, the output registers included, so the testbench does not judge the result-stream protocol on edges whose outputs were loaded with scan_en high. In release 2.0's second release run scan_shift, config_after_frame and hold_reset_full passed at gate level on the synthesized and the final netlist, from three random starts and from all ones.

Model tests
-----------

tests/test_model.py holds the model to the arithmetic and the band mapping independently of the generated cases (`make test-model`).

Five lanes
----------

The five-lane build is a variant of the design (designs/burdekin_lanes5.json, which sets BURDEKIN_LANES to 5). `make bench-lanes5` runs every bench run on it through the sign-off bench check. The mutant and coverage checks elaborate the default design only, at four lanes.

Surviving mutants
-----------------

The mutant check of the release 1.1 run catches 27 of 30 mutants and 20 of 20 control mutants. The draw follows the netlist, so the survivors' numbers differ from release 1.0's. All three are out of reach of any stimulus of the four-lane design, and each stands in tb/pending with the run that it needs, since the bench is locked.

- The clock of job-table entry 6 stuck at 0 (survivor 12), and the allocation of a free entry stuck at 0 (survivor 29). At four lanes a job holds one of four register-file slots from issue until its slot is handed back, and each pair hands back at most once every 15 cycles, so at most six jobs are in flight and entries 6 and 7 are never written. At five lanes up to eight are in flight. In release 1.0 the same reach left parent bit 36 of entry 6 and the allocation of entry 7 alive, and hand-made copies of those two mutants in a scratch five-lane build failed the workload, fast_input and single_channel runs.
- The node base of level 0 in the write-back's address (survivor 13). Jobs carry levels 1 to 7 only, so the write-back never looks up level 0.

The window-number bit that survived in the first run is caught by the window_numbers run, which takes 64 windows with every channel off for the first 60 (a frame every 5.5 cycles).

A mutant check of the five-lane variant (`signoff run signoff/burdekin.toml -D design=designs/burdekin_lanes5.json --only mutants`, run by hand, not in CI) draws other mutants and passes its bars with two survivors, both open:

- Bit 1 of the channel compare in the parent check stuck at 0. The same mutant is caught by mask_drain at four lanes. At five lanes it survived every run, including single_channel with channel 7 alone, so another wait in the scheduler may cover the missed compare there; this has not been worked out.
- The kept-node count of level 5 in the solo-lane selection. The mutant sends the single-child job of level 5 to a pair instead of the solo lane, and the write-back still drops the child that is not kept, so no result changes.

Window-start hold
-----------------

The window-start hold (specification, section "Releases") has three bench cases, `hold_stall`, `hold_fast` and `hold_reset`, and three RTL assertions in the scheduler. They came with release 1.2, as a patch on release 1.1, and are part of the sources from release 2.0:

- `window_start_full`: no window starts while the pending copy is full.
- `hold_blocks_starts`: `window_hold` is low while the pending copy is full.
- `pending_after_reset`: the copy is empty while no frame has been taken since reset.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Design review
   * - hold_stall
     - 2,049 frames, one every 200 cycles, windows of 512 frames with masks FF, 00, 00 and FF. `m_axis_tready` is low for 240,000 cycles from window 0's first RMS record, until about frame 1770. The frame that starts window 3 must wait for the pending copy, and every record of windows 0 and 3 must arrive.
     - E1
   * - hold_fast
     - The same windows with frames back to back and `m_axis_tready` high.
     - E1
   * - hold_reset
     - The windows of hold_fast up to frame 1540. Frames 1537 to 1540 fill the input queue of eight beats behind the frame that starts window 3, and a mode-3 reset of one cycle comes about a third of the way through its wait, with s_axis_tready low. A second segment of 1,025 frames with all channels on and marks at frames 512 and 1024 must deliver every record of its windows 0 and 1.
     - E4
   * - hold_reset_full
     - As hold_reset, with other seeds.
     - E4

The bench fails each of these runs if the frame that starts window 3 is offered after window 0's last RMS record has arrived, since the case would then miss the hazard. In hold_reset and hold_reset_full it also checks the reset edge: the frame that starts window 3 must have transferred, `s_axis_tready` must be low and at least one RMS record of window 0 must still be outstanding. On release 1.1's RTL all four fail on `readout_overrun` (run records of release 1.2 for hold_stall and hold_fast, and of release 2.0's second release run for the two reset cases). With that assertion removed the bench still fails hold_stall and hold_fast on a stimulus item that is never taken, and the two reset cases because `s_axis_tready` never falls for their reset, since release 1.1 takes the frame at once.

A configuration takes at most 12 bench runs. design.json therefore holds `hold_stall`, `hold_fast` and ten earlier runs, and six more run from a second design description, designs/burdekin_more.json (`make bench-more`): `single_channel`, `fast_input`, `hold_reset`, `hold_reset_full`, `config_after_frame` and `scan_shift`. `make signoff` runs those six with the bench and at gate level on the synthesized and final netlists. Coverage, mutants and gate-level simulation in the main sign-off use the twelve runs of design.json. The five-lane variant runs its ten earlier runs and `config_after_frame`.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Configuration
     - Runs
     - Simulation on RTL, 4 runs at a time (s)
   * - design.json
     - 12
     - 32.6
   * - designs/burdekin_more.json
     - 6
     - 11.7, of which hold_reset_full 2.4, config_after_frame 1.9 and scan_shift 1.9
   * - designs/burdekin_lanes5.json
     - 11
     - 33.6 and 38.5 in two runs, of which config_after_frame 2.5

Gaps
----

- No run crosses window 255 to window 0, which takes about 51 s of 200 ms windows. The pending readout copy is enabled by `window_start` with the reset flag `first_frame` clear, not by a count (design review, row G3), but no run shows it at the wrap.
- hold_reset and hold_reset_full differ only in their seeds. With two beats to a frame, eight queued beats are four whole frames, so in both the beat that waits through the reset is the first of a frame, and no run resets the hold with half a frame in the queue.
- The bench shifts at the functional clock period, not at the 40 ns of scan shift.
- No run reaches the state of design review row E2, which the RTL appears not to allow (the row gives the argument and the probe runs).
