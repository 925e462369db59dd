======================
Ardara-LZE integration
======================

Ardara-LZE is one flat hard macro of about 275 x 183 um (the outline is fixed at RTL freeze). The controller
carries two of them, each between its match finder on the west and the DMA engine on the east, with the
register ring and the test signals on the south. The ports and registers are specified in the interface
document, and this note gives what the parent has to provide.

Clocks
======

core_clk enters on the south edge at the west corner, where the controller's clock spine arrives. The block
builds its own tree from that pin and holds insertion to at most 380 ps and skew to at most 60 ps at SS, RAM
clock pins included, so that it balances with its neighbours on the same spine. The parent should drive the pin
as it drives the neighbours' clock pins and budget 380 ps of insertion behind it. ring_clk (200 MHz) enters on
the south edge west of the centre and is asynchronous to core_clk. Both clocks must run while their reset is
asserted. In scan shift both run at 100 MHz.

Resets
======

core_rst_n and ring_rst_n are asynchronous and active low, one per clock domain, and each is synchronized inside
the block. Each must be held low for at least four cycles of its clock and may be asserted alone. The match
finder and the DMA engine must share core_rst_n with the block, because the lane rotation and the chunk numbers
restart at a core reset. A ring reset alone leaves compression running and returns CONTROL to its reset value.
After either reset the block keeps its ports closed for a few cycles, and the exact cycles are in the
interface's Resets section. scan_mode bypasses both synchronizers, so in test mode the reset pins act directly.

Port timing
===========

Port delays count from the mean clock arrival at the block's port registers. Every output is driven by a flop
and every input goes into a flop in its first stage, so the parent's share of each path is the external delay
below, in both directions.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Clock
     - Parent's share (ps)
     - Block's share (ps)
   * - raw\_ and tok\_, with raw_tready, tok_tready and tok_lane_ready
     - core_clk
     - 380
     - 542
   * - out\_, with out_tready
     - core_clk
     - 475
     - 447
   * - ring_in\_ and ring_out\_
     - ring_clk
     - 2,250
     - 2,720
   * - Every port in shift
     - both, 10 ns
     - 2,000
     - 7,970

The block's share leaves 30 ps of setup uncertainty. The block's SDC models each input as driven by a
BUFx2_ASAP7_75t_R and each output as loaded with 5 fF.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Edge
     - Pins
     - Placement
   * - West
     - raw\_ and tok\_ streams, tok_lane_ready (227 at LANES = 8)
     - Centred on the central channel, about 40 um, M4 and M6
   * - East
     - out\_ stream (147)
     - Centred on the central channel, about 40 um, M4 and M6
   * - South
     - core_clk at the west corner, then core_rst_n, ring_rst_n, ring_clk, ring_in\_, ring_out\_, scan_en,
       scan_mode, scan_in, scan_out
     - West of the centre, M5 and M7
   * - Top
     - VDD and VSS
     - M9 straps over the whole block

Signals use M1 to M7 only. M8 and M9 carry the block's power grid, and the parent connects to the M9 straps. The
block meets a static IR drop of 3% per rail measured from its own M9 pins with 4 mW on every SRAM. The parent's
grid drop adds to it, so the controller's budget must leave the block its share.

Match finder
============

The match finder must do the following.

* Send each chunk as 1 to 256 raw beats with raw_tlast on the last, and raw_tuser on the last chunk of a stream.
  Chunks shorter than 4,096 bytes normally come only at a stream's end.
* Never hold raw beats back until tokens are accepted. The raw stream does not wait for tokens, and a chunk's
  beats are accepted as soon as its lane is free.
* Number chunks from 0 after each core reset, send chunk k's tokens with tok_tdest = k mod LANES and the chunk
  number k mod 65,536 in bits 63:48, and set tok_tlast on each chunk's last token.
* Send a token for lane i only while its copy of tok_lane_ready[i] is high. One register stage on that copy is
  allowed, and then tok_tready never falls.
* Keep to the token rules (tokens cover the chunk exactly, distances stay inside it, a length-two match reaches
  at most 128 bytes back). The base revision takes no rep1 to rep3 tokens.

A chunk that breaks a rule goes out stored and is counted, so the output still decodes to the raw data.

DMA engine
==========

The DMA engine takes an AXI4-Stream of 16-byte beats and may hold out_tready low for any time. Each LZMA2 stream
ends on a beat with out_tlast, whose out_tkeep marks the valid bytes from byte 0, and the next stream starts on a
new beat. A core reset cuts a stream without its end marker, so the DMA engine must drop a stream that is open
when the reset comes.

Register ring
=============

The block is one node of the controller's daisy-chained register ring. Nodes are addressed by hop count: the
first node after the master is reached with HOP = 0 in the frame's command byte, the next with HOP = 1, and so
on. Every node forwards each byte one ring_clk cycle later and lowers HOP in frames that are not for it, and the
addressed node sets DONE. A frame that comes back to the master with DONE = 0 was addressed beyond the end of
the ring. Frames must be separated by at least one idle cycle. A ring reset drops the frames passing through the
node, so the master should repeat a frame that does not come back within the ring's length plus a few cycles.

Test
====

scan_en and scan_mode must be 0 in function. There are 16 chains on scan_in and scan_out. Chains 0 to 14 shift on
core_clk and chain 15 on ring_clk, and every clock gate opens while scan_en is 1.

Views and revisions
===================

The Makefile builds the hand-off views of each revision: GDS, LEF abstract, Liberty timing views at the slow and
fast corners, netlist, SPEF and SDC. There are two revisions in the same outline with the same pins and the same
clock entry. The base codes literal, match, short-rep and rep0 tokens, and the drop adds rep1 to rep3. The
REVISION register reads 1 for the base and 2 for the drop. The match finder may send rep1 to rep3 tokens only to
the drop, because the base sends such a chunk stored and counts it as bad. A pin comparison of the two LEF views
shows that no pin moved, so either revision drops into the same place in the controller.
