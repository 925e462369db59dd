======================
Ardara-LZE integration
======================

Ardara-LZE is one flat hard macro with a die of 286.686 x 192.780 um (55,267 um2), fixed at RTL freeze. The
controller carries two of them. Each sits between its match finder on the west and the DMA engine on the east,
with the register ring, the resets, ring_clk and the test signals on the south edge and core_clk at the
south-west corner. The ports and registers are specified in the interface document. This note gives what the
controller has to provide and what it can expect from the block.

Release 1.1 is the ECO 1 revision of each layout, lze-eco-base and lze-eco-drop. It adds two registers (ECO at
0x06 and CHUNKS_FALLBACK at 0x0D, see the interface document) and changes no port, pin, SRAM, clock or mode.
The ECO layouts are release 1.0's routed databases with the change patched in, so every cell of release 1.0
stays where it was, and the outline, pins and supply straps are the same. Figures are from the release run
r11 of release 1.1 unless another run is named, and those of release 1.0 from r09.

Views
=====

``make ECO=1 VARIANT=base views`` and ``make ECO=1 VARIANT=drop views`` write the hand-off views of an ECO 1
revision to ``build/eco/VARIANT/views/``, from the finished layout of the same build. Without ``ECO=1`` the
same targets write release 1.0's views to ``build/VARIANT/views/``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - File
     - How it is made
     - Use
   * - lze.gds
     - Routed DEF streamed with the kit's cell layouts. The SRAMs are empty cells named fakeram_256x128
     - Chip assembly and DRC. The SRAM layouts must be merged in at the top
   * - lze.lef
     - Abstract of the finished database: pins, the supply straps as pins, every layer blocked over the die
     - Floorplanning and routing of the controller
   * - lze_slow.lib, lze_fast.lib
     - Timing model of the finished layout with extracted parasitics in functional mode, SS and FF, each written
       in a session that loads its corner alone, from constraints without the input driving cell
     - Timing of the controller
   * - lze.v
     - Finished netlist with scan, without fill
     - Gate-level simulation, equivalence and the controller's flat timing
   * - lze.spef
     - Extraction of the finished layout with the kit's RC rules
     - Flat timing with lze.v
   * - lze_func.sdc, lze_shift.sdc
     - Each mode's constraints read on the finished layout and written out, with the port budgets referred to a
       register at the tree's mean arrival
     - The block's own timing in the controller's flat runs

The timing models leave out the constraints' exceptions that name -through or -to points, such as the bounds
on the clock-domain crossings, so they can be tighter than the block's own timing but never looser. The two
revisions have the same LEF outline, pins and supply straps. The sign-off command's frozen check holds the
drop's ports, pins, pin order and outline to the base's finished layout, and each ECO revision's to its
release 1.0 layout, and finds none changed (432 pins, the two supplies included).

Pins
====

Every signal pin is 0.4 um deep at the die edge. Buses run in bit order, bit 0 first, from south to north on
the west and east edges and from west to east on the south edge, and alternate between the two layers of their
edge. Signals use M1 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 12 44 12 32

   * - Edge
     - Pins, in order
     - Layers
     - Position (um)
   * - West
     - raw_tdata, raw_tkeep, raw_tlast, raw_tuser, raw_tvalid, raw_tready, tok_tdata, tok_tdest, tok_tlast,
       tok_tvalid, tok_tready, tok_lane_ready (227)
     - M4, M6
     - y = 90.156 to 102.544, centred on the central channel
   * - East
     - out_tdata, out_tkeep, out_tlast, out_tvalid, out_tready (147)
     - M4, M6
     - y = 92.364 to 100.368
   * - South
     - ring_in_data, ring_in_valid, ring_out_data, ring_out_valid, ring_clk, ring_rst_n, core_rst_n, scan_en,
       scan_mode, scan_in, scan_out (55)
     - M5, M7
     - x = 117.996 to 120.972, below the ring node
   * - South-west corner
     - core_clk
     - M7
     - x = 1.040
   * - Top
     - VDD, VSS
     - M9
     - 24 straps each, 1.6 um wide, every 12 um from x = 4.36 (VSS) and x = 6.96 (VDD)

Keep-outs
=========

The abstract blocks M1 to M9 over the whole die, so the controller routes nothing across the block. It reaches
the block only at its pins, from the match finder on the west, the DMA engine on the east, and the ring, reset
and test wiring on the south. Nothing of the controller may be placed inside the die, and the
block needs no halo of its own, since its rows end 2.16 um inside the die edge and its pins are drawn from the
edge inwards.

Clocks
======

core_clk enters at the south-west corner, where the controller's spine arrives. The tree is the block's own and is
built in SLVT cells, apart from the LVT delay buffers that level its branches. A root buffer at the corner drives a
trunk north along the westmost logic column to the central channel, a second buffer there drives a spine east to a
buffer at the die centre, and that buffer drives one tap for each lane pair. Each tap feeds its lanes' clock gates
and a buffer for the ungated registers near it. Below each gate the tree tool builds a balanced leaf tree, and each
SRAM takes its clock from its own buffer on the leaf level of its lane's tree. Branches that come out early get
delay buffers ahead of their root, so that the whole tree ends near one insertion delay. The trunk and spine use
double spacing on M5 to M7.

The controller must balance the block's core_clk pin against its neighbours on the same spine with the
following figures. They are late arrivals at the register and SRAM clock pins of the finished layout with
extracted parasitics, as the block's flow reports them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - core_clk, registers and SRAMs
     - Base, SS
     - Base, FF
     - Drop, SS
     - Drop, FF
   * - Earliest (ps)
     - 281.2
     - 191.0
     - 295.1
     - 200.2
   * - Mean (ps)
     - 312.0
     - 207.6
     - 313.4
     - 209.9
   * - Latest, the insertion delay (ps)
     - 332.2
     - 226.4
     - 333.1
     - 220.4
   * - Skew (ps)
     - 51.0
     - 35.4
     - 38.0
     - 20.2

