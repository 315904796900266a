Specification of burdekin
=========================

burdekin is the supraharmonic analyzer of the power-quality recorder. It splits eight channels of 512 kS/s samples (four voltages, four currents) into 76 bands of 2 kHz between 0 and 152 kHz with a pruned wavelet-packet tree, and reports the RMS value of every band and channel once per window that the frequency tracker marks. It also returns the samples of the 0 to 2 kHz band. It is a hard macro in IHP SG13G2 on one 102.4 MHz clock, shared with the acquisition hub, so a frame (one sample of every channel) arrives every 200 cycles.

The ports, stream formats and records are given in the interface note (Interface of burdekin). This note gives the arithmetic, the schedule and the structure behind them.

Filter bank
-----------

Number formats
~~~~~~~~~~~~~~

- An input sample is 16-bit two's complement and gains four guard bits: it is sign-extended to 20 bits.
- Taps are signed Q1.15. The store keeps the 16 low-pass taps h[0..15]. The high-pass taps are the alternating flip, g[k] = (-1)^k h[15-k], formed on read as 17-bit values (the flip of -32768 is +32768).
- A filter output is the sum of 16 products of a 20-bit sample and a 17-bit tap in a 40-bit accumulator, rounded half up and saturated to 20 bits: y = sat20(floor((acc + 2^14) / 2^15)), with sat20 limiting to -524288 .. 524287. The accumulator cannot overflow: 16 x 2^19 x 2^15 = 2^38.

Tree
~~~~

Level 0 is the input. Level L (1 to 7) runs at 512 / 2^L kS/s, and its node of frequency index f covers f x 256/2^L to (f+1) x 256/2^L kHz. Only nodes below 152 kHz are kept:

=====================  ===  ===  ===  ===  ===  ===  ===  ===
Level L                0    1    2    3    4    5    6    7
=====================  ===  ===  ===  ===  ===  ===  ===  ===
Nodes kept, K(L)       1    2    3    5    10   19   38   76
=====================  ===  ===  ===  ===  ===  ===  ===  ===

A parent of frequency index p at level L-1 has the children 2p and 2p+1 at level L, and each is computed only if it is kept (index below K(L)). Because the high-pass branch mirrors the spectrum at decimation, the low-pass filter gives child 2p when p is even and child 2p+1 when p is odd, and the high-pass filter gives the other. In other words, the natural index n of a node (its path of low and high steps, first step as the top bit) is the Gray code of its frequency index: n = f xor (f >> 1). A 9 kHz tone lies in band 4 (8 to 10 kHz), which is natural node 6.

Each parent sample pair gives one sample of each child. Level L is released at every frame c with (c+1) mod 2^L = 0, and that release computes child sample m = (c+1)/2^L - 1 of every kept node of level L, for every enabled channel:

    y[m] = sat20(floor((sum over k = 0..15 of t[k] x[2m+1-k] + 2^14) / 2^15))

where t is h or g and x is the parent's sample sequence. Parent sample j of level L-1 is produced at frame (j+1) 2^(L-1) - 1, and counts as zero when j < 0 or when it was produced before the channel's start frame. A channel starts at frame 0 after reset, and at the first frame of a window in which it is enabled after being disabled in the previous window.

The taps and the channel mask of a release are those of the window that holds its release frame.

Work per frame
~~~~~~~~~~~~~~

A job is one parent's window of 16 samples, filtered by both tap sets. Per channel, a level-L job falls due every 2^L frames for each of the K(L-1) parents, which gives 0.5 + 0.5 + 0.375 + 0.3125 + 0.3125 + 0.2969 + 0.2969 = 2.594 jobs per channel and frame, or 20.75 jobs per frame for eight channels. A job takes a lane pair for 16 cycles, so two pairs offer 25 jobs in the 200 cycles of a frame, and the lanes are 83% busy. Three parents (at levels 1, 2 and 4) have only one child kept, which makes 3.25 jobs per frame that need one lane only.

Band sums and RMS
-----------------

Level 7 gives each band f (0 to 75, covering 2f to 2f+2 kHz) one sample every 128 frames. For every window w, channel and band, the block keeps the sum of the squares of the level-7 samples whose release frame lies in w, on 64 bits (modulo 2^64). The first level-7 release of a window writes the square instead of adding it.

N(w) is the number of level-7 releases (frames 127 mod 128) in window w, saturating at 65535. The RMS value of a band is

    rms = floor(sqrt(min(floor(sum / N(w)), 2^39 - 1)))

The cap at 2^39 - 1 never acts for a window of at most 65535 level-7 releases (16.4 s), because each square is at most 2^38. It keeps the root within 20 bits in longer windows, where N saturates.

Windows
-------

Window boundaries are marked by the hub on a frame's first beat. A mark is taken only if the current window already holds at least 512 frames; an earlier mark is ignored (interface note, section "Windows").

Minimum window length
~~~~~~~~~~~~~~~~~~~~~

