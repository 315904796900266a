Interface of burdekin
=====================

burdekin takes a stream of eight-channel sample frames and configuration packets on an AXI4-Stream slave, and returns band-0 samples and per-band RMS records on an AXI4-Stream master. Both streams, the clock and the reset belong to one clock domain, `clk`, which the block shares with the acquisition hub. This note gives what is seen at the ports, fully enough to verify the block from them. The arithmetic behind the values is in the specification (sections "Filter bank" and "Band sums and RMS").

Ports
-----

=================  =====  =====  ======================================================
Port               Dir    Bits   Function
=================  =====  =====  ======================================================
clk                in     1      Core clock, 102.4 MHz (9.765625 ns); 25 MHz in scan shift
rst_n              in     1      Synchronous reset, active low
s_axis_tdata       in     64     Sample or configuration beat
s_axis_tvalid      in     1      Beat valid
s_axis_tready      out    1      Beat accepted when high together with s_axis_tvalid
s_axis_tlast       in     1      Last beat of a frame or of a configuration packet
s_axis_tuser       in     2      Bit 0: window start; bit 1: configuration packet
m_axis_tdata       out    64     Result record
m_axis_tvalid      out    1      Record valid
m_axis_tready      in     1      Record taken when high together with m_axis_tvalid
m_axis_tlast       out    1      Always high while m_axis_tvalid is high
m_axis_tuser       out    2      Record type
scan_en            in     1      Scan shift enable; low in functional operation
scan_in            in     8      Scan chain inputs
scan_out           out    8      Scan chain outputs
=================  =====  =====  ======================================================

A transfer on either stream happens at a rising edge of `clk` where valid and ready are both high. Every input except `m_axis_tready` and `scan_en` is registered at its pin, and every output leaves from a register. `m_axis_tdata`, `m_axis_tuser` and `m_axis_tlast` are stable while `m_axis_tvalid` is high and the record has not been taken.

Sample stream
-------------

The stream carries packets, each ended by a beat with `s_axis_tlast` high. The first beat of a packet decides its kind: a configuration packet when `s_axis_tuser[1]` is high, a sample frame otherwise. `s_axis_tuser` is read on the first beat of a packet only.

Sample frame
~~~~~~~~~~~~

A frame holds one sample of each channel in two beats. Samples are 16-bit two's complement.

====  ==================================================  ============  ===================================
Beat  s_axis_tdata                                        s_axis_tlast  s_axis_tuser
====  ==================================================  ============  ===================================
0     channel i in bits 16i+15:16i, i = 0..3 (voltages)   0             bit 0: window start; bit 1: 0
1     channel 4+i in bits 16i+15:16i (currents)           1             ignored
====  ==================================================  ============  ===================================

Frames are numbered from 0, the first frame taken after reset. The hub offers one frame every 200 cycles. The block takes frames at that rate indefinitely without deasserting `s_axis_tready`. A faster hub is throttled by `s_axis_tready`, never by loss of data.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has five beats and sets the pending tap set and channel mask.

====  ====================================================================  ============
Beat  s_axis_tdata                                                          s_axis_tlast
====  ====================================================================  ============
0     bits 7:0: channel mask (bit i enables channel i); bits 63:8 ignored   0
1     tap h[j] in bits 16j+15:16j, j = 0..3                                 0
2     tap h[4+j] in bits 16j+15:16j                                         0
3     tap h[8+j] in bits 16j+15:16j                                         0
4     tap h[12+j] in bits 16j+15:16j                                        1
====  ====================================================================  ============

Taps are the low-pass taps, signed Q1.15. The block does not check them. A filter bank with unity DC gain needs taps that sum to 32768, and the band mapping of the specification assumes an orthogonal pair. The high-pass taps are formed inside the block.

Each beat writes its part of the pending set as it arrives. The pending set becomes the current set at the next window boundary (see "Windows").

Malformed packets
~~~~~~~~~~~~~~~~~

- A sample frame whose `s_axis_tlast` is not on its second beat is dropped, and every beat up to and including the next beat with `s_axis_tlast` high is taken and dropped. A frame with `s_axis_tlast` on its first beat is dropped alone. A dropped frame gets no frame number, and its window-start mark is ignored.
- A configuration packet that ends before its fifth beat keeps what its beats wrote (a packet of one beat writes only the mask). Beats after the fifth, up to the next `s_axis_tlast`, are taken and ignored. The window-start bit of a configuration packet is ignored.

Windows
-------

Window 0 starts at frame 0. A frame with the window-start mark (`s_axis_tuser[0]` on its first beat) starts a new window if at least 512 frames have passed since the current window started, that is, if its frame number minus that of the current window's first frame is 512 or more. A mark that comes earlier is ignored, and the current window goes on. Windows are numbered from 0 modulo 256.

At each window start, frame 0 included, the current tap set and channel mask become the previous ones, and the pending ones become current. A window's jobs and its readout use that window's set and mask, whenever they run.