The specification's limits are 380 ps of insertion and 60 ps of skew at SS. The mean arrival is the one to
balance, because the port budgets count from it. The two revisions differ by 1.4 ps at SS, so either revision
drops into the same place without rebalancing. Against release 1.0 the means moved by 1.0 ps (base) and 0.9 ps
(drop) at SS, since the 52 new registers hang on existing leaves, four at most a leaf.

ring_clk enters on the south edge below the ring node and drives 144 registers through a two-level tree, with
76 ps of insertion and 4 ps of skew at SS and 43 ps and 2 ps at FF (base). It is asynchronous to core_clk, and
its port budgets also count from its own mean arrival. Both clocks must run while their reset is asserted.

Port budgets
============

Every output is driven by a flop, and every input is registered in the block's first stage, through a few gates
at most (out_tready, for example, selects the output skid buffer's next data). The budgets count from
the mean clock arrival at the block's registers. The controller's share is the external delay below, and the
block's share is the rest of the period less 30 ps of setup uncertainty. Hold is checked with 0 ps of external
delay and 10 ps of uncertainty. The SRAM has only a typical view, so every setup and hold slack that these notes
give over all paths, those through the SRAM included, is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - Ports
     - Clock
     - Mode
     - Controller's share (ps)
     - Block's share (ps)
   * - raw\_ and tok\_, with raw_tready, tok_tready and tok_lane_ready
     - core_clk
     - func
     - 380
     - 542
   * - out\_, with out_tready
     - core_clk
     - func
     - 475
     - 447
   * - ring_in\_ and ring_out\_
     - ring_clk
     - func
     - 2,250
     - 2,720
   * - scan_in and scan_out of chains 0 to 14, scan_en, the streams and core_rst_n
     - core_clk
     - shift
     - 2,000
     - 7,970
   * - scan_in[15], scan_out[15], the ring ports and ring_rst_n
     - ring_clk
     - shift
     - 2,000
     - 7,970

In functional mode scan_in and scan_out take the west streams' budget of 380 ps. The SDC models each input as
driven by a BUFx2_ASAP7_75t_R and each output as loaded with 5 fF. In functional mode the two reset pins are
bounded to one core period from the pin, with clock latency ignored and no hold check, because each enters a
synchronizer. In shift they are timed as the other ports, since scan_mode passes them straight to the flops.

Resets
======

core_rst_n and ring_rst_n are asynchronous and active low, one for each clock domain, and each is synchronized
by two flops inside the block. Each must be held low for at least four cycles of its clock and may be asserted
alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it does
     - Hold-off after it ends
   * - core_rst_n
     - Loses every chunk in flight and empties the token queues. The ready and valid outputs are low by the third
       core_clk edge after the fall. The ring node keeps working, and CORE_READY reads 0
     - Counting edge 1 as the first edge with the pin sampled high, no transfer completes before edge 6, and
       raw_tready, tok_tready and tok_lane_ready are high in the cycle after edge 6 at the latest
   * - ring_rst_n
     - Drops frames passing through the node and returns CONTROL to 0. Compression goes on
     - The node works from edge 3 and takes the first frame that starts after it has sampled ring_in_valid low

The match finder and the DMA engine must share core_rst_n with the block, because the lane rotation and the chunk
numbers restart at a core reset. A core reset cuts an output stream without its end marker, so the DMA engine
must drop a stream that is open when the reset comes. In scan_mode the synchronizers are bypassed and the reset
pins act directly.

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

The match finder may keep one output queue for all lanes, sent in a fixed order, and hold the token at its head
until its copy of that token's lane ready is high, as long as no token of chunk k + LANES is queued ahead of a
token of a chunk before chunk k. Lane k mod LANES keeps the tokens of chunk k + LANES until chunk k has been sent,
and the packer sends chunk k only after every earlier chunk, so such a token at the head would wait for tokens
queued behind it. With LANES = 8, for example, chunk 9's tokens go after chunk 0's last token. A lane discards the
later tokens of a chunk that has ended, so a bad chunk does not hold such a queue. A chunk whose tokens break the
token rules or misplace tok_tlast goes out stored and is counted, so the output still decodes to the raw data. A
chunk over 256 beats or a missed core reset can corrupt later chunks until a core reset, a token overrun can stall
the block, and a chunk whose tokens stop short of its end without tok_tlast waits for the rest or for its lane's
next chunk's first token.

DMA engine
==========

The DMA engine takes an AXI4-Stream of 16-byte beats and may hold out_tready low for any time. Each LZMA2 stream
ends on a beat with out_tlast, whose out_tkeep marks the valid bytes from byte 0, and the next stream starts on a
new beat.

Register ring
=============

The block is one node of the controller's daisy-chained register ring, 8 bits wide with a valid. Nodes are
addressed by hop count: the first node after the master is reached with HOP = 0 in the frame's command byte,
the next with HOP = 1, and so on. Every node forwards each byte one ring_clk cycle later and lowers HOP in
frames that are not for it, and the addressed node sets DONE. A frame that comes back to the master with
DONE = 0 was addressed beyond the end of the ring.

A frame is an unbroken run of valid bytes, and frames must be separated by at least one idle cycle. A ring reset
drops the frames passing through the node, so the master should repeat a frame that does not come back within
the ring's length plus a few cycles. The frame format and the register map are in the interface document's
Register ring section.

Scan
====

Scan shift runs both clocks at 100 MHz with scan_en and scan_mode high. scan_en opens every clock gate and
selects the scan input of every flop, and scan_mode passes both reset pins straight to the flops. In function
both must be 0. There are 16 chains. Chains 0 to 14 shift on core_clk and chain 15, which holds the ring node's
flops alone, on ring_clk, so no chain crosses between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Base, flops each
     - Drop, flops each
   * - 0 to 14, core_clk
     - 997 to 1,030 (0: 1,009, 1: 1,012, 3: 1,030, 4: 1,009, 14: 997, the others 1,006)
     - 1,019 to 1,038 (0: 1,033, 2: 1,028, 3: 1,037, 4: 1,038, 14: 1,019, the others 1,025)
   * - 15, ring_clk
     - 144
     - 144

Release 1.0's chains held 1,006 flops each in the base and 1,025 in the drop (chain 14: 997 and 1,019, chain
15: 128). The ECO stage stitches each new register into the chain of the register whose clock leaf it shares,
just ahead of it, so the chains keep their ports and order and grow where the new registers sit.