A window's readout must end before the next window ends, or the level-7 release that would reuse its sum bank waits and the input is throttled. The readout of window w starts when w has ended and its last level-7 job is done, which is the level-7 response time after its last release. The plan's schedule gives a response of about 56 frames after the 128-frame burst; the workload run measures it (FIGURE level7_response_frames). The readout then computes 608 RMS values at about 62 cycles each (39 quotient bits and 20 root bits, one a cycle, and a few cycles of transfer), or 37,700 cycles, which is 189 frames. Response and readout together take about 250 frames. A window of 512 frames covers this with a margin of about 2, and holds exactly four level-7 releases, so N is never below 4. The same bound keeps every job of window w-1 finished before window w+1 starts, so two tap sets and two masks (current and previous) always suffice.

Windows of 200 ms, as the frequency tracker makes them, hold about 102,400 frames and 800 level-7 releases.

Scheduler
---------

Releases
~~~~~~~~

Each level keeps one release at a time: its frame, its window, and the position of its next job. Jobs of a release step through the parents in frequency order, and for each parent through the channels in the order 0, 2, 4, 6, 1, 3, 5, 7, leaving out channels that the release's mask disables. Consecutive jobs therefore fall on different history banks.

A release of level L becomes active once the release of level L-1 for the same frame has issued all its jobs. Among active releases, the lowest level always issues first, at job granularity (rate-monotonic priority). A release issues its jobs in order. Its next job waits while its parent node is still being computed: from the issue of the job that produces the parent's newest sample until that sample's bank write is clocked. The input sample of a frame counts as being computed until its bank write is clocked.

A frame is taken only when, for every level that it releases, the previous release of that level has finished all its jobs (bank writes included). Otherwise `s_axis_tready` is low until it has. This protects the history: the parent window of a level-L job is overwritten only three parent samples later. At one frame per 200 cycles it never happens, because the periods are harmonic and the load is 83%.

A band-0 job (level 7, parent 0) is issued only against a reserved entry of the output buffer. The first level-7 release of a window waits until the readout of the window that last used its sum bank (two windows earlier) has ended. Both waits end, after a long stall of the result stream, in back-pressure on the input and never in a lost value.

A window's end loads the pending readout copy (window number, N and mask) and marks the window's sum bank as owed a readout. The frame that starts a window is therefore not taken while the copy still holds a window whose readout has not begun (`pending_valid`), and `s_axis_tready` falls once the input queue is full. The copy is empty after reset, so window 0 never waits. Engines keep starting jobs during this wait (`window_hold` stays low while `pending_valid` is set), because the readout that empties the copy can depend on band-0 jobs that are issued but not started and that hold output entries. Once the copy is taken, the frame waits as before for the engines to stop reading taps. At one frame per 200 cycles with channels enabled, the copy is taken about 56 frames after each window end and the wait never happens. It matters when windows with mask 0 follow each other faster than a readout (37,700 cycles), either because the result stream is stalled or because frames arrive faster than one per 200 cycles.

Input queue
~~~~~~~~~~~

Every beat is registered at its pin and then queued, eight beats deep, until the parser takes it. The parser stops while a complete frame waits to be taken and while that frame's bank writes are pending, so the beats behind the frame wait in the queue. A window-start frame waits until the engines stop reading taps, which takes up to one job's 16 tap reads, and a configuration packet of five beats can follow it at once. Because `s_axis_tready` is registered, the queue must hold those five beats, the beat in the pin register and the one that may transfer at the next edge with `s_axis_tready` high, which takes seven entries. The eighth is spare. A longer packet, or a second one before the next frame, can make `s_axis_tready` fall for a few cycles (interface note, section "Back-pressure").

Response times
~~~~~~~~~~~~~~

Every 128th frame releases levels 1 to 7 together, 624 jobs for eight channels. Levels 1 to 5 keep arriving while the burst is served, so level 7 finishes about 56 frames after it falls due, level 6 about 23 and level 5 about 11. Bank conflicts and dependency waits lengthen these. The workload run prints the longest level-7 response as a figure.

Window-start hold in earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 took a window-start frame whatever the pending readout copy held. With window 0 at mask 0xFF, windows 1 and 2 at mask 0 and `m_axis_tready` low from just after window 0's readout starts until after frame 1536, frame 1024 loaded window 1 into the copy and frame 1536 overwrote it with window 2. Window 1's readout never ran and its sum bank stayed owed, so window 3's first level-7 release waited for ever and `s_axis_tready` stayed low until a reset (design review, row E1). Mask-0 windows never wait for a readout, because their releases are created already issued and they produce no band-0 job. A hub faster than one frame per 200 cycles reaches the same state with `m_axis_tready` high.

The wait of the section "Releases" fixes it with two terms in `job_scheduler`:

- `frame_take` gains `!(starts_window && pending_valid)`.
- `window_hold` gains `!pending_valid`, so engines keep starting while a window start waits for the copy. Without it, a held window-start frame blocks every engine start, and a readout that waits for output entries held by issued band-0 jobs never ends.

No flip-flop or clock changes. Release 1.2 made the change as an ECO on release 1.1's final layout (two gates, one delay cell and one antenna diode, with placement and clock tree unchanged). Its script, its configuration and the patch of the RTL and tests are in commit 22c6cca, and its run record is "Release 1.2: window-start hold". From release 2.0 the terms are part of the RTL and the layout is built from it.

