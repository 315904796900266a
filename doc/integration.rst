Integration notes
=================

burdekin abuts the acquisition hub on its south edge and shares the hub's 102.4 MHz clock. These notes give what chip integration needs beyond the interface note: pin order, supplies, clocking, reset, latency and throughput.

Pin order
---------

All stream pins, `clk` and `rst_n` are on the south edge, in the hub's order from west to east:

#. `s_axis_tdata[0]` to `s_axis_tdata[63]`
#. `s_axis_tuser[0]`, `s_axis_tuser[1]`, `s_axis_tlast`, `s_axis_tvalid`, `s_axis_tready`
#. `clk`, `rst_n`
#. `m_axis_tready`, `m_axis_tvalid`, `m_axis_tlast`, `m_axis_tuser[0]`, `m_axis_tuser[1]`
#. `m_axis_tdata[0]` to `m_axis_tdata[63]`

The sample stream lies in the west half, the result stream in the east half. The scan ports are on the west edge, from south to north: `scan_en`, then `scan_in[i]` and `scan_out[i]` for i = 0 to 7.

Supplies
--------

The block's supply pins are its vertical TopMetal1 straps, 6 um wide at a pitch of 75.6 um, VDD and VSS alternating 37.8 um apart, across the full core height. Inside, Metal1 rails reach them by via stacks, and each bank has its own Metal5 straps across its Metal4 supply pins (VDD!, VDDARRAY! and VSS!, all joined to VDD and VSS). TopMetal2 carries nothing of the block and is free for the chip.

The chip is expected to feed the block from horizontal TopMetal2 straps at a pitch of 180 um, VDD and VSS alternating every 90 um, the first VDD strap 45 um above the die's south edge. Sign-off judges static IR drop with one feed point at each crossing of such a strap with a block strap of the same net (signoff/burdekin_feeds.toml, written by scripts/feed_points.tcl). The limit of 3% per rail is the block's share; the chip's own drop comes on top.

Clocking and reset
------------------

- `clk` is the hub's clock, 9.765625 ns in functional mode and 40 ns in scan shift. The block has one clock domain and no generated clocks. Row clock gates of the register file take `scan_en` on their test enable.
- Port budgets are counted from the mean clock arrival at the block's registers: 3.9 ns for the sample stream, 4.4 ns for the result stream, 4.9 ns for `rst_n`, with 0.3 ns of setup and 50 ps of hold uncertainty.
- `rst_n` is synchronous and active low, with a minimum length of one cycle. `s_axis_tready` is high again within 4 cycles after it ends. After a reset the block drops every beat up to and including the first with `s_axis_tlast`, so the hub loses at most one packet.

Outline and views
-----------------

The die is 2722.1 x 1701.0 um (4.630 mm2) and the core 2685.6 x 1678.3 um (4.507 mm2), with the core's origin 18.24 um inside the die's on the west and 11.34 um on the south. `make views` writes the GDS, the LEF abstract, a Liberty model for the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners, the netlist, a SPEF for each corner and the SDC of each mode from the final database. Each Liberty model is written with its own corner alone loaded and from constraints without a driving cell on the clock, so its arcs are the block's own. The SRAM's fast library is characterised at -55 C, the only fast corner the kit ships for it. views/README.md lists the files and what the check that follows them holds.

Latency and throughput
----------------------

- The block takes one frame every 200 cycles indefinitely without back-pressure while the result stream takes its records: about 32,000 band-0 records and 3,000 RMS records per second with 200 ms windows, or one record per 2,900 cycles on average.
- A band-0 sample leaves within about 60 frames of its level-7 release frame. The RMS records of a window leave within about 250 frames after the window ends.
- A stalled result stream throttles the sample stream after at most about 128 frames; nothing is lost.