The kit's scan flop has only an inverted output, so a chain inverts its data once for each flop and each inverter on
it. In the ECO base, chains 0, 4 and 14 shift out the inverse of what went in and the others shift it out unchanged.
In the ECO drop, chains 2, 4 and 15 shift it out unchanged and the others invert. ``make scan-check`` lists each
chain's length, inversions and clock from the finished netlist, and shifts a pattern through every chain in
simulation.

Power
=====

The block's supply pins are the M9 straps of VDD and VSS across the whole die, and the controller joins them
from above. The grid inside runs M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps.

On the workload run the block takes 200.7 mW (base) and 202.0 mW (drop) at TT. Of this, 166.4 mW is what the
SRAMs' typical-only timing view gives for 24 SRAMs, and 34 to 36 mW is the standard cells, of which 10 to 11 mW
is the clock tree and 3.3 mW leakage. The static drop analysis takes the standard cells at the workload's power
and each SRAM at 4 mW, as the specification says.

The static drop inside the block, with every M9 strap fed, is 0.42% (2.9 mV, base) and 0.39% (2.7 mV, drop) of
the supply on the worse rail. These are estimates, because the SRAM view is typical-only and its current is
spread evenly. The drops of the block and of the controller's grid add, so we give the block 1% of the 3% in the
specification and leave the controller 2% from its bumps to the block's M9 pins. Two copies side by side draw
twice the current from the same part of the controller's grid.

Two copies on the controller
============================

Both copies should be of one revision, and both keep orientation R0. Mirroring would move the west and east
streams or the south pins to the wrong side, and the clock entry away from the spine. Each copy is a node of its
own on the register ring, one hop apart if they are neighbours, and each has its own 16 scan chains, so the
controller's test plan sees 32. Each copy has its own core_rst_n shared with its match finder and DMA engine,
and the two core_clk pins are balanced to the spine with the figures above.
Fast grade (release 1.2)
========================

The fast grade runs core_clk at 1.15 GHz (0.869 ns) in the same outline, pins, supply straps and clock entry as
releases 1.0 and 1.1, so it drops into the same place; the sign-off command's frozen check held its ports, pins,
pin order and outline to release 1.1's finished base with no change. It is a new layout, so its cells, tree and
scan chains differ from release 1.1's. Figures here are from the release run r13 (commit 77cb205), whose
finished DEFs are byte for byte those of the recording run r12.

Views: ``make GRADE=fast VARIANT=base views`` (or ``drop``) writes the same files as for the releases to
``build/fast/VARIANT/views/``. The SDC of each mode and the Liberty views are written with core_clk at 869 ps,
and so are the functional mode's reset and crossing bounds; the shift mode's clocks stay at 10 ns, with its
crossing bounds at one functional core period. Each corner's Liberty view is written in a session that loads
that corner alone, from constraints without the port driving cell.

Clock arrivals at SS, registers and SRAM clock pins, extracted parasitics (``make GRADE=fast clocks``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock at SS
     - Fast base
     - Fast drop
   * - core_clk earliest (ps)
     - 301.2
     - 300.3
   * - core_clk latest, the insertion delay (ps)
     - 345.3
     - 343.5
   * - core_clk skew (ps)
     - 44.1
     - 43.3
   * - ring_clk earliest, latest (ps)
     - 73.7, 76.8
     - 87.6, 90.4

The core_clk insertion is 10 to 13 ps later than release 1.1's (332.2 and 333.1 ps), so a controller that swaps
releases rebalances the block's core_clk pin by that much. The sign-off command read the core_clk port registers'
skew at SS as 18.6 ps (base) and 18.7 ps (drop) in the functional mode, against its bound of 43.45 ps.

Port budgets by mode: the controller's shares are the same absolute times as in the releases (380 ps on the west
streams, 475 ps on the east stream, 2,250 ps on the ring in the functional mode, 2,000 ps on every port in
shift). The block's share in the functional mode shrinks with the period: 869 - 30 - 380 = 459 ps on the west
streams and 869 - 30 - 475 = 364 ps on the east stream, counted from the mean clock arrival.

Timing at sign-off, estimates through the SRAM's typical view: setup at SS +18.8 ps (base) and +40.1 ps (drop) in
the functional mode, +548 and +605 ps in shift; hold at FF +13.7 and +10.0 ps. The base's worst path runs from
out_tready into the output skid buffer, so the east stream's ready is the input with the least room in the grade.