Data path
---------

Memories
~~~~~~~~

==============  ===================================================================  ===========
Bank            Contents                                                             Words used
==============  ===================================================================  ===========
History 0 to 3  channels 2b and 2b+1: 78 parent nodes each (levels 0 to 6), 6 words  936 of 1024
                per node, 18 samples of 20 bits, three per word
Sum 0 and 1     the 64-bit band sums of one window, by window parity                 608 of 1024
==============  ===================================================================  ===========

History address: (channel mod 2) x 468 + node x 6 + slot / 3, where node is the parent's index in level order (level 0: 0; level L, frequency f: base(L) + f, with base = 1, 3, 6, 11, 21, 40 for L = 1 to 6) and slot = (sample index) mod 18. Sample slot s of a word takes bits 20(s mod 3)+19 : 20(s mod 3), written with the bank's bit mask. Sum address: channel x 128 + band.

The banks are never cleared. A refill substitutes zero for every history sample produced before the channel's start frame, from a frame count kept for each channel, so `s_axis_tready` rises a few cycles after reset.

Pipeline
~~~~~~~~

- A refill reads the six words of the parent node, one a cycle, and writes the 16 newest samples into a free 16-entry slot of the register file, three a cycle. A history read is clocked at cycle 0, captured at the bank pins at cycle 1 with no logic before the capture register, selected and unpacked at cycle 2, and written into the register file at cycle 3. The limit is 4 cycles, and the capture register keeps the slow-corner access time of 7.3 to 7.5 ns alone in its cycle.
- A lane reads one entry a cycle into its operand register (a single-cycle read of one of 64 entries), multiplies in two stages, accumulates in one 40-bit loop that closes in one cycle, rounds and saturates in one stage, and loads its write-back register. The last register-file read of a job reaches the write-back register 6 cycles later.
- The write-back register drives the history bank through a fall-through queue, and child writes go ahead of input writes and refill reads. The two lanes of a pair write one cycle apart, and a pair does not start a job on a bank within two cycles of another start on that bank, so a child sample is written at most 7 cycles after its job's last register-file read. An assertion in the RTL holds both latency limits.
- Level-7 samples go to the band accumulator instead, which squares them and adds them to the window's sum bank by read-modify-write. Band-0 samples also go to the output buffer.
- A shared divide-and-root unit computes one RMS value at a time: a restoring division giving 39 quotient bits, then a restoring square root giving 20 bits.

Register file
~~~~~~~~~~~~~

The register file holds 16 entries of 20 bits per lane: 64 entries at four lanes, with one read port per lane and three write ports for the refill. A read port selects with two one-hot registers of its lane, an index select that rotates with the read index and a slot select loaded at the job's start. Within each slot the 16 entries are combined by AND-OR under the index select, and the slots then under the slot select, so no binary address is decoded in the single-cycle path into the operand register. Rows are clock-gated: a row's clock runs only in the cycle in which a write port writes it. Slots are allocated at refill and freed after the job's last read, so a pair computes from one slot while the next job's slot fills.

Lanes
~~~~~

`LANES` is 4 (two pairs) or 5. A fifth lane works alone and takes the jobs whose parent has one child kept. With four lanes those jobs occupy a pair, and the second lane's result is dropped.

Resets and initialisation
-------------------------

`rst_n` is registered at its pin and fanned out as a synchronous reset. One rising edge with `rst_n` low resets every control register, because all of them reset synchronously from that registered copy or from `rst_n` itself. `s_axis_tready` and `m_axis_tvalid` take `rst_n` directly, so no handshake completes after the first edge that samples it low. Initialisation needs no memory clear and ends within 4 cycles. The interface note (section "Resets") gives what is lost and how the input stream is realigned.

Errors and limits
-----------------

- Marks closer than 512 frames are ignored. Malformed packets are handled as the interface note states.
- A window longer than 65535 level-7 releases saturates N. The sums wrap modulo 2^64 only after about 2^26 releases.
- Taps that do not sum to 32768 give another DC gain. Taps that do not form an orthogonal pair leak between bands. Neither is detected.
- A configuration packet that changes the mask more than once between two marks takes the last mask, since only the pending set is written.

Clocks and modes
----------------

One clock, `clk`, at 9.765625 ns in functional mode (`func`, `scan_en` low). In scan shift (`shift`, `scan_en` high) the same port runs at 40 ns. The clock reaches 105 clock gates, 64 on the register-file rows and 41 on the register groups of the section "Clock gating", and every gate takes `scan_en` on its test enable. Full scan runs in eight balanced chains of about 700 flip-flops, stitched by placement, from `scan_in[i]` to `scan_out[i]`. No chain ends on the reset register at the pin, and every chain starts and ends on a flip-flop of the free clock, because its first and last flip-flops are port registers.