A channel that is enabled in a window and was not enabled in the previous one (and every channel after reset) starts from zero history at the window's first frame.

Result stream
-------------

Every record is one beat with `m_axis_tlast` high. `m_axis_tuser` gives its type.

===================  ====================================================
m_axis_tuser Record
===================  ====================================================
0                    Band-0 sample
1                    RMS value of one band of one channel
2, 3                 Never sent
===================  ====================================================

==============  ===================================  ===================================
m_axis_tdata    Band-0 sample (type 0)               RMS value (type 1)
==============  ===================================  ===================================
23:0            Sample, 20-bit two's complement,     RMS, unsigned, zero-extended
                sign-extended to 24 bits
31:24           0                                    Band number f (0 to 75)
39:32           Channel (0 to 7)                     Channel (0 to 7)
47:40           Window number of the sample          Window number
63:48           0                                    N, the count of level-7 samples
                                                     per band in the window
==============  ===================================  ===================================

Band f covers 2f to 2f+2 kHz. Channels 0 to 3 are the voltages, 4 to 7 the currents.

Band-0 samples
~~~~~~~~~~~~~~

Every level-7 release (frames 127, 255, ... modulo 128) gives each channel enabled in its window one sample of band 0, which is sent as a type-0 record. Within a release, records follow the channel order 0, 2, 4, 6, 1, 3, 5, 7, leaving out disabled channels. Releases are sent in order. The window number is that of the window holding the release frame.

RMS records
~~~~~~~~~~~

When a window has ended and all its level-7 samples are summed, the block sends one RMS record for each band of each channel enabled in that window: channels in ascending order, and bands 0 to 75 within a channel. Windows are read out in the order in which they end. N is the number of level-7 releases in the window, whatever the mask. The value is defined in the specification (section "Band sums and RMS").

Order between the two record types
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records of each type leave in the order given above. The interleaving of band-0 records with RMS records is free, and a checker must accept any interleaving. No record is lost or sent twice, however `m_axis_tready` behaves.

Back-pressure
-------------

`s_axis_tready` is low:

- while `rst_n` is low, and for at most 4 cycles after the first rising edge at which `rst_n` is high again;
- while a complete frame cannot be taken because a level's previous release has not finished (see the specification, section "Scheduler");
- while the frame that starts a window waits because the readout of an earlier window has not begun (the pending readout copy is full, see the specification, section "Releases");
- while the block's input buffer is full.

At one frame every 200 cycles and with `m_axis_tready` high, with at most one configuration packet of at most five beats between two frames, none of the last three happens. When `m_axis_tready` stays low, the output buffer fills, band-0 jobs and then level-7 releases wait, and the sample stream is throttled within 260 frames with three or more channels enabled, 390 with two and 520 with one. No record and no sum is lost. The same happens when the readout of a window has not finished by the time the second following window needs its sum bank.

Resets
------

`rst_n` is synchronous and active low. Its minimum length is one cycle: one rising edge of `clk` with `rst_n` low resets the whole block. At the first rising edge with `rst_n` low, `s_axis_tready` and `m_axis_tvalid` are cleared (they take `rst_n` itself). A beat or a record that transfers at that same edge is dropped by the block. A record taken at that edge is complete and correct, and it is not sent again. From the next edge until initialisation ends, no transfer completes on either stream.

After reset:

- The block takes and drops every beat up to and including the first beat with `s_axis_tlast` high, because it cannot know where in a packet the hub stands. The first packet after that is the first one used. A hub that starts cleanly after reset loses its first packet.
- Frame and window numbers start again from 0. Every channel starts from zero history.
- The tap set is the default set below, for pending, current and previous alike, and all eight channels are enabled.
- Records still held in the block, sums of unread windows and band-0 samples not yet sent are lost. A record that was not yet taken is not sent.

Default taps (h[0] to h[15]), a 16-tap Daubechies low-pass scaled to unity DC gain:

::

    1261, 7249, 15655, 13563, -367, -6581, 11, 2983,
    -402, -1022, 324, 203, -113, -9, 16, -3

Meeting requests
----------------

These are the places where requests can meet on one resource, with their outcome.

=============================================  ==========================================================
Requests that meet                             Outcome
=============================================  ==========================================================
Configuration packet and window start          Packets before the marked frame (in stream order) take effect at its window; packets after it at the next window start.
Band-0 record and RMS record at the output     Order free; each type keeps its own order.
Two records in one cycle                       Cannot happen: the output buffer takes one record a cycle.
Child write, input write and refill read on    Child writes first, then input writes, then refill reads. A refill never reads a history slot with a pending write.
one history bank
Level-7 sum update and window readout on one   Cannot meet: the readout of a window starts after its last sum update, and the next window that updates the same bank waits for the readout to end.
sum bank
Reset and a transfer in the same cycle         The transfer is dropped by the block (see "Resets").
=============================================  ==========================================================