Power and IR drop: the workload run at TT takes 209.3 mW (base) and 210.1 mW (drop) at 1.15 GHz, against 200.7
and 202.0 mW in release 1.1 at 1.05 GHz; 172.5 mW of it is the SRAMs' share, the same estimate from their
typical-only view. The sign-off command's static drop at the grade's own power is 0.42% on VDD and 0.39% on VSS
(base) and 0.40% and 0.36% (drop), with the supplies ideal at the 24 pin shapes of each rail on M9.

Spare layouts and ECO 2 (release 1.3)
=====================================

Release 1.3 is the fast grade of both revisions built again with a field of spare cells in its base layers
(lze-spare-base, lze-spare-drop), and ECO 2 made on each of those layouts in metal only (lze-eco2-base,
lze-eco2-drop). The controller takes the ECO 2 layouts. Both keep the fast grade's outline, pins, pin order,
supply straps and clock entry: the sign-off command's frozen check holds the spare layouts' ports, pins, pin
order and outline to release 1.1's finished base, and the ECO 2 layouts' cells, fill, base layers and M8, V8
and M9 shapes to their spare layout.

Registers for firmware (ECO 2)
------------------------------

- ECO (0x06) reads 2.
- CHUNKS_BAD (0x0B) and PROTOCOL_ERRORS (0x0C) saturate at 0xFFFF instead of wrapping. PROTOCOL_ERRORS counts up
  to three events in a cycle, and a sum past 0xFFFF leaves 0xFFFF. Both still clear on a core reset, and only
  then; firmware that wants to count on clears them by a core reset.
- CHUNKS_IN, CHUNKS_OUT, CHUNKS_STORED and CHUNKS_FALLBACK still wrap at 65,536.
- The stored-chunk identity (CHUNKS_STORED = CHUNKS_BAD + STORE_ALL chunks that were not bad + CHUNKS_FALLBACK,
  modulo 65,536) holds only while CHUNKS_BAD reads below 0xFFFF. Once it reads 0xFFFF, bad chunks go on
  counting in CHUNKS_STORED but not in CHUNKS_BAD, so firmware must not derive STORE_ALL chunks from the
  identity.
- No address, snapshot field, port or pin changes; the snapshot carries the saturated values as read.

The interface document of the ECO 2 revisions is ``doc/interface.rst`` with ``eco/eco2.patch`` applied
(``make eco2-src`` writes it to ``build/eco2/src/doc/interface.rst``).

The spare map
-------------