Shift mode leaves `scan_en` free, with no case analysis, so the turns from shift to capture and back are timed. The port keeps its shift budget (10 ns of maximum and 0 ns of minimum input delay) to the scan enable of every scan flip-flop and the test enable of every clock gate, and both data inputs of every flip-flop are timed at the 40 ns period. Functional mode holds `scan_en` low. On the release 1.0 database (`signoff run signoff/burdekin.toml --only timing` with this shift SDC) the worst setup from `scan_en` was +24.54 ns at slow, and its worst hold +0.130 ns at fast (into `u_window_refill/entry_a[9]`), where the fan-out tree adds 0.28 ns and the capture register is clocked 0.22 ns after the reference register. The flow needs no change, since its SDC leaves `scan_en` free with a 3.9 ns budget at the functional period and repairs both.

Port budgets (func): the sample stream has 3.9 ns of input and output delay because the hub abuts the block; the result stream 4.4 ns, because it passes the hub's write arbiter; `rst_n` 4.9 ns of input delay. Uncertainty is 0.3 ns for setup and 50 ps for hold, with 5% on-chip variation, at the slow corner (1.08 V, 125 C) and the fast corner.

Clock gating
~~~~~~~~~~~~

Release 1.0 gated only the 64 register-file rows (1,280 flip-flops) and drew 61.7 mW at the sustained workload, of which 28.0 mW went to the clock tree and 21.4 mW to the registers. The other 4,355 flip-flops took every clock edge, although most of them load in a few percent of the cycles. We therefore gate every register group that loads seldom, and leave the lanes and the refill pipeline, which work in most cycles, on the free clock.

Every gate is a `clock_gate` (sg13g2_slgcp_1) with `scan_en` on its test enable, so every gated clock runs in scan shift. A gate's enable is sampled by the cell's latch while `clk` is low, so it must settle before the rising edge at the gate. Gates are instantiated in the unit that owns the registers and placed among them. Three rules hold for every group:

- A group with a reset value has `reset` in its enable, so one edge of the registered reset still loads it.
- A group without a reset is read only while a flag that is reset says that it holds valid data, so a closed gate never hides stale data.
- A register loaded by its stage's valid keeps its own content while the stage is empty. This content is never read, because every reader of the stage qualifies it with that valid.
- Flags, busy bits, counters and pointers that other events change stay on the free clock with their synchronous reset. In the scheduler these are the release flags and outstanding counts, the job table's valid bits, the queue pointers and the refilled count. Only the fields written at a creation or an issue are gated.

Where a group's enable is exactly its load condition, its recirculating multiplexers go away. Where a group has several load conditions, the gate opens on any of them and the register keeps its multiplexer.

=================  =============================================  ======  ===============================================================
Unit               Group                                          Flops   Gate enable
=================  =============================================  ======  ===============================================================
coefficient_store  `taps_pending`, one gate per group of 4 taps   4 x 64  `reset`, or a tap beat of that group (`config_tap_write`)
coefficient_store  `taps_current`, `mask_current`                 264     `reset` or `window_start`
coefficient_store  `taps_previous`                                256     `reset` or `window_start`
band_accumulator   update queue, one gate per entry               4 x 33  `sum_valid` with the write pointer at the entry
band_accumulator   issue stage                                    32      `queue_pop`
band_accumulator   squarer stage 1                                71      `issue_valid`
band_accumulator   squarer stage 2                                51      `product_valid`
band_accumulator   write stage                                    75      `add_valid`
job_scheduler      frame-take registers (frame and window         187     `reset` or `frame_take`
                   counters, next slots, start frames, maturity)
job_scheduler      release head and copies of one level           7 x 47  a release created at `frame_take`, or an issue from that level
job_scheduler      job table fields of one entry                  8 x 26  an issue into that entry
job_scheduler      issue registers and ready-queue entries        80      `issue_fire`
job_scheduler      refill request registers                       26      `issue_valid`
job_scheduler      pending readout copy                           32      `window_start` with `first_frame` clear
job_scheduler      readout copy                                   32      `readout_ready`
rms_engine         readout copy, counters and arithmetic          130     `reset`, `readout_start` or a busy engine
result_output      output register and record type                56      `reset`, a push or an occupied second entry
result_output      second entry                                   56      a push
history_port       capture register, one gate per history bank    4 x 60  a read clocked at the macro at the last edge
=================  =============================================  ======  ===============================================================

The table gates about 2,500 flip-flops behind 41 new gates. The lanes (696 flip-flops in four lanes), the refill pipeline (about 130), the sample input (about 735, of which 536 in the input queue), the sum banks' capture registers (128) and the small control registers stay on the free clock. The lanes compute in about 83% of the cycles, so gating them would save little and would put a gate into the accumulate loop's clock.

The history banks' capture registers keep their rule of no logic in front of the data input, because the gate acts on the clock, and each capture gate is enabled by the bank's own flag of a read clocked at the macro. The sum banks' capture registers were gated in the same way at first. The tree builder then clocked them 0.8 ns before their bank, and the read of sum bank 0 missed setup by 0.122 ns after the repair at the clock tree (design review, row G4), so they stay on the free clock. This gives up about 0.7 mW.

The output register's enable does not use `m_axis_tready`, which arrives late, and the register keeps its multiplexer on the pop.

The sample input was gated in the same way at first, with its pin registers, beat queue and frame registers behind six gates. Its pin registers are port registers, which sign-off holds within 0.5 ns of the mean clock arrival, and behind their gate they came 0.587 ns late. Its queue and frame registers stand next to their loads across the core, and their gated trees left clock pins at up to 330 ps at slow before the ECO and 169 ps at typical after it (design review, row G5). The sample input therefore stays on the free clock, which gives up about 2.7 mW.

