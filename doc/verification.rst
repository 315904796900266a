Verification plan
=================

The block is checked at its ports against a reference model. The model (model/burdekin_model.py) is written from the specification and the interface note at sample level, not cycle level. Its generator (model/make_cases.py) writes every stimulus and expected record into tests/cases/, and `make model` rebuilds them. The self-checking bench (tb/burdekin_tb.sv) plays a case, drives m_axis_tready by its own policy for the run, and compares each record type in order, accepting any interleaving of the two types. The bench was written from the documents, apart from the RTL.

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

Assertions in the RTL
---------------------

- A refill never reads a word while a write to one of its window slots is pending (history_port).
- A bank read reaches the register file within 4 edges, and a lane's last register-file read reaches the bank write within 7 (window_refill, result_writeback).
- At most one child write a cycle; the band accumulator's queue never overflows; a band-0 sample always finds a reserved output entry.

Model tests
-----------

tests/test_model.py holds the model to the arithmetic and the band mapping independently of the generated cases (`make test-model`).