``flow/spare_map.tcl`` lists the 75 groups: 13 dense groups named after their unit (status counters, ring node,
snapshot, packer, output skid buffer, and each lane's sequencer), placed at the centre of that unit's cells,
and 62 plain groups at fixed places (``gNN_areaK`` with its x and y in um), which reach every row of the core
within 22.5 um. Each group's cells are named ``spare_GROUP_TYPE_INDEX`` and its tie nets
``spare_GROUP_high`` and ``spare_GROUP_low``. A plain group holds NAND2x1, NOR2x1, AND2x2, OR2x2 and two
INVx1, and one extra pair in turn (AOI22x1 and OAI22x1, XOR2x1 and XNOR2x1, or BUFx2 and BUFx4); a dense group
holds two plain sets and all three pairs. 12 spare flops (DFFHQNx1) stand in the sequencer groups and in two
groups of the central channel; they are on core_clk leaves with D on the group's low tie, and are not on a scan
chain. All spares are RVT. The floorplan check lists the spares by type and region for each layout
(``make GRADE=fast SPARES=1 check``).

A later change in metal takes spares as ECO 2 did:

1. Write the change as gates in the spare types, from register outputs and the nets of the finished spare
   layout, and map each gate to a free spare near the place that it serves. ``scripts/eco2_design.py`` is the
   worked example: it finds the registers by their RTL names, copies of the core reset by evaluating the reset
   tree's cones, and maps with a local search on estimated arrival.
2. Write the ECO file: ``take SPARE MASTER`` frees a spare (its inputs leave the tie net, its dont_touch is
   cleared), ``pin INSTANCE PIN net NET`` connects a pin to an existing net, a tie net or a new net named
   ``eco2_*`` (a later change would take its own prefix). Unused inputs of a taken spare go back to its
   group's tie nets.
3. Apply it with a stage like ``flow/eco2.tcl`` to the finished spare layout, checked by its MD5 first. The
   stage refuses any added, removed, moved or resized cell, and ``scripts/eco2_figures.py`` fails on any change
   to components, supply wiring or pins.
4. A spare taken by ECO 2 is no longer free: the ECO file of each revision lists them. Of the status counters'
   neighbourhood little is left after ECO 2 (the four or five nearest groups are mostly taken), so a further
   change there would take spares farther away and needs its paths checked as ECO 2's were.

Figures of the ECO 2 layouts
----------------------------

From recording run r14 (release run r15 rebuilt the same DEFs, by MD5). Views: ``make GRADE=fast ECO2=1
VARIANT=base views`` (or ``drop``) writes the hand-off views to ``build/eco2/VARIANT/views/``, as for release
1.2.

- Clock arrivals at SS (``make GRADE=fast ECO2=1 clocks``): core_clk 289.3 to 337.0 ps, skew 47.6 ps (base),
  301.9 to 340.7 ps, skew 38.9 ps (drop); the 12 spare flops arrive between 292.5 and 327.0 ps (base) and 302.9
  and 319.5 ps (drop). ring_clk 79.0 to 80.4 ps (base), 90.0 to 91.4 ps (drop). The insertion is 8.3 ps (base)
  earlier and 2.8 ps (drop) earlier than release 1.2's, so a controller that swaps releases rebalances the core_clk
  pin by that much.
- Timing at sign-off, estimates through the SRAM's typical view: setup at SS +27.2 ps (base) and +21.3 ps (drop)
  in the functional mode, both through the saturation logic of the status counters; +552 and +610 ps in shift;
  hold at FF +9.3 and +14.5 ps.
- Port budgets are release 1.2's.
- Power and IR drop: 210.7 mW (base) and 210.4 mW (drop) at TT in the workload run; static drop 0.38% on VDD and
  0.34% on VSS (base), 0.38% and 0.38% (drop), with the supplies ideal at the pin shapes on M9.

Low-power layouts (release 1.4)
===============================

Release 1.4 is the fast grade's next set of base layers, for the controller's next part: both revisions
(lze-lp-base, lze-lp-drop) at 1.15 GHz with ECO 2's function built into the logic, release 1.3's spare field,
and clock gates on the raw and coded SRAMs and on the ingress skid buffers. The outline, pins, pin order, supply
straps and clock entry are release 1.1's, and the sign-off command's frozen check held ports, pins, pin order
and outline to release 1.1's finished base with no change. It is a new layout, so cells, tree, scan chains and
spare placement differ from release 1.3's. Figures here are from recording run r16; release run r17 rebuilt the
same DEFs.

Views: ``make LP=1 VARIANT=base views`` (or ``drop``) writes the hand-off views to ``build/lp/VARIANT/views/``,
as for release 1.2.

Registers for firmware
----------------------

Firmware sees release 1.3's registers: ECO (0x06) reads 2, CHUNKS_BAD and PROTOCOL_ERRORS saturate at 0xFFFF,
and every address, snapshot field and port is as in release 1.3 (see Registers for firmware (ECO 2) above).
Nothing that firmware can read or write tells the gated SRAMs from release 1.3's.

Power
-----

The sign-off command's power check, on the workload run at TT with the whole run and core_clk at 0.869 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part (mW)
     - Release 1.3 base
     - Low-power base
     - Release 1.3 drop
     - Low-power drop
   * - SRAMs, fixed (4 mW each)
     - 96.00
     - 96.00
     - 96.00
     - 96.00
   * - SRAMs, dynamic
     - 73.43
     - 27.94
     - 73.47
     - 27.91
   * - Flops
     - 19.09
     - 18.54
     - 19.48
     - 18.98
   * - Clock tree
     - 11.65
     - 10.89
     - 10.93
     - 10.49
   * - Logic
     - 7.28
     - 7.36
     - 7.29
     - 7.15
   * - Leakage
     - 3.23
     - 3.26
     - 3.23
     - 3.26
   * - Total
     - 210.68
     - 163.98
     - 210.41
     - 163.78

The gated raw RAM takes a clock edge in 11.0% of cycles and the coded RAM in 0.67%, so the SRAMs' dynamic power
now follows the traffic: a controller that runs the block below its full stream rate saves more. The probability
RAMs keep their lane's clock. Static IR drop at this power is 0.37% on VDD and 0.37% on VSS (base), 0.42% and
0.34% (drop), with the supplies ideal at the pin shapes on M9.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Gate (ICG cell)
     - Enable
     - Clocks
   * - ``g_lane[N].u_lane.u_clock_gate.u_cell`` (ICGx4, SLVT)
     - lane busy, as before
     - the lane's registers and its probability RAM
   * - ``g_lane[N].u_lane.u_raw_clock_gate.u_cell`` (ICGx2, SLVT)
     - lane enable AND raw RAM read or write
     - the raw RAM's clock pin, through four to six buffers
   * - ``g_lane[N].u_lane.u_coded_clock_gate.u_cell`` (ICGx2, SLVT)
     - lane enable AND coded RAM read or write
     - the coded RAM's clock pin, through four to six buffers
   * - ``u_ingress.u_raw_skid.g_banks.u_out_gate.u_cell``, ``u_skid_gate.u_cell``, and the same in
       ``u_tok_skid`` (ICGx4, SLVT)
     - the entry's load condition
     - the 146 or 69 data registers of each entry
   * - ``u_packer.u_gate.u_cell`` (ICGx4, SLVT)
     - packer busy, as before
     - the packer's registers

No clock path passes two gates: each RAM gate takes the ungated clock from a buffer at its lane pair's spine tap,
beside the lane gate, with the lane gate's enable ANDed into its own. Clock arrivals at SS on the extracted
layouts (``make LP=1 clocks``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock at SS
     - Low-power base
     - Low-power drop
   * - core_clk earliest, latest (ps)
     - 299.6, 337.9
     - 299.5, 351.7
   * - core_clk skew (ps)
     - 38.3
     - 52.2
   * - Gated raw and coded RAM clock pins (ps)
     - 303.3 to 336.4
     - 299.5 to 339.3
   * - Skid bank registers, mean (ps)
     - 311.0
     - 318.7
   * - ring_clk earliest, latest (ps)
     - 71.8, 73.3
     - 74.8, 76.4

The insertion is 0.9 ps later (base) and 11.0 ps later (drop) than release 1.3's, so a controller that swaps
releases rebalances the core_clk pin by that much. The sign-off command read the core_clk port registers' skew
at SS in the functional mode as 15.4 ps (base) and 18.4 ps (drop), against its bound of 43.45 ps.

Test
----

Every gate's test enable is on scan_en, so shift opens every gate and each gated SRAM and skid register takes
every shift clock, as the lane's registers do. The 16 chains keep release 1.2's make-up, with the skid registers
on their chains as before and the spare flops off them; ``make LP=1 scan-check`` shifts all 16 through the
finished netlist. In capture, the gated SRAMs see a clock only in their access cycles, as in the functional
mode.

Timing at sign-off, estimates through the SRAM's typical view: setup at SS +40.2 ps (base) and +37.6 ps (drop) in
the functional mode, +624.6 and +564.2 ps in shift; hold at FF +13.9 and +11.2 ps. Port budgets are release 1.2's.

Narrow layouts (release 1.5)
============================

Release 1.5 is the low-power grade built again for the controller's next revision, whose engines' row takes
one more block in the same die and power budget: both revisions (lze-narrow-base, lze-narrow-drop) at 1.15 GHz
with release 1.4's function, SRAM and skid gates and release 1.3's spare field, 344 bank clock gates in place of
load-enable multiplexers, and an outline of the row's height that is 7.668 um narrower. Figures here are from
the recording run r18, and the release run r19 rebuilt the same DEFs.

Views: ``make NARROW=1 VARIANT=base views`` (or ``drop``) writes the hand-off views of the new outline (GDS,
LEF, netlist, SPEF, the SDC of each mode and Liberty of each corner) to ``build/narrow/VARIANT/views/``.

Outline and pins
----------------

The die is 279.018 x 192.780 um (53,789 um2), against 286.686 x 192.780 um in releases 1.1 to 1.4. The core is
274.698 x 188.46 um at the same 2.16 um margin. The SRAM tiers, the mirrored lane pairs and the central channel
keep their order, and the logic columns between the pairs are narrower. The supply straps on M9 keep their
pitch from the west edge, so the east end has one strap fewer on each supply.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Pins
     - Count
     - Against release 1.4
   * - West: raw_*, tok_*
     - 227
     - Unchanged: layer, shape and place
   * - core_clk
     - 1
     - Unchanged, at the southwest corner
   * - East: out_*
     - 147
     - 7.668 um west with the east edge; heights, layers, shapes and order unchanged
   * - South: ring_*, core_rst_n, ring_rst_n, scan_*
     - 55
     - 3.17 to 3.20 um west with the south logic column they are centred in, order unchanged; 15 change
       between M5 and M7

A controller that places two copies side by side moves the east neighbour's abutment by the width change and
routes the south ring and scan nets to the new places.

Registers for firmware
----------------------

Firmware sees release 1.3's registers, as on release 1.4: ECO (0x06) reads 2, and every address, snapshot field
and port is unchanged.

Reset
-----

Each lane and the packer register the synchronized core reset once on their ungated clock and reset from that
register, so they leave reset one cycle after the core, after the third core_clk edge and inside the ports'
hold-off (interface specification, section Core reset). The packer's output skid keeps the core reset, so
out_tvalid falls as before. Registers that a valid bit, a count or a pointer qualifies (FIFO and queue entries,
token fields) no longer reset. None of them is visible at a port before it is written.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Gate (ICG cell)
     - Count
     - Enable
     - Clocks
   * - ``g_lane[N].u_lane.u_clock_gate.u_cell``, ``u_packer.u_gate.u_cell`` (ICGx4, SLVT)
     - 9
     - unit busy, as before
     - the registers without an enable of their own, the probability RAM
   * - ``g_lane[N].u_lane.u_raw_clock_gate.u_cell``, ``u_coded_clock_gate.u_cell`` (ICGx2, SLVT)
     - 16
     - unit enable AND RAM access
     - one SRAM clock pin through its own buffer
   * - ``u_ingress.u_*_skid.g_banks.u_*_gate.u_cell`` (ICGx4, SLVT)
     - 4
     - the entry's load
     - 146 or 69 skid data registers
   * - ``g_lane[N].u_lane.*u_bank_gate*.u_cell`` (ICGx1, SLVT)
     - 344
     - unit enable AND the bank's load
     - 8 to 46 registers: token queue entries (8 a lane), the sequencer's FIFO entries (10) and token fields
       (3), the byte unit's shift FIFO entries (4), word bytes (16) and run byte, the token check's token fields

No clock path passes two gates. Each bank and SRAM gate takes the lane's ungated clock through its pair's gate
buffer at the spine tap and a short tree in the channel. Clock arrivals at SS on the extracted layouts
(``make NARROW=1 clocks``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock at SS
     - Narrow base
     - Narrow drop
   * - core_clk earliest, latest (ps)
     - 306.7, 362.8
     - 304.0, 356.0
   * - core_clk skew (ps)
     - 56.1
     - 52.0
   * - Gated raw and coded RAM clock pins (ps)
     - 315.9 to 351.9
     - 310.9 to 348.1
   * - Bank registers, mean (ps)
     - 331.3
     - 330.0
   * - ring_clk earliest, latest (ps)
     - 84.5, 86.2
     - 86.5, 89.8

The insertion is 24.9 ps later (base) and 4.3 ps later (drop) than release 1.4's, so a controller that swaps
releases rebalances the core_clk pin by that much.

Power
-----

The sign-off command's power check, on the workload run at TT with the whole run and core_clk at 0.869 ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part (mW)
     - Release 1.4 base
     - Narrow base
     - Release 1.4 drop
     - Narrow drop
   * - SRAMs, fixed (4 mW each)
     - 96.00
     - 96.00
     - 96.00
     - 96.00
   * - SRAMs, dynamic
     - 27.94
     - 27.97
     - 27.91
     - 27.90
   * - Flops
     - 18.54
     - 9.94
     - 18.98
     - 10.36
   * - Clock tree
     - 10.89
     - 8.96
     - 10.49
     - 9.76
   * - Logic
     - 7.36
     - 7.32
     - 7.15
     - 7.30
   * - Leakage
     - 3.26
     - 3.35
     - 3.26
     - 3.35
   * - Total
     - 163.98
     - 153.54
     - 163.78
     - 154.67

The bank registers' clock pins toggle only when their bank loads (98.3% of the bank gates' cycles are closed
on average in the workload run, ``make NARROW=1 gate-check``), so the flops' power follows the traffic as the
SRAMs' does. The clock tree's row includes what runs in every cycle for the gates: their own clock pins
(0.29 mW) and the 40 buffers of the trees above them (1.00 mW, base).

Test
----

Every gate's test enable is on scan_en, so shift opens every gate and every bank register takes every shift
clock. The 16 chains keep their make-up; ``make NARROW=1 scan-check`` shifts all 16 through the finished
netlist. In capture, a bank takes a clock edge only when it loads, as in the functional mode.

1.25 GHz grade (release 1.6)
============================

Release 1.6 is release 1.5's narrow low-power design at core_clk 1.25 GHz (0.800 ns): lze-g125-base and
lze-g125-drop, with release 1.5's function, registers, clock gates, spare field, outline, ports, pins and pin
order. For the integrator only the clock and the timing views change. Figures here are from the recording run
r21.

Views: ``make G125=1 VARIANT=base views`` (or ``drop``) writes the hand-off views (GDS, LEF, netlist, SPEF, the
SDC of each mode and Liberty of each corner, each corner in a session of its own) to
``build/g125/VARIANT/views/``. The SDCs and the Liberty models carry core_clk at 0.800 ns. The LEF is release
1.5's outline and pins, so a floorplan made for release 1.5 takes the block unchanged.

What differs for the integrator
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.5
     - Release 1.6
   * - core_clk period
     - 0.869 ns
     - 0.800 ns
   * - West port budget outside the block (raw_*, tok_*)
     - 380 ps
     - 380 ps, the same absolute time
   * - East port budget outside the block (out_*)
     - 475 ps
     - 475 ps, the same absolute time
   * - ring_clk, scan shift
     - 5 ns, 10 ns
     - 5 ns, 10 ns
   * - Power on the workload run, TT
     - 153.54 mW (base)
     - 157.59 mW (base), 158.87 mW (drop)
   * - Outline, pins, pin order
     - 279.018 x 192.780 um
     - unchanged (sign-off's frozen check against the finished narrow base)

The ports are timed from the register nearest the mean clock arrival, as before. Sign-off's reference at SS is
u_pack_return_data.g_regs.stage[0][51] at 302.7 ps in the base, a packer register, where release 1.5's was a
lane register at 319.0 ps. The port holds at FF are out_tready +6.5 ps, raw_tdata +20.5 ps and tok_tdata
+22.7 ps in the base (release 1.5: +9.6, +14.2 and +16.8 ps), the same in both modes.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Part (mW)
     - Release 1.5 base
     - 1.25 GHz base
     - Release 1.5 drop
     - 1.25 GHz drop
   * - SRAMs, fixed (4 mW each)
     - 96.00
     - 96.00
     - 96.00
     - 96.00
   * - SRAMs, dynamic
     - 27.97
     - 30.41
     - 27.90
     - 30.36
   * - Flops
     - 9.94
     - 10.82
     - 10.36
     - 11.24
   * - Clock tree
     - 8.96
     - 9.08
     - 9.76
     - 9.55
   * - Logic
     - 7.32
     - 7.94
     - 7.30
     - 8.36
   * - Leakage
     - 3.35
     - 3.34
     - 3.35
     - 3.36
   * - Total
     - 153.54
     - 157.59
     - 154.67
     - 158.87

The sign-off command's power check runs the same workload at each period, 67.01 us at 0.869 ns and 61.67 us at
0.800 ns, so the SRAMs, flops and logic do the same work in less time.

Lane chunk cycles stay at 74,296 on the workload run, since the decision loop keeps two cycles; at 1.25 GHz a
chunk takes about 59.4 us.

Clock insertion and skew of each 1.25 GHz grade
------------------------------------------------

The spine is balanced against core_clk's insertion and skew at the block's clock pin, which the project's clock
check (``scripts/clock_report.py`` on the flow's extraction) gives over every register, SRAM clock pin and spare
flop. Release 1.9 (its section below) is the one to take; releases 1.6 to 1.8 are given for a controller already
balanced against them.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - core_clk at the sinks, extracted
     - Release 1.6 base
     - Release 1.6 drop
     - Release 1.7 base
     - Release 1.7 drop
   * - Insertion at SS (latest sink)
     - 358.7 ps
     - 356.8 ps
     - 355.1 ps
     - 357.8 ps
   * - Earliest sink at SS
     - 291.8 ps
     - 306.2 ps
     - 319.2 ps
     - 323.7 ps
   * - Skew at SS (limit 60 ps)
     - 66.9 ps (listed miss)
     - 50.6 ps
     - 36.0 ps
     - 34.1 ps
   * - Insertion at FF (latest sink)
     - 235.2 ps
     - 236.5 ps
     - 234.6 ps
     - 235.2 ps
   * - Skew at FF
     - 39.4 ps
     - 33.1 ps
     - 30.1 ps
     - 23.6 ps

Release 1.6's figures are those of its finished layouts (the DEFs of ``runs/g125.md5``, rebuilt and read again on
the flow's extraction in run r24), release 1.7's from its recording run r24.

Release 1.7: the tree leveled again
====================================

Release 1.7 is release 1.6's 1.25 GHz design with its clock tree leveled again: lze-g125b-base and lze-g125b-drop,
with release 1.6's netlists, function, registers, clock gates, spare field, placement, outline, ports, pins and
pin order. For the integrator only core_clk's arrivals inside the block change (the table above), and with them
the timing views. ``make G125B=1 VARIANT=base views`` (or ``drop``) writes the views to
``build/g125b/VARIANT/views/``, each corner in a session of its own.

The ports are timed from the register nearest the mean clock arrival, as before. With every branch leveled to
one target that register is a lane register at SS in both revisions (base: a lane 3 token queue register at
319.2 ps; drop: lane 5's lane_free at 324.0 ps) and, in the base, an output skid register at FF (212.2 ps). The
port holds at FF in both modes are out_tready +5.7 ps, raw_tdata +16.4 ps and tok_tdata +15.2 ps in the base
(release 1.6: +6.5, +20.5 and +22.7 ps), and +10.2, +16.6 and +15.0 ps in the drop. Setup at SS is +21.5 ps
(base) and +28.5 ps (drop), hold at FF +5.7 and +4.4 ps, estimates since they take in paths through the SRAM's
typical-only view, whose setup and hold checks release 1.7 timed at the typical 50 ps. Figures from the
recording run r24.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.6
     - Release 1.7
   * - Power on the workload run, TT
     - 157.59 mW (base), 158.87 mW (drop)
     - 158.58 mW (base), 159.96 mW (drop); the clock tree takes 0.86 and 1.15 mW more
   * - Static IR drop, worst rail
     - 0.497% (base), 0.613% (drop)
     - 0.580% (base), 0.581% (drop)
   * - Outline, pins, pin order, port budgets, clocks' periods
     - 279.018 x 192.780 um; 380 and 475 ps; 0.800, 5 and 10 ns
     - unchanged (sign-off's frozen check against the finished narrow base)

Release 1.8: bad chunks end at once
===================================

Release 1.8 is release 1.7's design with a repair in the token check, laid out again from synthesis: lze-r18-base
and lze-r18-drop, with release 1.7's registers, clock gates, spare field, outline, ports, pins, pin order and port
budgets. For the match finder, a chunk without tok_tlast now goes out stored instead of stalling the block (see
Match finder above). ``make R18=1 VARIANT=base views`` (or ``drop``) writes the views to
``build/r18/VARIANT/views/``, each corner in a session of its own. The shift mode's SDC now leaves scan_en free
with its 2 ns budget, so the tester's scan enable is timed into every scan flop and clock gate at the 10 ns shift
period.

The layout is new, so core_clk's arrivals inside the block move. Figures from the recording run r26.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - core_clk at the sinks, extracted
     - Release 1.8 base
     - Release 1.8 drop
   * - Insertion at SS (latest sink)
     - 377.8 ps
     - 378.4 ps
   * - Earliest sink at SS
     - 333.2 ps
     - 341.6 ps
   * - Skew at SS (limit 60 ps)
     - 44.6 ps
     - 36.8 ps
   * - Insertion and skew at FF
     - 246.7 ps, 27.4 ps
     - 246.9 ps, 25.6 ps
   * - Sign-off's port reference at SS and FF
     - 336.9 ps, 222.6 ps
     - 340.4 ps, 224.7 ps
   * - Port holds at FF, both modes: out_tready, raw_tdata, tok_tdata
     - +11.4, +18.0, +18.6 ps
     - +8.0, +17.4, +15.7 ps
   * - Setup at SS and hold at FF over all paths (estimates through the SRAM)
     - +15.8 ps, +5.3 ps
     - +9.7 ps, +6.5 ps
   * - Power on the workload run at TT; static IR drop, worst rail
     - 160.44 mW; 0.614%
     - 160.43 mW; 0.628%

A controller balanced against release 1.7 sees core_clk's insertion about 22 ps (base) and 21 ps (drop) later at
SS and 12 ps later at FF, and rebalances its clock pin by that much.

Release 1.9: tokens of an ended chunk
=====================================

Release 1.9 is release 1.8's design with the lane discarding an ended chunk's later tokens, laid out again from
synthesis: lze-r19-base and lze-r19-drop, with release 1.8's registers, clock gates, spare field, outline, ports,
pins, pin order, port budgets and constraints. An ended chunk's later tokens no longer wait in its lane, and Match
finder above gives the order that one token queue for all lanes must keep. ``make R19=1 VARIANT=base views`` (or
``drop``) writes the views to ``build/r19/VARIANT/views/``, each corner in a session of its own.

The layout is new, so core_clk's arrivals inside the block move. Figures from the recording run r28.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - core_clk at the sinks, extracted
     - Release 1.9 base
     - Release 1.9 drop
   * - Insertion at SS (latest sink)
     - 370.8 ps
     - 360.6 ps
   * - Earliest sink at SS
     - 338.8 ps
     - 321.4 ps
   * - Skew at SS (limit 60 ps)
     - 32.0 ps
     - 39.2 ps
   * - Insertion and skew at FF
     - 244.9 ps, 24.9 ps
     - 233.3 ps, 26.7 ps
   * - Sign-off's port reference at SS and FF
     - 338.3 ps, 223.2 ps
     - 322.6 ps, 212.0 ps
   * - Port holds at FF, both modes: out_tready, raw_tdata, tok_tdata
     - +13.6, +28.7, +27.0 ps
     - +5.3, +18.5, +18.5 ps
   * - Setup at SS and hold at FF over all paths (estimates through the SRAM)
     - +22.7 ps, +5.3 ps
     - +14.6 ps, +5.3 ps
   * - Power on the workload run at TT; static IR drop, worst rail
     - 159.96 mW; 0.422%
     - 160.64 mW; 0.498%

A controller balanced against release 1.8 sees core_clk's port reference about 1 ps later (base) and 18 ps
earlier (drop) at SS, and 1 ps later and 13 ps earlier at FF, and rebalances its clock pin by that much.