The release head of a level is its parent, index, mask, window, frame and newest and child slots. The job table fields are the channel, level, parent, child slot, window and first flag. The ready-queue entries are the job, slot and solo flag.

The banks' clock pins join the free tree only. The step that hangs them on the tree walks it through buffers from `clk` and never below a gate, and a check after it fails if a gate stands between `clk` and a bank's clock pin.

Expected saving. In release 1.0 a free-running flip-flop drew about 3.9 uW at the workload and a gated register-file flip-flop about 1.25 uW. The run record "Workload power by register group" gives each group's load fraction, register power and share of the clock tree. For the groups of the table whose load fraction it resolves, it expects 15.4 mW. The band accumulator's stages and the history captures have no mapped valid there. With the sum banks' captures they held 771 flip-flops and 5.7 mW of clock-driven and leaf clock power, and they load in a few percent of the cycles (the history captures in about 16%), so the gated ones add about 3.5 to 4.5 mW. A gate costs about 2.4 uW. We expect 17 to 19 mW in all, which brings the block to about 43 to 45 mW.

Measured. With the sample input left on the free clock, the release 1.1 run draws 39.30 mW at the workload: 16.35 mW in the clock tree, 11.88 mW in the registers, 9.52 mW in the logic and 1.54 mW in the banks (run record "Release 1.1: clock gating"). The registers arrive over 1.516 ns at slow, against 0.662 ns in release 1.0, because the gated registers sit one gate and one tree deeper than the free ones. The section "Clock tree" gives how the port registers are kept near their mean.

Clock tree
~~~~~~~~~~

Apart from the next paragraph, the figures of this section are those of release 1.0, before the clock gates of the section "Clock gating". Release 1.1's arrivals and slews are in the integration notes (section "Insertion delay") and its run record.

`clk` drives two trees of sg13g2_buf_16 that the tree builder balances against each other at the root: one to the free registers, and one to the 105 clock gates, below each of which a tree of its own reaches the gated registers. The gates are clustered eight at a time within 100 um, as the registers are. Single buffers are added on some branches near their loads or beyond a bank. Sign-off holds the 200 port registers within 0.5 ns of their mean clock arrival, and every register within 1.2 ns of it in shift mode, where `scan_en` reaches them all. Once the tree and these buffers are in, a free port register more than 0.15 ns late at slow moves to the latest tree net within 300 um (600 um where the whole region is late) that is not late, and a port register more than 0.15 ns early gets sg13g2_buf_4 cells in front of its clock pin. In release 1.1 this moved 4 registers and put 23 buffers in front of 12. On the release database the port registers lie within 0.136 ns of their mean at slow, and every register within 1.068 ns of it (design review, row G6).

In release 1.0, `clk` drove one tree of sg13g2_buf_16, at least 19 cells deep from the pin to a register, with single buffers added on some branches near their loads or beyond a bank. The six banks' clock pins are held off the tree while it is built. Each then joins the net one buffer above the nearest leaf that has room, which brings its clock about one buffer delay earlier than on the leaf. In the release run every bank found room there.

We measured the tree of the release run at commit 7c8065b (run record "Third pass and release run", section "Release run") on its final layout (build/flow/results/ihp-sg13g2/burdekin/eco/6_final.odb) with sign-off's extraction (build/signoff/full/parasitics), in func mode with propagated clocks and one corner per session, using scripts/clock_paths.tcl. The arrivals below are nominal, without derates.

==========================  ==========================  ==========================
Clock arrival (ns)          Slow corner                 Fast corner
==========================  ==========================  ==========================
5,634 registers             2.488 to 3.149, mean 2.784  1.110 to 1.436, mean 1.239
Spread                      0.662                       0.327
History banks 0 to 3        2.786, 2.967, 2.786, 2.904  1.275, 1.323, 1.274, 1.344
Sum banks 0 and 1           2.514, 2.549                1.124, 1.144
==========================  ==========================  ==========================

Sign-off reports the same spread (clock_skew_ns 0.662) and the same mean arrivals (2.784 ns at slow, 1.239 ns at fast). The project's skew check (make check-clock-skew) agrees within 1 ps, with 0.662 ns at slow and 0.327 ns at fast, and places the banks between 2.514 and 2.967 ns at slow. It read 0.620 ns at slow in the earlier run because it then timed every corner on the typical extraction with the kit's own Liberty release. It now reads each corner's own extraction with the flow's Liberty, as this measurement does.

The table gives the worst path of each class. Launch, capture and skew (capture minus launch) are as timed, with the 5% derates on the late and early side, and CRPR is the common path pessimism given back. Nominal skew leaves the derates out. Data is the delay from the launch clock pin to the endpoint.

===========================================  =====  ======  =======  ======  =======  =====  =====  =====
Path class (worst path)                      Check  Launch  Capture  Skew    Nominal  CRPR   Data   Slack
===========================================  =====  ======  =======  ======  =======  =====  =====  =====
Register-file row to operand                 slow   2.857   2.764    -0.093  +0.189   0      6.105  2.880
Read select to operand                       slow   3.026   2.755    -0.271  +0.018   0.053  8.485  0.417
Coefficient store to tap                     slow   3.136   2.869    -0.267  +0.033   0.053  7.136  1.771
Tap select to tap (block's worst)            slow   3.020   2.869    -0.151  +0.144   0.154  9.024  0.101
History bank 1 read                          slow   3.115   2.762    -0.353  -0.059   0.235  8.010  0.991
History bank 3 read                          slow   3.049   2.734    -0.315  -0.026   0.121  8.302  0.608
Sum bank 0 read                              slow   2.640   2.374    -0.266  -0.015   0.153  8.600  0.376
Register-file row to operand, hold           fast   1.116   1.391    +0.275  +0.150   0      0.463  0.240
History bank 1 write, hold                   fast   1.140   1.389    +0.249  +0.123   0.053  0.670  0.050
History bank 3 write, hold (block's worst)   fast   1.118   1.411    +0.292  +0.166   0.023  0.632  0.036
===========================================  =====  ======  =======  ======  =======  =====  =====  =====

Against the registers that capture their read data, four banks are now clocked early and two late, at slow:

- History banks 0 and 2 are clocked before all 60 and 57 of their 60 capture registers (median 0.148 and 0.156 ns), and sum banks 0 and 1 before 63 and 64 of their 64 (median 0.115 and 0.136 ns).
- History bank 1 is clocked after all 60 of its capture registers (median 0.054 ns). Its clock pin had 154 ps of slew on the net it joined, so the ECO gave it a sg13g2_buf_4 of its own (eco_clock_027391), and the bank is 22 cells deep against 20 for the other history banks. It is clocked 0.021 ns later than in the earlier run.
- History bank 3 is clocked after 38 of its 60 capture registers, with a median lag of 0.017 ns, where the earlier run had it after 51 of them with a median lag of 0.107 ns.

Against the registers that write them at slow, the sum banks are clocked before every one of their 77 writers (median 0.146 and 0.101 ns), and history bank 2 before 72 of its 133 (median 0.092 ns). History banks 0, 1 and 3 are still clocked after most of their writers. At fast they trail by a median 0.093, 0.146 and 0.150 ns (79, 130 and 132 of 133 inputs), where the earlier run gave 0.149, 0.126 and 0.179 ns (116, 103 and 133).

The earlier figures are those of the run at commit 51e0aa5, on its own final database and extraction, in which every bank sat on its nearest leaf.

==================================================  ====================  ====================
Bank figure                                         Run at 51e0aa5        Release run
==================================================  ====================  ====================
History banks 0 to 3, arrival at slow (ns)          2.923, 2.946,         2.786, 2.967,
                                                    2.922, 3.009          2.786, 2.904
Sum banks 0 and 1, arrival at slow (ns)             2.634, 2.682          2.514, 2.549
History bank 0, read setup slack at slow (ns)       0.729                 0.896
History bank 3, read setup slack at slow (ns)       0.439                 0.608
Sum bank 0, read setup slack at slow (ns)           0.432                 0.376
History bank 2, write hold slack at fast (ns)       0.092                 0.093
History bank 3, write hold slack at fast (ns)       0.121                 0.036
Write setup slack at slow, all banks (ns)           2.8 to 5.9            2.720 to 6.053
==================================================  ====================  ====================

Read setup slack rose where a bank now leads its capture registers. History bank 0 gained 0.167 ns and bank 3 0.169 ns. Sum bank 0 lost 0.056 ns although its worst nominal skew improved from -0.122 to -0.015 ns, because its worst read path is 0.140 ns longer. Write hold slack did not improve. History bank 3 fell from 0.121 to 0.036 ns at fast, on `u_result_writeback/child_address[2]` into A_ADDR[2] with +0.166 ns of nominal skew. This is the block's worst hold path, and sign-off's hold slack is the same 0.036 ns. The write hold slack of history banks 0 to 3 ends at 0.036 to 0.093 ns, with the hold buffers on the banks' inputs making up the late clocks.

The skew costs slack in other places too:

- On the lane paths the loss comes from the derates on unshared branches, not from nominal skew. The block's worst setup path (0.101 ns, as in sign-off) runs from lane 3's `tap_high` through the coefficient store into `tap[15]`. It has +0.144 ns of nominal skew, but the derates add 0.144 ns to its launch and take 0.151 ns from its capture, and CRPR gives back only 0.154 ns, because the two branches part at the second level of the tree. The read-select paths into the operand registers get back only 0.053 ns and lose 0.236 ns.
- At fast, 75 of the 80 operand registers are clocked after their register-file row (median 0.098 ns), which costs read hold.

At slow, 36 of the 80 operand registers are clocked before their row (by up to 0.357 ns), which is harmless against 2.880 ns of read slack. The read setup of history bank 1 and the write hold of history banks 0, 1 and 3 would gain most from an earlier bank clock.

Floorplan
---------

The die is a 1.6:1 rectangle sized for 53% starting utilization. The six banks take 1.584 mm2. With about 0.68 mm2 of standard cells (4,950 scan flip-flops of 63.5 um2, about 720 hold buffers on the banks' data and mask inputs, whose hold time is 1.05 ns at the slow corner, and about 860 tie cells on the BIST inputs), the core is about 2,615 x 1,635 um. The first synthesis sets the real size.

- History banks 0 and 1 stand flush with the north core edge with their pins facing south. Banks 2 and 3 stand below the engine band, mirrored so that their pins face north. The banks of a row are 200 um apart, and no cells stand in the channel between banks 2 and 3: that channel carries most nets between the south logic and the engine band, and at 100 um global routing overflowed at both its ends.
- The engine band, about 450 um high between the two history rows, holds the register file and the lanes at its centre, in a placement region, and each bank's capture registers along its pin edge. Channels along every bank's pin edge are kept clear of other cells.
- The region steers global placement only and is released before legalization. Kept through the later steps, it raised the hold buffers at the clock tree from 213 to 533 and stopped the legalization there on a register-file row-clock buffer that the tree builder places outside the group (DPL-0036). Layouts with the lanes on both sides of the register file shortened its read by 2.2 ns of slack at global route, but lengthened the paths of every unit that talks to all lanes, so the lanes stay together east of the register file (run record "Engine cluster").
- Sum banks 0 and 1 stand in the south-west and south-east corners, pins facing north. Between them, next to the stream pins, lie the sample input, the band accumulator, the RMS engine and the result output.
- Pins: the streams, `clk` and `rst_n` on the south edge in the hub's order (integration notes), scan ports on the west edge.
- Signals use Metal1 to Metal5. The banks block Metal1 to Metal4, so only Metal5 crosses them.

Antenna diodes at the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check sees neither the metal and gates inside an SRAM nor the layer at which a driver joins a net. On the GDS, a driver or diode protects a gate only from the metal layer that joins them, and the SRAM's abstract gives its inputs a cumulative ratio of up to 70.2 inside the macro (ANTENNAMAXAREACAR), against the limit of 200. So a bank input whose route climbs above its Metal2 pin on the way to its driver, or a cell input that a bank output drives over such a route, can break the rule where the router's check passes.

- Every bank input has a sg13g2_antennanp diode in the first row beyond its pin channel, straight out from the pin: 286 inputs per bank, the BIST inputs on their ties included, 1,716 in all.
- Every cell input that a bank output drives has one beside its cell, 368 in all.
- The clock-tree stage adds them after the tree is built and the port registers' clocks are balanced, and before its timing repair, which sees their load (flow/macro_diodes.tcl). Its detailed placement puts them on free sites, and the stage reports how far each lies from the pin or cell that it protects.
- The project's own check runs the kit's antenna deck on the final GDS, changed so that a diffusion protects a gate only from the metal that joins it (scripts/check_antenna_gds.py, `make check-antenna-gds`, part of `make signoff`).

Spare cells
~~~~~~~~~~~

From release 2.0 the block carries a pool of spare cells, so that a late fix can be a metal-only ECO that keeps every base layer. The pool takes about 20,000 um2, about 2% of the standard-cell area, in about 80 to 100 groups. A group holds the cells that fixes in this design use most, chosen from the synthesized netlist's cell mix (of its 44,918 logic cells, two-input NAND gates are 35%, two-input NOR gates 15%, AND-OR-invert and OR-AND-invert gates 15%, buffers 10%, inverters 9%, XOR and XNOR gates 8% and two-input multiplexers 0.5%, in the synthesis of release 1.2's RTL):

=====================  =====  ==========  =============================================
Cell                   Count  Area (um2)  Use
=====================  =====  ==========  =============================================
sg13g2_nand2_1         2      14.5        logic
sg13g2_nor2_1          2      14.5        logic
sg13g2_inv_1           2      10.9        logic, polarity
sg13g2_buf_2           1      9.1         drive, a long new net
sg13g2_a21oi_1         1      9.1         AND-OR-invert, the frame-take style of term
sg13g2_o21ai_1         1      9.1         OR-AND-invert
sg13g2_mux2_1          1      18.1        a select
sg13g2_xor2_1          1      14.5        a compare bit
sg13g2_dlygate4sd1_1   1      14.5        hold, as in release 1.2's ECO
sg13g2_antennanp       2      10.9        a diode for a rerouted net
sg13g2_sdfrbpq_1       2      127.0       a state bit, with scan
sg13g2_tiehi           1      7.3         ties of the group
sg13g2_tielo           1      7.3         ties of the group
=====================  =====  ==========  =============================================

A group has 252.2 um2 of spares and 14.5 um2 of ties. The diodes are there because a rerouted long net can break the antenna rule, as release 1.2's did, and a new diode would change the base layers.

Placement:

- Grid groups stand on a regular grid over the core. flow/spares.tcl tries grids near the core's aspect around the pitch that would put 72 points on free rows, and keeps the one that places nearest to that count. On release 2.0's netlist that is 17 x 10 points at a pitch of 157.3 x 167.1 um, of which 74 take a group (9 of them moved by more than a row) and 96 are dropped over the banks and their channels. Two more groups stand inside each control unit's bounding box at global placement (job_scheduler, sample_input, result_output, rms_engine and coefficient_store), at the centres of the two halves of its cells, where a functional fix is likeliest. That makes 84 groups: 1,344 spare cells and 168 ties, 21,185 um2 of spares, 2.4% of the 0.87 mm2 of standard cells at global placement.
- None stands in a macro's halo, a bank's pin channel or the register-file region, where they would take the room of the critical paths. The halos and channels have no rows (flow/keepouts.tcl), and the register-file region is the engine region of global placement together with the bounding box of the register file's cells, widened by 40 um because hold repair later adds buffers under the register file's name up to 31 um beyond it. A grid point that falls in a keep-out moves to the nearest free spot within a third of the pitch, or is dropped. Every position is found by query from the database (core box, macro boxes, rows, the engine region and unit bounding boxes at global placement), never from fixed coordinates.
- flow/spares.tcl inserts and places the groups after global placement and before detailed placement, so that legalization, the clock tree, routing and fill all see them, and the flow saves a database after it.
- Names give the group and kind: `spare_<group>_<kind>_<index>`, with groups `g00`, `g01` and so on for the grid and `job_scheduler0`, `job_scheduler1` and so on for the units, and kinds nand2, nor2, inv, buf, aoi21, oai21, mux2, xor2, dly, diode and sdff. The ties are `spare_<group>_tiehi` and `spare_<group>_tielo`.

Connections:

- Every spare input is tied to its group's tie cell at its inactive value. The flip-flops take D, SCD and SCE low and RESET_B high. Every output is left unconnected.
- The spares and their ties are dont_touch, so that repair and buffering leave them alone. The flip-flops are the exception. Their clock pins take the free clock from the tree, the one exception to the tie rule, so that the tree is balanced with them in it and a fix that brings one into use changes no clock wiring. They are left free of dont_touch, because the tree builder stops on a dont_touch sink (ODB-0370).
- The spare flip-flops hold no state, so they stay out of the scan chains, which are stitched before they exist. The eight chains keep every functional flop and stay balanced within one flop. A fix that uses a spare flip-flop for a state bit adds it to a chain in the same ECO, so full scan is kept.
- The floorplan, scan-shift and clock checks know the spares by name and count them apart. The project's spare-cell check counts the groups and cells by kind and unit region, and fails on a spare input that is not on a tie (clock pins aside), an output that has a load, a spare inside a keep-out, a spare flip-flop on a chain, or a group that lacks a kind.

Use in an ECO. A metal-only ECO finds the nearest group by query (`spare_*_<kind>_*` near the logic that it changes), disconnects the chosen spare's inputs from the ties, connects them and its output to the nets of the fix, and routes the changed nets again on the metal and via layers alone. Sign-off's frozen check then compares the base layers with the start (keep = base_layers). A spare that is used drops out of the spare-cell check's count.

Power grid
~~~~~~~~~~

The grid is Metal1 rails joined by via stacks to vertical TopMetal1 straps (6 um every 75.6 um), which are also the block's supply pins. The chip's TopMetal2 straps cross them and feed the block at every crossing. TopMetal2 belongs to the chip and carries nothing of the block. VDD!, VDDARRAY! and VSS! have their own global connections.

Metal5 carries straps only over the banks. A bank's supply pins are vertical Metal4 bars, and horizontal Metal5 straps (2 um wide, 40 um pitch) are what crosses them and reaches TopMetal1. Each bank's macro grid puts a pair of these straps inside its VDD! stub band (64 of its 68 VDD! pins on Metal4 reach only 38.8 um from the pin edge) and more across its array.

The rest of the core has no Metal5 straps, because they would carry almost no current and would take tracks where Metal5 is busiest. The figures come from sign-off's IR analysis of the full run and from the routed wires of the final layout (build/flow/results/ihp-sg13g2/burdekin/eco/6_final.odb):

- Metal5 runs horizontally like the rails, so a core strap could only run beside them. A rail already reaches a TopMetal1 stack within 37.8 um, and the static IR analysis at the workload's 61.7 mW finds a worst drop of 1.14 mV on VDD (0.095%) and 0.88 mV on VSS, about 30 times below the 3% limit.
- The engine band holds 1.07 m of the block's 1.60 m of routed Metal5, which is 37% of its Metal5 track length. A vertical cut at x = 800 um crosses 756 signal wires on its 1,079 tracks (70%), and cuts at 868, 1,361 and 1,853 um cross 686, 506 and 450. The south logic between the sum banks and history banks 2 and 3 uses 35% of its track length and 218 to 234 of its 503 tracks at the same cuts.
- Over the banks Metal5 carries less than 900 um of signal wire and at most 5 of 801 tracks at cuts about 20 um apart, because few nets cross a bank from east to west.
- A 2 um strap with its 0.24 um spacing blocks 6 or 7 tracks, so a pair every 40 um takes about 13 of every 95 tracks (14%). The busiest cut of the engine band would then use 81% of the tracks left.

Straps at that pitch would still fit by track count, but they would cost 14% of the engine band's main horizontal layer to lower a drop that is already far inside its limit. The grid generator also fails to stack the rails' vias past Metal5 straps in the core (PDN-0179), which is why the flow cannot simply add them.
