=================
Ardara-LZE design
=================

Ardara-LZE is built around one fact: an LZMA range coder can only code a decision once the previous one has
updated the range, so a lane is a two-cycle loop and throughput comes from running eight lanes side by side.
The ingress on the west side writes each chunk into a free lane, each lane codes its chunk on its own, and the
packer on the east side collects the finished chunks in arrival order and writes the LZMA2 stream. Everything
but the register ring node runs on core_clk at 952 ps. The ports, the token rules and the output format are
specified in the interface document. This document covers how the block is built and placed, and derives its
main sizes and margins.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Instances
     - Job
   * - ``lze_ingress``
     - 1
     - West port registers, lane rotation, raw load bus to the lanes, token routing by tok_tdest, token credits
       and tok_lane_ready, STORE_ALL per chunk
   * - ``lze_lane``
     - LANES
     - One chunk at a time: token queue, token checks, sequencer, probability store, range coder, byte writer,
       pack port and lane control
   * - ``lze_seq``
     - per lane
     - Turns tokens into decisions (row, field, bit) and direct bits, keeps state, rep distances and position
   * - ``lze_prob``
     - per lane
     - 2,614 probabilities of 11 bits in the probability RAM, reset to 1,024, update shift 5
   * - ``lze_rc``
     - per lane
     - Range coder: 32-bit range, 33-bit low, stages M and S, shift events, flush of five shifts
   * - ``lze_bytes``
     - per lane
     - Cache and pending 0xFF run, 16-byte words into the coded RAM, coded size
   * - ``lze_packer``
     - 1
     - Chunk headers, store decision, payload reads through the lanes' pack ports, byte packing, end marker, east
       port
   * - ``lze_ring``
     - 1
     - Ring node on ring_clk, registers, snapshot and control crossings
   * - ``lze_ram``, ``lze_clock_gate``, ``lze_sync``, ``lze_reset_sync``
     - many
     - Wrappers for the SRAM, the clock gate cell, the two-flop synchronizer and the reset synchronizer

Smaller modules (token queue, token check, skid buffer, pipeline register, snapshot, status counters) are
modules of their own inside these units.

A chunk's life
==============

A lane owns three single-port 256 x 128 SRAMs. Each RAM has one use at a time, and the uses follow each other
over the chunk's life, so no RAM ever needs arbitration.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - RAM
     - Load
     - Coding
     - Packing
   * - raw
     - written by the ingress, one row per beat
     - read by the sequencer for literals and match bytes
     - read by the packer for a stored chunk
   * - probability
     - rows 0 to 237 written with 1,024 in every field
     - read and written on alternate cycles
     - idle
   * - coded
     - idle
     - written by the byte writer, one row per 16 coded bytes
     - read by the packer for a coded chunk

The load takes one cycle per beat (up to 256) and the probability reset 238 cycles alongside it. Coding starts
once both are done and the lane has its first token. The lane finishes when it consumes tok_tlast (or a newer
chunk's token ends the chunk bad), flushes the coder, writes the last partial word and raises pack_ready with
the chunk's sizes and flags. The packer then reads the coded or raw rows through the lane's pack port, one row
per cycle, with the data back three cycles after the read at the lane. When it has taken the last byte it pulses
pack_release, and the lane is free for the chunk LANES later.

The kit's SRAM model drives X on rd_out after a cycle without ce_in, so each unit uses rd_out only in the cycle
after its read. The probability store always writes whole rows and never relies on the model's OR of a write
into the old word.

Lane pipeline
=============

A decision n takes four cycles in flight and starts every two cycles. The probability RAM alternates a read
cycle and a write cycle. The range coder has two single-cycle stages, M (bound) and S (range and low), so the
range recurrence passes exactly two registers per decision.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Cycle
     - Probability RAM
     - Stage M
     - Stage S
   * - 2n
     - read: row of decision n
     - bound of n-1
     -
   * - 2n+1
     - write: field of n cut out and registered as p, row updated and written back
     -
     - range and low of n-1
   * - 2n+2
     - read: row of n+1
     - bound = (range >> 11) x p of n
     -
   * - 2n+3
     - write: row of n+1, p of n+1
     -
     - range and low of n, normalization
   * - 2n+4
     - read: row of n+2
     - bound of n+1
     -

The read of decision n+1 comes after the write of decision n, so it sees the updated value when both use the
same row, and no bypass is needed. Stage M multiplies the 21-bit range >> 11 by the 11-bit p and registers the
bound. Stage S takes range - bound or bound, adds bound to low for a one, and normalizes by one byte when the
top byte of range is zero. One shift always restores range above 2^24, because bound and range - bound both
stay at or above 2^18 with probabilities between 31 and 2,017. A direct bit takes the same two-cycle slot with no
RAM access, and stage S uses range >> 1 in place of the bound. No multicycle path is needed anywhere.

Every normalization is a shift event to the byte writer, which keeps the cache byte and the count of pending
0xFF bytes as in the LZMA SDK encoder. It resolves a carry into the cached byte and the pending run, packs bytes
into 16-byte words and writes a coded RAM row per word. The coded size is the number of shifts, the flush of five
included. The stop rule (shifts + 5 reaching S - 2) is checked on every shift before the flush, and a stopped
lane goes on checking tokens without coding.

Sequencer
=========

Every coded bit is known from the token and the raw bytes, so the sequencer can run ahead of the coder. It pops a
token, checks it against the token rules, updates state, position and rep distances, and sends the token's
decisions and direct bits one per cycle into a decision queue. Each entry holds the probability index split into
row (index / 11) and field (index % 11), the bit and a direct-bit flag. The sequencer only adds entries while the
queue and its split registers hold fewer than four entries. The coder takes one entry every two cycles, so the
queue is normally full and hides the few cycles that the sequencer spends at a token boundary.

A literal fetcher reads the raw RAM ahead of the sequencer. It delivers each literal's byte and, after a match
(state 7 or more), the match byte at p - rep0 - 1, so literals never wait. With the length-two match limited to
distance 128, no token costs more slots per byte than a literal (nine). A length-two match at distance 128,
for example, needs 17 decisions for its two bytes. The sequencer must keep sending across token and
literal boundaries with no bubble, because the throughput margin below has no room for one.

A chunk that is stopped, marked STORE_ALL or bad sends no decisions. The token checks go on at one token per cycle
until tok_tlast, or a drain without checks after a violation.

Probability layout
==================

The layout is the classic one of the LZMA decoder with lc = 0, lp = 0 and pb = 2, 2,614 entries in all. Entry i
is in row i / 11, field i % 11, and field f occupies bits 11f+10 to 11f of the row. Bits 127:121 are written 0.
Rows 0 to 237 are used, and row 237 holds entries 2,607 to 2,613 in fields 0 to 6.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Group
     - Base
     - Index inside the group
   * - IsMatch
     - 0
     - state x 16 + posState
   * - IsRep
     - 192
     - state
   * - IsRepG0
     - 204
     - state
   * - IsRepG1
     - 216
     - state
   * - IsRepG2
     - 228
     - state
   * - IsRep0Long
     - 240
     - state x 16 + posState
   * - PosSlot
     - 432
     - lenState x 64 + tree index 1 to 63
   * - SpecPos
     - 688
     - slot base - slot - 1 + tree index
   * - Align
     - 802
     - tree index 1 to 15
   * - LenCoder
     - 818
     - choice 0, choice2 1, low 2 + posState x 8 + t, mid 130 + posState x 8 + t, high 258 + t
   * - RepLenCoder
     - 1,332
     - as LenCoder
   * - Literal
     - 1,846
     - 1 to 0x2FF

Ingress, packer and the buses
=============================

The ingress registers both west streams in skid buffers, hands each chunk's beats to its lane on a broadcast
load bus with a one-hot valid, and routes tokens by tok_tdest on a broadcast token bus. It counts eight credits
per lane, takes one when it sends a token to the lane and gets it back from the lane's token_pop, and drives
tok_lane_ready from the next credit value.

The packer keeps the arrival order of chunks, waits for the next lane's pack_ready, decides coded or stored,
writes the header and reads the payload rows through the pack port. It shifts the bytes into 16-byte beats, adds
the end marker after a chunk with raw_tuser and drives the east port through a skid buffer, so that out_tready
goes straight into a flop. It reads one lane at a time and relies on pack_data_valid, not on a fixed latency.

The load and token buses leave the ingress at the west end of the channel, and the pack buses return to the
packer at the east end. Each of them is registered at least every 150 um, so lanes far from the ingress or the
packer see one more register stage than near ones. A lane drives an all-zero pack_data when it is not
answering a read, so the pack buses are combined by OR before the packer's input register.

Register ring node and crossings
================================

The ring node sits in the ring_clk domain. It forwards every byte one cycle later, executes frames addressed to
it and holds CONTROL. Status reaches it through a snapshot. These signals cross between the domains.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Crossing
   * - STORE_ALL, CLEAR_ERRORS
     - ring to core
     - Two-flop synchronizer per bit. Each is used as a level, and STORE_ALL is sampled once per chunk
   * - CORE_READY
     - core to ring
     - Two-flop synchronizer
   * - snapshot request
     - core to ring
     - Two-flop synchronizer
   * - snapshot acknowledge
     - ring to core
     - Two-flop synchronizer
   * - snapshot data (86 bits)
     - core to ring
     - Held registers, stable while the request is high, sampled two ring_clk edges after the request is seen

The held registers have no reset, because a core reset in the middle of a handshake must not change the data
that the ring side may be sampling. After a core reset the core keeps the request low and the held data
unchanged for 32 core cycles (30.5 ns, more than four ring_clk periods) and until it sees the acknowledge low.
The ring side may see a request that the reset has already dropped for up to about three ring_clk edges, so
four periods cover it. Every crossing is constrained with set_max_delay of one core period with clock latency
ignored, and has no hold check.

Clocks
======

core_clk enters at the south-west corner and the tree is our own. A buffered trunk runs up the westmost logic
column to the channel, a spine runs east along the channel with a tap for each lane pair, and the tool's leaf
trees hang below each lane's clock gate. Trunk and spine use a non-default rule of double spacing. The RAM
clock pins are taken off before tree synthesis and hung on leaf-depth branches of their lane's tree afterwards,
so that RAMs and flops get their clock at the same time. The insertion budget at SS was planned as follows
(estimates), with the measured figures of the finished base beside it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Budget (ps)
     - Base, r09 (ps)
   * - Port, root buffer and trunk up the west side to the channel (about 90 um)
     - 100
     - 78
   * - Spine along the channel to the farthest lane pair tap (about 200 um)
     - 90
     - 51
   * - Tap into the lane column, with one delay buffer that levels the branch
     - 60
     - 60
   * - Clock gate
     - 35
     - 28
   * - Leaf levels, three below the gate
     - 85
     - 103
   * - Latest arrival, against the 380 ps limit
     - 370
     - 320 on this path, 331.1 at the latest pin

The measured column follows one path of the sign-off's slow corner, to a range coder register of lane 2. The
first tree was built in LVT and ended at 377.2 ps on the base (r06), with the leaf levels below the clock
gates taking most of it. All tree cells but the leveling BUFx4 are now SLVT. They are about 1% of the cells, and the SLVT share of the
finished base is 11.6% against the cap of 25%. The insertion fell to 331.1 ps on the base and 332.4 ps on the
drop, and skew is 50.6 ps and 40.1 ps. What limits the insertion now is the leveling: a branch is raised to the
latest branch's mean arrival in steps of one BUFx4 (25 to 33 ps), so the tree ends near the slowest gate's
branch, which has three leaf levels below the gate.

The skew limit is 60 ps over flops and RAM clock pins. ring_clk enters on the south edge below the ring node and
feeds its small tree of 128 flops. It has no insertion target, and its port budgets count from
the mean clock arrival, so its insertion does not enter them.

Clock gating
------------

There is one ICG cell (ICGx1_ASAP7_75t_R) per lane and one for the packer, and no clock path passes more than
one gate. The clock tree stage sizes each of them to ICGx4 in SLVT, since each drives about 1,500 registers. Synthesis infers no further gates. A lane's gate is enabled while the lane holds a chunk, while a load
beat, a token or a pop is under way and while its token queue is not empty. Every gate is also opened by the
synchronized reset, because every register resets synchronously and would otherwise miss a reset behind a
closed gate. The SE pin is driven by scan_en.

Resets
======

Each reset pin goes through its own two-flop synchronizer (``lze_reset_sync``) to an active-high synchronous
reset, and no flop has an asynchronous reset. After the core reset ends the ports stay closed for three more
cycles while the control synchronizers refill, so that the first chunk never sees their reset values. The ring
node waits for an idle input cycle after its reset. The exact cycles are given in the interface document's
Resets section.

Scan
====

Full scan uses the kit's mux-D flops (SDFH, QN output only, no asynchronous reset), swapped in after the
floorplan and stitched by location after global placement. There are 16 chains. Chains 0 to 14 hold the
core_clk flops, about 12,500 (estimate) or about 840 per chain, and chain 15 holds the ring_clk flops alone, so
no chain crosses between the clocks. No chain ends on the first stage of a synchronizer. In shift mode scan_mode
makes each reset synchronizer pass its pin straight through, and scan_en opens every clock gate. scan_en gets a
buffer tree of its own.

Floorplan
=========

Outline
-------

Utilization counts standard-cell area, taps included, over the core area outside the SRAMs at the start of
placement. The base is placed at 57%, and the drop must fit the same outline at about 62%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells and taps, base (estimate)
     - 9,500 um2
   * - Core outside the SRAMs at 57%
     - 16,670 um2
   * - 24 SRAMs of 16.72 x 84 um
     - 33,710 um2
   * - Core area
     - 50,380 um2
   * - Core at 3:2 (width to height)
     - 275 x 183.3 um
   * - Drop, about 8% more cells (estimate)
     - 10,260 um2, 61.6%
   * - Measured base and drop utilization
     - 56.98% base, 58.14% drop, in the frozen outline (run r05)

The outline is fixed at RTL freeze from the measured base area.

Tiers and columns
-----------------

Lanes 0 to 3 stand along the north core edge and lanes 4 to 7 along the south core edge, with lane 4 below lane
0. Each tier is one SRAM high (84 um), and the central channel between them is the remaining 15.3 um. Within a
tier the lanes form mirrored pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7).

.. code-block:: text

   north  | P0 |L0| R0 | C0 |W| C1 | R1 |L1| P1 | P2 |L2| R2 | C2 |W| C3 | R3 |L3| P3 |
   channel| ingress    token queues, ring node, bus registers, clock spine     packer |
   south  | P4 |L4| R4 | C4 |W| C5 | R5 |L5| P5 | P6 |L6| R6 | C6 |W| C7 | R7 |L7| P7 |

   P probability RAM, L logic column, R raw RAM, C coded RAM, W writer channel of the pair

A tier's twelve SRAMs take 12 x 16.72 = 200.64 um of the 275 um, which leaves 74.36 um for four logic columns
and two writer channels. We take 13 um for a logic column and 11 um for a writer channel, which uses 74 um and
leaves 0.36 um at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Column (west pair of a tier)
     - Width (um)
     - x from the west core edge (um)
   * - probability RAM, lane 0
     - 16.72
     - 0 to 16.72
   * - logic, lane 0
     - 13
     - 16.72 to 29.72
   * - raw RAM, lane 0
     - 16.72
     - 29.72 to 46.44
   * - coded RAM, lane 0
     - 16.72
     - 46.44 to 63.16
   * - writer channel, lanes 0 and 1
     - 11
     - 63.16 to 74.16
   * - coded RAM, lane 1
     - 16.72
     - 74.16 to 90.88
   * - raw RAM, lane 1
     - 16.72
     - 90.88 to 107.60
   * - logic, lane 1
     - 13
     - 107.60 to 120.60
   * - probability RAM, lane 1
     - 16.72
     - 120.60 to 137.32

The east pair repeats this from 137.32 um. Each lane has 13 x 84 um of logic column and half a writer channel,
about 1,550 um2 beside its RAMs. The logic column holds the sequencer, probability store and range coder, and
the writer channel holds the byte writers and pack ports of the pair. The SRAM keep-outs come out of these
columns.

The fakeram_256x128 macro has all its pins on one long edge, with the clock pin at one end. Each macro is
mirrored so that its pin edge faces its lane's logic column (probability and raw RAMs) or the writer channel
(coded RAM), and so that its clock pin is at the channel end. The write and pack buses cross the RAMs on M5 to
M7, because an SRAM blocks only M1 to M4.

Channel and densities
---------------------

The channel holds the ingress at its west end, the packer at its east end, the ring node west of the centre,
the lanes' token queues beside their columns, the load, token and pack bus registers and the clock spine.

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Region
     - Area (um2)
     - Cells (um2, estimate)
     - Density (estimate)
   * - Lane share of logic column and writer channel, each
     - 1,554
     - 840 (lane less its token queue)
     - 54%, drop 60%
   * - Central channel
     - 4,210
     - 2,160 (ingress 250, packer 600, ring node 200, token queues 8 x 120, bus registers 150)
     - 51%
   * - Core outside the SRAMs
     - 16,640
     - 8,880, and with taps and repair buffers about 9,500
     - 57%
   * - Measured region densities
     - 
     - 61% to 67% in the lane columns and writer channels, 66% in the channel (run r02)
     - 

The lane and channel figures are before taps and repair buffers, which bring the whole to 57%.

Pins
----

The west pins (raw and token streams, 227 at LANES = 8) and the east pins (output stream, 147) are centred on the
channel and spread over about 40 um. They use M4 and M6, with M6 only where a pin lies beside an SRAM, because
the SRAM blocks M4. The south pins sit west of the centre on M5 and M7: core_clk at the west corner below lane
4's logic column (about 20 um from the corner), then the resets, ring_clk, the ring ports below the ring node,
and the 34 scan pins. Supply pins are the M9 straps.

Power grid
==========

The grid has M1 and M2 rails along the standard-cell rows, M5 and M6 straps, and M8 and M9 straps, with the
block's supply pins on M9. M7 carries signals only, apart from vias. The M5 straps run over the SRAMs and drop
vias on their M4 supply pins, which are VDD and VSS bars across the macro, each net every 0.768 um. The built
grid has M5 straps 0.12 um wide on a 2.16 um pitch, M6 0.288 um on 4.32 um, M8 0.544 um on 8.64 um and M9
1.6 um on 12 um. The M8 straps stay at 0.544 um because, with no M7 straps, each M5 to M8 via stack leaves M6 and
M7 pads as tall as the M8 strap, and M6 allows at most 0.64 um across its direction. The M8 straps sit between
the M6 pairs, since parallel overlaps would fill a whole strap with vias and close M7.

IR drop is judged with 4 mW on every SRAM, at most 3% per rail, which is 18.9 mV at 0.63 V. The SRAMs draw
24 x 4 mW = 96 mW, and we take about 50 mW for the logic (estimate, until the workload run gives the activity),
so about 230 mA flows in each rail, near 4.7 uA/um2 over the whole core. Over an SRAM that density is almost the
same as over the logic (6.3 mA in 1,404 um2). The drop below, with the supply fed on every M9 strap, is an
estimate from the layer resistances of the kit's RC table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the path
     - Drop per rail (mV, estimate)
   * - M1 and M2 rails between M5 straps
     - 0.05
   * - Via stacks M2 to M5
     - 0.3
   * - M5 straps between M6 straps
     - 0.1
   * - M6 straps between M8 straps
     - 0.4
   * - M8 straps between M9 straps
     - 0.6
   * - Via stacks M5 to M9
     - 0.3
   * - Total, against 18.9 mV
     - about 2 (0.3%)
   * - Static IR drop of the routed block
     - 2.6 mV (0.37%) base, 2.7 mV (0.39%) drop, estimates (run r06)

The margin is large on purpose. The SRAM's abstract says nothing of how its current is spread, and the parent's
drop adds to the block's.

Sizes and margins
=================

Timing at SS
------------

The clock period is 952 ps with 30 ps setup uncertainty, a 5% derate on cells and nets and 10% on the SRAM.
Slack is 952 - 30 - derated delay. The path estimates include clock-to-output and setup, and the clock derate on
the non-common part of the tree (about 85 ps inside a lane) costs about 9 ps more.

.. list-table::
   :header-rows: 1
   :widths: 46 14 18 22

   * - Path
     - Estimate (ps)
     - Derated (ps)
     - Slack (ps, estimate)
   * - Range register through the multiplier to the bound register
     - 450
     - 473
     - 449
   * - Bound and range through subtract, select and shift to the range register
     - 330
     - 347
     - 575
   * - Probability RAM output (218) through field select, update and merge to the RAM input
     - 520
     - 557
     - 365
   * - Pack bus segment of at most 150 um
     - 350
     - 368
     - 554
   * - Worst setup and hold slack of the routed block
     - 
     - 
     - +39.3 ps (base) and +43.0 ps (drop) setup at SS, +12.2 ps and +12.7 ps hold at FF, at sign-off (run r09)

The ports count from the mean clock arrival at their registers, which leaves the following for the path inside
the block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - External delay (ps)
     - Left inside (ps)
   * - raw\_ and tok\_, both ways
     - 380
     - 542
   * - out\_, both ways
     - 475
     - 447
   * - ring_in\_ and ring_out\_
     - 2,250
     - 2,720
   * - Every port in shift
     - 2,000
     - 7,970

Throughput
----------

The workload chunk is 4,096 literals coded to about 4,090 bytes, as its own stream.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part
     - Cycles
   * - Coding, 4,096 x 9 decisions x 2 cycles
     - 73,728
   * - Raw load, 256 beats (probability reset alongside)
     - 256
   * - Token start and the four-cycle decision pipeline
     - about 12 (estimate)
   * - Flush of five shifts
     - about 10 (estimate)
   * - Last coded word and pack_ready
     - about 4 (estimate)
   * - Packer start and pack read latency
     - about 8 (estimate)
   * - Output, 4,097 bytes with header and end marker
     - 257
   * - Wait behind earlier lanes' output, last lane
     - about 50 (estimate)
   * - Total, against the limit of 74,400
     - about 74,325 (estimate)
   * - lane_chunk_cycles of the workload run
     - 74,296 (bench, both revisions)

Lanes start 256 cycles apart and each spends about 265 cycles in the packer, so the wait grows by a few cycles
per lane and is largest for the last one.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells (estimate)
     - Area (um2, estimate)
   * - Lane, each
     - 6,700
     - 960
   * - Ingress
     - 1,500
     - 250
   * - Packer
     - 4,000
     - 600
   * - Ring node and crossings
     - 1,500
     - 200
   * - Total at LANES = 8
     - 60,600
     - 8,750
   * - Placed instances after buffering, tree and repair
     - about 76,000
     - 

The planned size is about 80,000 placed instances, counted at the start of placement with scan flops and
repair buffers but without taps, fill and SRAMs. This count N is the project's own size figure. The
specification's limits also give a ceiling of 160,000 synthesized cells, twice the planned size on purpose, so
that synthesis settings alone cannot trip the sign-off size bar of 1.5 times that figure. The ceiling is not the
planned size.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Size figure
     - Base
     - Drop
   * - Synthesized cells, against the ceiling of 160,000
     - 69,009
     - 70,704
   * - Placed instances N, against about 80,000
     - 75,802
     - 77,962
   * - Registers after scan insertion
     - 15,209
     - 15,497

The figures are those of the release run r09 (synthesized cells from the sign-off command's size check, N and
the registers from the placement report). They are the same as in r05, since neither the RTL nor the stages up
to placement changed after that run.

After the first synthesis LANES is set to the value from 4 to 9 that minimizes ``|N / 80000 - 1| +
|3 * LANES / 24 - 1|``, with N the placed instance count after placement and repair, scan included. At the
estimate this keeps LANES = 8: nine lanes would come 4% nearer in instances but 12.5% off in SRAMs.

Revisions
=========

Two revisions are built from the same scripts in the same outline, with the same pins and the same clock entry.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Revision
     - REVISION
     - Content
   * - base
     - 1
     - Literal, match, short-rep and rep0 tokens. rep1 to rep3 make a chunk bad
   * - drop
     - 2
     - Adds rep1 to rep3: three more rep distances per lane, their rotation and the IsRepG1 and IsRepG2
       decisions. About 8% more logic was planned, no new pins or SRAMs

The probability layout already holds the IsRepG1 and IsRepG2 groups, so the RAM contents and the floorplan are
the same for both. The drop's sign-off holds its ports, pins, pin order and outline to the base's finished
layout with the sign-off command's frozen check, which finds none moved.

The rep1 to rep3 logic is complete in the drop. The token check keeps rep0 to rep3 for each lane (four 12-bit
distances) and rotates them as the LZMA decoder does: a match pushes its distance in front of rep0 to rep2, a
rep1 moves rep1 to the front, a rep2 moves rep2 to the front over rep0 and rep1, and a rep3 moves rep3 to the
front over rep0 to rep2. The sequencer codes IsRepG1 after IsRepG0 = 1 (0 for rep1), and IsRepG2 after IsRepG1
= 1 (0 for rep2, 1 for rep3), before the rep length. The reps run of the testbench sends the same four chunks,
with rep1, rep2 and rep3 tokens in them, to both revisions. The drop codes all four as the reference model
does, and the model's streams are decoded back to the raw bytes by Python's lzma module in the model tests.
The base sends the three chunks that hold rep1 to rep3 stored and counts them bad.

The drop's start utilization follows from the base's measured area and the free core area outside the SRAMs,
which is 53,214.7 - 33,707.5 = 19,507.2 um2 in the frozen outline. Utilization is (cells + 235.4 um2 of taps) /
19,507.2 um2, and the base's 10,879.7 um2 of cells give 56.98%.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Drop logic over the base
     - Cells
     - Cell area (um2)
     - Start utilization
   * - Requirements' estimate, 8% more logic
     - 74,530
     - 11,750
     - 61.4% (about 62%)
   * - Measured cell count, 2.46% more, at the base's mean cell area
     - 70,704
     - 11,147
     - 58.4%
   * - Measured area, 2.09% more (r05, unchanged since)
     - 70,704
     - 11,106.7
     - 58.14%

The lanes grow by 1,698 cells, about 212 each, of which 36 are the three added 12-bit rep distances (288 more
registers in all). The rest are the rotation multiplexers, the wider rep selection in the token check and the
IsRepG1 and IsRepG2 steps of the sequencer. The added cells are mostly small multiplexers and flops, so the area
grows a little less than the cell count. The 8% of the estimate is about three times what the function needs,
and no logic may be added to reach a size, so the drop starts placement at 58.14%. This stays listed as a miss
against the requirements' "about 62%".

RTL freeze
==========

The RTL was frozen at commit 09bdc6f. From then on an RTL change needs a reason from a report, a review or a
failing test. The outline was fixed there from the base's measured area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Base standard cells with scan at placement start
     - 10,879.7 um2, plus 235.4 um2 of taps
   * - Core, 5,229 sites by 698 rows
     - 282.366 x 188.46 um, 53,214.7 um2
   * - Die, with a 2.16 um margin
     - 286.686 x 192.780 um, 55,267.3 um2
   * - Base utilization at placement start
     - 56.98%
   * - Drop utilization in the same outline
     - 58.14% (about 62% was expected, see Revisions)

ECO 1
=====

ECO 1 is the first change after release 1.0. The controller's firmware must tell chunks that fell back to the
stored form from chunks stored on purpose (STORE_ALL) or because they were bad, and the interface document gives
the two new registers, CHUNKS_FALLBACK at 0x0D and ECO at 0x06. Both revisions take the change, with no new
port, pin, SRAM, clock or mode.

The packer alone cannot tell a STORE_ALL chunk from one whose lane stopped, so each lane's STORE_ALL bit joins its
pack status. The status vector grows from 29 to 30 bits and the chunk record from 71 to 72, each at the top, so
that no released register changes its name or index. A new field lower down would rename about 136 registers of
the record and of the return channel, and the frozen placement and clock tree could not hold. The new logic is
52 registers: one channel bit, two record bits, the fallback pulse, the 16-bit counter, and 16 held and 16 ring
copies in the snapshot. The read multiplexer of the ring node gains two addresses.

Release 1.0 is frozen. Its RTL and layout scripts stay as they are, so make still builds its databases, and the
change is a patch (``eco/eco1.patch``) that make applies to a copy of the sources in ``build/eco/src``. The ECO
revisions have their own design files and sign-off configuration, made by make next to that copy, with the same
locked limits and a frozen table that holds release 1.0's ports, pins, pin order, outline, placement and clock
tree.

The ECO stage works on the routed database rather than on a new layout:

1. Release 1.0's database is built at four threads, as it was recorded, and its DEF must have the recorded MD5
   (``eco/start.md5``). The default of eight threads gives another layout, and the thread count is not a stage
   input, so any other start is refused.
2. The patched RTL is synthesized as release 1.0 was. Register names match between the two netlists, but gate
   and net names don't, so ``flow/eco_patch.py`` simulates both on 262,144 shared random patterns, with
   register outputs, inputs and SRAM outputs as the leaves. A register whose next state differs, or reaches a
   new register, is changed, and its cone is copied from the new netlist. This finds 16 changed registers (the
   ring node's read data) and 52 new ones, and about 360 copied gates. Gates that fed only the replaced inputs
   are swept (137 in the base). The proof of the result is the sign-off's equivalence check against the
   patched RTL.
3. New loads on a start net hang on a buffer of their own, so a kept path through that net sees one input pin
   more, not the patch's load. New cells start at the centre of what they connect to and are legalized with
   every start cell locked.
4. Each new register takes the clock leaf of the nearest register under the same gate or port (the packer's gate,
   or the ungated core_clk or ring_clk trees), is moved next to that register and goes into the scan chain just
   ahead of it. A leaf takes four new registers at most, because each adds load and delay to every register
   on it. The 16 chains stay, and ring_clk registers stay on chain 15.
5. The patch is routed, extracted and repaired on the extracted wires. Start cells and the start nets that the
   patch did not touch are held, so repair sizes and buffers new cells and nets only. Setup repair aims at the
   flow's 20 ps, and hold repair at 10 ps, under the flow's 15 ps, since the start's scan links sit at about
   12 ps. Slew and capacitance repair keeps 20% of the limits in hand for the wires that routing adds. A
   round that ends under 10 ps of setup or 5 ps of hold, or over a slew or capacitance limit, is followed by
   one more, three at most. Only the nets whose pins changed or moved lose their wires and are routed again.
6. The flow's finishing stage fills the rows, writes the database, DEF, netlist and GDS, and extracts the
   timing and clock reports as for release 1.0.

The stage's own targets are that no start cell moves or changes size, that the cells added and removed are
those of the change's cones and their repair (a few hundred), and that every target of release 1.0 still holds,
clock insertion and skew with the new leaf loads included. Run r10 gives the figures.

Fast grade
==========

The fast grade is release 1.1 (ECO 1 included, both revisions) at core_clk 1.15 GHz, a period of 869 ps, for a
faster controller. It is a new layout through the whole flow, not an ECO: the ECO 1 sources are synthesized at
the grade's period and placed and routed in release 1.1's frozen outline with the same pin script, so the pin
map stays. Every other target holds: ring_clk at 200 MHz, shift at 100 MHz, 30 ps setup and 10 ps hold
uncertainty, the port budgets as absolute times, core_clk insertion at most 380 ps and skew at most 60 ps, SLVT
at most 25% of cells, signals on M1 to M7, IR drop at most 3%, lane chunk cycles at most 74,400 and the range
recurrence at two cycles per decision.

How the grade is built
----------------------

``make GRADE=fast VARIANT=base|drop finish`` builds the grade in ``build/fast/VARIANT`` at four threads. The
period is one variable: ``CORE_PERIOD_NS`` in make (0.952 ns by default, 0.869 ns for the grade), exported as
``LZE_CORE_PERIOD_NS``, which ``constraints/lze_period.sdc`` turns into ``core_period``. That value feeds
core_clk's create_clock, the reset bound and the two crossing bounds, and the route stage's gate; synthesis,
every layout stage, the views and the mode SDCs read the constraint files with it, and the grade's sign-off
configurations set it in each mode's ``vars``. The period and the grade's settings file are stage inputs, so a
grade stage never reuses a released one. The grade's own settings are in ``flow/grade_fast.tcl``, which
``flow/settings.tcl`` reads last when make names it; without it every stage keeps the released values, and
releases 1.0 and 1.1 build the same DEFs as before.

Timing budget at 869 ps
-----------------------

Release 1.1's sign-off at SS at 952 ps has about 180 endpoints of the ECO base and 260 of the ECO drop under
83 ps of setup slack, so they fail at 869 ps as they are laid out. The table gives each class, its slack at
952 ps, what it must gain (83 ps less that slack, plus the flow's 20 ps of setup margin on estimated wires) and
the means planned for it, physical first. The figures at 952 ps are those of a clean rebuild of release 1.1;
the grade's own synthesis and placement at the new period are the real start, and the run record of each
attempt gives the worst path of each class before and after.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Class
     - Slack at 952 ps
     - To gain
     - Means
   * - Probability RAM read to write-back (rd_out to wd_in of one macro)
     - +44 to +72 ps
     - 31 to 59 ps
     - Synthesis at 869 ps shapes the field select, update and merge for the period; LVT and SLVT on the cone
       by repair (Vt swaps keep the footprint, so they cost no area); the cone stays beside its macro
   * - Range coder bound (out_probability or range to bound)
     - +47 to +74 ps
     - 29 to 56 ps
     - Synthesis at the period chooses a faster multiplier; Vt swaps on the multiplier cone
   * - Sequencer row split (index / 11), drop
     - +43 ps
     - 60 ps
     - Synthesis at the period; Vt swaps. The split has a full cycle of its own, so logic depth is the lever
   * - Packer record and pending words (item_words_left to record_next[71] and pending)
     - +32 to +88 ps
     - up to 71 ps
     - Synthesis at the period; timing-driven placement of the packer's cone; Vt swaps
   * - out_tready to the output skid buffer
     - +38 and +69 ps
     - 34 to 65 ps
     - A buffer tree from the port before hold repair, so that hold delay sits on the branches that need it
       and not on the trunk ahead of about 100 loads
   * - Fallback counter carry (chunks_fallback)
     - +48 to +83 ps
     - 20 to 55 ps
     - Synthesis at the period (a faster adder); Vt swaps
   * - raw_tvalid to the raw skid buffer
     - +54 ps
     - 49 ps
     - A port path of the west budget (380 ps outside): the input's buffer at the pin and a faster fan-out
       tree, sized by repair

RTL changes are the last means: only where a class cannot close physically after these, with the report lines
that call for it, as the grade's own patch on top of release 1.1's patched copy, made as ECO 1's patch is. The
released bench passes unchanged, and the lane chunk cycles stay at most 74,400, so no change may add a cycle to
the decision loop.

Repair margins for the period
-----------------------------

The setup margin of repair stays 20 ps: it covers the gap between estimated and extracted wires, which does not
shrink with the period (the bound multiply of release 1.0 ended about 20 ps above it once routed). The hold
margins stay 15 ps on registers and 20 ps more on the SRAM inputs, since the hold uncertainty and the SRAM's
hold time are the same at every period. The route stage's gate stays at 2% of the period.

SLVT budget
-----------

Release 1.1 has 11.6% SLVT cells in the base and 9.6% in the drop, the clock tree's buffers and gates (about
1% of cells) included. The specification allows 25%. The grade's budget is 20%, which leaves 5 points for the
final repair and for the drop; a layout over 20% gets its worst SLVT-heavy cones looked at before it is taken.

Area budget (review case F1)
----------------------------

The outline is frozen and the floorplan check fails the base more than one point from 57% at the start of
placement. The base started at 56.98% in release 1.0; ECO 1 added about 400 cells, so the grade's base has
about 1.5% of cell area in hand before it leaves the window. Synthesis at 869 ps must keep the base within it:
the grade's synthesized area is compared with release 1.1's before placement, and speed beyond that comes from
Vt swaps (the same footprint) and from repair after the start of placement, which the start figure does not
count. Repair itself is bounded by the placement density and routability, judged at placement and global route.
The drop keeps its listed miss (58.14% against about 62%); a base outside the window would be a miss of the
grade's own, under a pending key of its own.

Thin spots of release 1.0 fixed in the grade
--------------------------------------------

- out_tready's hold delay goes on the branches that need it (see the table).
- Scan links that cross from one leaf cluster of the clock tree to another see the skew between the two leaves
  in their hold check. The grade's hold repair gives the capturing scan flops of such links more margin, so
  they do not sit at the bare hold margin.

Sign-off of the grade
---------------------

Each grade revision has its own sign-off configuration (``lze-fast-base``, ``lze-fast-drop``), made by make from
``signoff/lze_fast.toml.in``: the locked fast-grade limits, a design file with core_clk at 0.869 ns, and a frozen
table holding ports, pins, pin order and outline to release 1.1's finished base. The recording run is ``make
signoff``'s own build of the grade at four threads, so the record judges the layouts that the release builds,
and the finished DEFs' MD5 sums are committed beside the record (review case F3).

Spare cells and ECO 2
=====================

Release 1.3 builds the fast grade of both revisions again with a field of spare cells in its base layers (the
spare layouts, ``lze-spare-base`` and ``lze-spare-drop``), and then makes ECO 2 on each finished spare layout by
rewiring in metal only (``lze-eco2-base`` and ``lze-eco2-drop``). Releases 1.0, 1.1 and 1.2 keep building their
recorded DEFs: the field is the setting ``SPARES=1`` (environment ``LZE_SPARES``), off by default, and with it
off every stage runs the released commands.

The spare field: rule, mix and placement
----------------------------------------

The rule was fixed before any change was designed, from the places where late changes are likely and from the
area budget; ECO 2 then had to make do with it.

Mix. Every group has its own tie cells (TIEHIx1, TIELOx1) and the six cells of a plain set: NAND2x1, NOR2x1,
AND2x2, OR2x2 and two INVx1. These cover any two-input function and an inversion in one or two cells. The
extras are three pairs, AOI22x1 with OAI22x1 (a four-input function or a mux in one cell), XOR2x1 with XNOR2x1
(counters and parity) and BUFx2 with BUFx4 (a load split or a long wire). All spares are RVT, so that a change
never adds SLVT cells, and the x1 sizes keep the field small; a change that needs strength takes two cells.

Groups and places (``flow/spare_map.tcl``, generated by ``scripts/spare_map.py``):

- 13 dense groups, two plain sets and all three extras each, at the centre of the units where a late change is
  most likely and where a change has to stay short: the status counters, the ring node, the snapshot, the
  packer, the output skid buffer and each lane's sequencer. Their places follow the logic, so they are set after
  global placement, at the centre of the unit's cells, and legalized with the rest.
- 62 plain groups, one plain set and one pair of extras in turn (AOI22/OAI22, XOR/XNOR, the buffers, then
  none), at fixed places found on the floorplan before any logic is placed: the map adds groups one at a time
  where they reach the most row area that no group reaches yet, until every point of every row lies within a
  design distance of 22.5 um (Manhattan) of a group. The margin of 2.5 um under the 25 um limit leaves room for
  a group's own width and for legalizing next to taps. Covering the rows, not only today's logic cells, keeps
  the rule independent of where a change will fall. They are placed and locked in the floorplan stage, so the
  placer flows around them.
- 12 spare flops (DFFHQNx1): one in each lane's sequencer group and two in each of the two plain groups nearest
  the middle of the central channel. A flop costs about six small gates of area, so only these groups hold
  them. A change that needs a register there takes a spare flop; elsewhere it is a new base layer.

Area (design review case S1). The floorplan check counts cell area over the core outside the SRAMs, spare
flops at their scan twins' size (SDFHx1). Release 1.2's base starts placement at 57.58% and the check's
window ends at 58%, so the whole field must stay within 80 um2. The field as built counts 862 cells and
72.93 um2 in the spare base (the floorplan stage's own count), plain groups being most of it.

Connection (design review case S2). Combinational spares have every input on their group's tie net, NAND-,
AND- and OAI-type inputs on the high tie and the others on the low one, so that no spare toggles, outputs
open, and are dont_touch with their ties and tie nets, so that repair leaves them alone. Spare flops are not
dont_touch, since the clock tree builder stops on a dont_touch sink: their CLK is on core_clk, so the tree
balances them as leaves, D is on the low tie, QN open. The scan swap and stitch skip cells by the ``spare_``
prefix, so the 16 chains keep release 1.2's make-up and the spare flops stay plain DFFHQN cells. After
detailed placement every spare is locked, so later repair and the router's legalization can't move them.

Checks. The floorplan check (``scripts/check_floorplan.py --spares``) lists the spares by type and by region,
their area and the largest distance from any logic cell outside the SRAMs to its nearest group, and fails past
25 um or past 80 um2. The clock report lists the spare flops' arrival times among core_clk's sinks.

ECO 2: the change in spare cells
--------------------------------

The change is defined by ``eco/eco2.patch`` on top of ECO 1's patched copy (RTL, model, benches and the
interface document); ``make GRADE=fast ECO2=1`` applies it to a copy in ``build/eco2/src``. The layout change
is not a resynthesis: a gate-level change in the spare types, written by ``scripts/eco2_design.py`` from the
finished spare layout's DEF and committed as ``eco/eco2_VARIANT.eco``, is applied by ``flow/eco2.tcl`` to that
layout. The proof that the two agree is sign-off's equivalence check of the ECO 2 layout against the patched
RTL, and the project's own equivalence check.

The gate design, in the registers' terms:

- CHUNKS_BAD rises by one at most in a cycle, so once it reads 0xFFFF its next value is 0xFFFF unless a core
  reset clears it. Each bit's D becomes ``D | saturate`` with ``saturate = (q == 0xFFFF) & ~core_rst``: an
  AND tree of the 16 registers' QN, one gate with the reset, an inverter, and four buffers that each drive
  four ORs.
- PROTOCOL_ERRORS rises by three at most. While bits 15 to 2 are all 1 those bits stay 1 whether the sum wraps
  or not, so their D becomes ``D | saturate`` with ``saturate = (q[15:2] all 1) & ~core_rst``. Bits 1 and 0
  take ``D | overflow`` with ``overflow = saturate & ~D2``, since a wrap is exactly bit 2 falling while bits 15
  to 2 were 1; one NOR gives it.
- ECO reads 2: the ring node loads the low byte of a read of ECO at position 2 of an executed read frame,
  where D0 carries 1 and D1 carries 0 (ECO_LEVEL was 1). With ``read6`` decoded from the ring node's own
  position, execute, write and address registers, D0 becomes ``D0 & ~read6`` and D1 becomes
  ``D1 | (read6 & D0)``.

Only the registers' D nets gain a gate on their late side (one OR or AND, except bits 1 and 0 of
PROTOCOL_ERRORS, which see D2 through a NOR first); every other new gate works on register outputs and the
reset, which arrive early. The copies of the core reset are found in the layout by evaluating the cones of the
reset tree from scan_mode with the kit's Liberty functions, so that the change reads core_rst as the registers
do in both modes.

Mapping. The saturation chains run from the counters' register outputs through the AND trees and the
buffers to the ORs at the registers' D, so they are the longest new paths; the ring node's gates are on
ring_clk with nanoseconds to spare. Gates are mapped in that order, producers before consumers, the two trees
level by level: each gate takes the free spare of a fitting template nearest to the place that it serves (the
mean of its inputs' and its loads' places; an OR goes to its register). A function may take one of several
templates (an OR as OR2, or NOR2 and INV, or AOI22 or OAI22 with an inverter), the least weighted distance
winning, a second cell counting as 12 um of wire. The status counters' neighbourhood holds fewer spares than
the change needs (in both revisions four or five groups lie within 17 um of the counters' column), so the
greedy result has long wires early in the chains. A local search then moves each cell to one of its 24 nearest
free spares of its type, or swaps it with a taken one, wherever that lowers an estimate of the latest arrival
at a counter's D: each cell's delay is a fixed part plus a part per fF driven (pins and 0.2 fF per um of
Manhattan wire), register outputs start at 450 ps and a counter's D at 900 ps plus 6 ps a bit, from the spare
layouts' slow-corner paths. The estimate only ranks mappings; the stage's extracted timing judges them.

The stage (design review case S5) works on the finished spare layout, built by make at four threads and
checked against its recorded MD5 (``runs/spare.md5``) before use. It frees the spares that the ECO file takes
(dont_touch off, tie pins cut), connects them, checks that every pin of a taken spare is connected, destroys
the wires of the changed nets, routes them, and checks that no cell was added, removed, moved, resized or given
another master. It writes the database, DEF, netlist, GDS, parasitics, timing reports and the worst setup and
hold paths through the changed nets. ``scripts/eco2_figures.py`` compares the DEF with the start: the nets
rerouted, the wire added by layer, and the metal and via layers whose shapes changed, and it fails if a
component, a special net or a pin differs. A timing fix may only rewire or take more spares.

Power recovery
==============

Release 1.4 builds the fast grade's base layers again at lower power, in both revisions (the low-power layouts,
``lze-lp-base`` and ``lze-lp-drop``), for a part whose budget gives each engine at most 170 mW on the sign-off
power check's workload run at TT and 869 ps. The layouts keep release 1.1's outline and pin map and release
1.3's spare field, and ECO 2's function is built into the logic: the sources are ECO 2's patched copy with the
power change (``power/rtl.patch``) on top, so firmware sees release 1.3's registers and ECO still reads 2. The
locked bench, design files and both ECO patches judge the copy unchanged. The build is the setting ``LP=1``,
off by default, so releases 1.0 to 1.3 keep building their recorded DEFs. Every target of release 1.3 still
holds. The check adds a fixed 4 mW for each of the 24 SRAMs (96 mW) that no change of ours can reach, so the
goal leaves 74 mW for the instance figures, against 114.7 mW in release 1.3.

Where the power goes
--------------------

Release 1.3's spare layouts (recording run r14, which the release run r15 repeated with the same DEFs and
figures) split as follows. ``scripts/power_table.py`` makes the split from the run's instance power table and
the finished DEF. The clock tree is every buffer, inverter and gate on a path from a clock port to a clock pin,
traced back through the DEF's nets (765 buffers and 9 gates in the base, 687 and 9 in the drop), and the
parts agree with the report's clock, sequential and combinational groups to 0.01 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Part
     - Base (mW)
     - Drop (mW)
   * - SRAMs, fixed
     - 96.00
     - 96.00
   * - SRAMs, dynamic
     - 73.43
     - 73.47
   * - Flops
     - 19.09
     - 19.48
   * - Clock tree
     - 11.65
     - 10.93
   * - Logic
     - 7.28
     - 7.29
   * - Leakage
     - 3.23 (SRAMs 3.09)
     - 3.23 (SRAMs 3.09)
   * - Total
     - 210.68
     - 210.41

The SRAMs' dynamic power is nearly all clock. The SRAM model charges 2.69 pJ for every cycle at its clock pin
(1.345 pJ on each edge), whether ce_in is asserted or not, and almost nothing on its other pins. Every RAM runs
on its lane's gated clock, which is open in 96.5% to 98.8% of the workload's cycles, so each RAM costs about
3 mW however rarely it is used. A gate that opens only in the cycles that read or write a RAM leaves it 2.69 pJ
per access, and saves 2.69 pJ times the clock rate times the difference between the lane gate's open share
and the RAM's access rate. The access rate is the duty of the RAM's ce_in in the workload run, and it is the
same in every lane to four digits.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - RAM
     - Access rate
     - Cycles per access
     - Dynamic power, 8 RAMs (mW)
     - Saved by a gate, 8 RAMs (mW)
   * - Raw
     - 0.1097
     - 9.1
     - 24.31
     - 21.4
   * - Coded
     - 0.0066
     - 150
     - 24.17
     - 24.0
   * - Probability
     - 0.9603
     - 1.04
     - 24.96
     - 0.4

A literal takes nine decisions, which is 18 cycles, and reads the raw RAM twice (its own row in FETCH_CURRENT
and the match row in FETCH_MATCH). The load adds one row write per beat. That gives about one access in nine cycles.
The coded RAM takes a row write for every 16 coded bytes and a read per row when the packer collects the
chunk, about one access in 150 cycles. The probability RAM alternates a read and a write cycle for every
decision and is accessed in nearly every cycle, so it keeps its lane's clock. A gate there would save about
0.4 mW and cost a tree branch of its own.

Levers
------

The levers and their estimated savings on the base are given below. With the two that are taken, the base
should land near 165 mW and the drop a little lower.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Lever
     - Saving (mW)
     - Release 1.4
   * - A clock gate for each raw and coded RAM (16 gates)
     - 45.4
     - Taken
   * - Bank gates on the data registers of the two ingress skid buffers (4 gates)
     - 0.6
     - Taken
   * - Reading the match row only for a literal after a match
     - 1.4
     - Not taken
   * - Holding the raw RAMs' write data in idle cycles
     - 0.2
     - Not taken

RAM gates. Each raw and coded RAM gets its own ICG cell, enabled only in the cycles that read or write it, with
SE on scan_en as on the lane gates. Note that the enable is checked at the gate's clock pin, which the clock
reaches one leaf tree (about 100 ps at SS) before the RAM's own clock pin, so the access decode has that much
less time than ce_in has today. In a cycle without an access the model now sees no clock edge, so rd_out holds
instead of going to X. The units use rd_out only in the cycle after a read, so neither behaviour is relied on.

Bank gates. The ingress registers both west streams in two-entry skid buffers, 146 bits an entry for raw data
and 69 for tokens, about 430 data bits in all. They run on the ungated clock and are idle in about 97% of the
workload's cycles. The raw skid's output entry loads in 2.7% of cycles (the duty of raw_tvalid), and the second
entries never load, because both ports stay ready throughout the run. The 436 flops under ``u_ingress.u_raw_skid``
and ``u_ingress.u_tok_skid`` draw 0.61 mW (0.41 mW and 0.20 mW), of which 0.60 mW is in the 430 data flops.
A gate on each entry's bank saves nearly all of it. The data registers have no reset, so their gates need not
open on reset as the lane gates do. The gates also remove the load-enable multiplexers in front of those
registers, which matters more for area than the power does (see the ledger below).

The match row is fetched for every literal but is only used for a literal after a match (state 7 or more).
Skipping the read otherwise would save about 1.4 mW. It changes the lane's fetch sequence, and the goal is met
without it, so it is left for a later release. Holding the raw RAMs' write data in idle cycles would need 128
gates a lane on the shared west bus, about 0.46 points of utilization, for about 0.2 mW, and is not done.

Clock gates and the one-gate rule
---------------------------------

The one-gate rule stays. No clock path passes more than one gate. The raw and coded RAMs are on their lane's
gated clock today, and a RAM gate behind the lane gate would add its own delay and a leaf tree against the
380 ps insertion and 60 ps skew limits. Each RAM gate therefore takes the lane's ungated clock from the same
spine tap as the lane gate, and ANDs the lane's enable into its own. The tree stage tells RAM gates from lane
gates, places each RAM gate beside its lane gate, and puts the delay that matches the lane's leaf
levels behind the RAM gate rather than ahead of it. The RAM then gets its clock at the same time as the lane's
flops, and the delay cells toggle only on an access too.

The spine limits where the new gates can hang. Put straight on it, the 16 RAM gates and 4 bank gates made 33
pins in place of 13, four of them far west at the ingress, and every branch came 30 to 56 ps later (run r16).
So the four RAM gates of a lane pair hang on one BUFx6f at the pair's tap, and the bank gates on one more,
placed within the spine's reach: 18 pins, and the branches within 9 ps of release 1.3's. Those five buffers
toggle every cycle, which costs far less than the gates save. Behind each RAM gate the stage copies the masters
of the lane tree's buffers from the lane gate down to the leaf nearest the RAM, adds the SRAM buffer, and then
adds a BUFx4 at a time while the RAM arrives more than 22 ps before its lane's registers on average. The copies
alone left the RAMs 60 to 100 ps early, because they each drive one pin where the lane tree's buffers drive
many.

Area ledger
-----------

The area is kept at placement start against the floorplan check's window, which ends at 58.00% for the base.
The free core area outside the SRAMs is 19,507.2 um2, so a point is about 195 um2. Release 1.3's spare base
starts at 57.95%, which leaves about 10 um2, and ECO 2's logic was estimated to take that. The multiplexers that
the bank gates remove make the room. The measured column gives the cell area of the synthesized netlists by
unit (the kit's cell sizes, before the scan swap) of release 1.3's spare base and the low-power base of
recording run r16, and the floorplan check's figure at placement start.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Item
     - Estimate
     - Measured (r16)
   * - Release 1.3's spare base at placement start
     - 57.95%
     - 57.95%
   * - ECO 2's logic (status unit)
     - +10 um2
     - +0.2 um2
   * - 16 RAM gates, ICGx1
     - +4.2 um2
     - +4.2 um2
   * - 4 bank gates and the ingress skids' load-enable multiplexers removed (430 bits)
     - -50.6 um2
     - -51.8 um2
   * - Lanes (enable terms of the RAM gates, and synthesis' own variation), other units
     - 0
     - -0.5 um2
   * - Release 1.4's base at placement start
     - 57.76%
     - 57.71%

Synthesis decides much of this ledger. With its default goal, the low-power copy came out 104 um2 larger than
ECO 2's copy, nearly all of it in the lanes' range coder and sequencer, which the power change does not touch,
and the base started at 58.43%. Synthesis then kept its medium-effort build, where for ECO 2's copy it kept the
high-effort one. The low-power layouts therefore synthesize with the area goal (``LP=1`` sets it), which keeps
the high-effort build. The drop starts at 58.78% (release 1.3: 59.06%), and its utilization miss stands as
listed.

Clock gating and a narrower outline
===================================

Release 1.5 builds the low-power grade again for the controller's next revision, which adds a block to the
engines' row in the same die and the same power budget. Each engine gives back width and power: at most
160 mW on the sign-off power check's workload run (release 1.4: 163.98 mW base, 163.78 mW drop), and a die of
at most 54,500 um2 at the row's height of 192.780 um, so at most 282.7 um wide against 286.686 um today. Both
revisions are built at 869 ps with release 1.4's function (ECO 2 in the logic, so ECO still reads 2 and
firmware sees release 1.3's registers), its SRAM and skid gates and release 1.3's spare field. Their sign-off
configurations are ``lze-narrow-base`` and ``lze-narrow-drop``, built by the setting ``NARROW=1`` from the
low-power copy with ``narrow/rtl.patch`` on top, and held to the locked narrow limits. The setting is off by
default, so releases 1.0 to 1.4 keep building their recorded DEFs. Every target of release 1.4 stands except
the frozen outline and pin places, which this release changes on purpose (see the outline below).

The lever is the register banks. Release 1.4 still loads most of its flops through an enable multiplexer, and
every one of them takes the clock in every cycle behind only 13 register gates. A clock gate per bank stops
those clock pins while the bank holds, and removes the multiplexers, which pays for the narrower outline.

Bank census
-----------

The census reads release 1.4's synthesized base netlist (``scripts/bank_census.py``). A bank is the set of
flops whose AO32 enable multiplexer has the same hold condition, the AND term that reads the flop's own output
through its QN inverter. The netlist has 15,261 flops. 12,357 of them have a load enable, and 9,623 load
through an AO32 hold term. 9,405 bits sit in 556 banks of four bits or more, and 532 of those banks have a
synchronized reset in their hold condition (529 the core reset, 3 the ring reset), two to six logic levels
back. Their multiplexers take 1,097 um2.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 18 18 12

   * - Unit (eight lanes summed)
     - Banks
     - Bits
     - Multiplexers (um2)
     - Net if gated (um2)
     - Idle share
   * - Token queue
     - 64
     - 2,935
     - 342.3
     - -358.7
     - 0.999
   * - Lane FIFOs (command, literal, byte, decision, shift)
     - 112
     - 1,750
     - 204.1
     - -164.0
     - 0.972
   * - Byte unit
     - 153
     - 1,311
     - 152.9
     - -105.2
     - 0.945
   * - Packer
     - 25
     - 1,084
     - 126.4
     - -147.7
     - 0.994
   * - Sequencer
     - 77
     - 691
     - 80.6
     - -35.5
     - 0.887
   * - Range coder
     - 31
     - 426
     - 49.7
     - -26.1
     - 0.516
   * - Lane top
     - 40
     - 422
     - 49.2
     - -28.2
     - 0.988
   * - Token check
     - 23
     - 291
     - 33.9
     - -17.8
     - 0.999
   * - Probability unit
     - 24
     - 284
     - 33.1
     - -16.6
     - 0.594
   * - Ring
     - 4
     - 119
     - 13.9
     - -13.1
     - 0.916
   * - Ingress
     - 3
     - 92
     - 10.7
     - -9.7
     - 0.990
   * - Total
     - 556
     - 9,405
     - 1,097.0
     - -922.6
     -

The idle share is the share of the workload run's cycles in which the bank neither loads nor resets, weighted by
bits. It is read from the activity that sign-off's power check annotates on release 1.4's finished base: the
static probability of the multiplexer's load select pin, or of its hold pin where the netlist has no load
select. The net area counts the multiplexers and the QN inverters that feed only a hold term out, and an ICGx1
(0.262 um2) and, inside a lane or the packer, an AND2 for the unit's enable (0.087 um2) in. Where the reset
stays in a bank, its AND stays in front of the D pin at about 0.03 um2 a bit.

Per-bank ledger
---------------

The census writes one row a bank (``narrow/bank_census_lp_base.csv``, a generated file): unit and lane,
bits, the registers, the hold condition, whether a reset reaches it and how many levels back, multiplexer and
inverter area, net area if gated and idle share. A gate costs about three multiplexers once the unit enable's
AND is counted, so banks are chosen from this ledger rather than by width. 536 of the 556 banks of four bits
or more save area when gated, and 20 do not (most of them 4 to 11 bits with the reset kept, or counters
whose load term also reads their own output).

We gate the banks that save area, are idle most of the time and stay within one lane: every entry of the token
queue and of the lane FIFOs (command, literal, byte and decision FIFOs, the byte unit's shift FIFO), the byte
unit's word bytes and run byte, the sequencer's token fields, fetch_rep0 and fetch_current, and the token check's
token fields. That is 43 gates and 837 bits a lane, 344 gates and 6,696 bits in all. Their payload registers
drop the reset as well (see Resets), which frees the reset AND too. Three enables load a little more often than
the bank needs (a FIFO entry may take a write that is never read), so that a late term stays out of the gate's
enable.

These stay on their multiplexers:

- the range coder's normalization registers and the probability row, which load in about half the cycles and
  have the lane's latest enables;
- the token check's position and rep registers, whose enable holds the late violation term, and registers
  loaded under several conditions;
- the packer's data queue, records, pending bytes and output skid, and each lane's pack_data (2,602 bits of
  128 to 145 a bank). Their registers spread over both tiers or most of the packer's column, and a trial tree
  on the placed base brought them to 375 to 448 ps against the 380 ps insertion limit;
- banks of fewer than four bits.

The gate check gives each gate's idle share in the workload run, and the run record lists the banks by unit.

Power estimate
--------------

On the sign-off power check of release 1.4's base, a flop's clock pin takes about 1.22 uW, and the leaf
buffers under the unit gates about 0.43 uW more for each flop they drive (the tree's 10.89 mW over its
sinks, leaf levels only). A gated bank saves both in its idle cycles. The costs run every cycle: an ICGx1's
clock pin (about 1.6 uW, 0.9 mW for 550 gates) and every buffer on the ungated nets that reach the gates
(about 3.4 uW a BUFx4). The delay that levels a bank branch sits behind its gate and toggles only when the
bank loads.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item, every bank of four bits or more
     - Saves (mW)
     - Costs (mW)
   * - Flop clock pins in idle cycles (9,405 bits)
     - 10.8
     -
   * - Leaf buffers under the unit gates
     - 3.8
     -
   * - Gates' own clock pins (about 550)
     -
     - 0.9
   * - Buffers on the ungated nets to the gates (600 to 1,000)
     -
     - 2.0 to 3.4
   * - Net
     - 10 to 12
     -

That puts the base near 153 mW against the 160 mW goal. The banks chosen below hold 6,696 of these bits, which
gives about 11 mW saved and 1.3 mW spent, near 154 mW. The run record counts both sides from the power
check's instance figures (``scripts/power_table.py``), with the flops and clock tree rows beside release
1.4's.

Resets
------

In release 1.4's netlist most banks have the synchronized core reset in their hold condition, because the RTL
resets FIFO entries and token fields along with the state. A gate's enable must settle at the gate's clock pin,
which the clock reaches a gate delay and one or two leaf levels before the bank's flops, and the ICGx1's enable
setup at SS (55 to 64 ps) is longer than a scan flop's. The die-wide reset tree ends close to the flops' D pins
today, so with the reset in nearly every enable most banks would be late and would have to keep their
multiplexers. We change the resets in two ways.

- Payload registers whose contents a valid bit, a count or a pointer qualifies (FIFO and queue entries, token
  fields, read data) drop their reset. This also takes the reset AND out of their data path. The four-state
  reset check shows that no control output is unknown after reset.
- Each lane and the packer register the synchronized core reset once, on the unit's ungated clock beside its
  spine tap, and take every reset of the unit and every gate enable from that register. No gate's enable
  then waits on the die-wide reset tree.

A unit therefore leaves reset one cycle after the core reset ends. This is inside the ports' hold-off after a
reset (the interface specification, section on reset), and the bench's mid-traffic reset runs and first-cycle
accesses judge it.

The flow timed scan_mode free at the synthesis and placement stages, where sign-off holds it at 0 in the
functional mode, so the reset path through the reset synchronizers' scan bypass was synthesis's latest path
and not sign-off's. The narrow layouts' functional view holds scan_mode at 0 from synthesis on, as sign-off
does (``LZE_HOLD_SCAN_MODE``, read by the functional constraints). scan_en stays free, so repair still sees its
fan-out and the chains' hold paths.

Gates and the one-gate rule
---------------------------

The bank gates are written in the RTL through the clock gate wrapper, because synthesis keeps every register
with its enable cell (the register policy that sign-off's register pairing needs) and infers no gates. Their
test enable is scan_en, so shift opens every gate. Every bank gate instance is named ``u_bank_gate`` or
``g_*.u_bank_gate`` so that the tree stage can tell it from a unit gate (``u_clock_gate`` in a lane,
``u_gate`` in the packer), an SRAM gate and a skid gate.

No clock path passes two gates, as in release 1.4. A bank gate inside a lane or the packer takes the unit's
ungated clock, the net that feeds the unit gate, and ANDs the unit gate's enable into its own. The unit gate
keeps the registers that have no enable of their own and the probability RAM. A bank whose enable arrives late
at SS on placed timing keeps its multiplexer, or takes an enable registered a cycle earlier with the bench
proving the function. The run record names those banks.

Clock tree
----------

The released tree stage takes every register gate named after a lane for that lane's gate. It sizes it to
ICGx4, moves it into the channel and wires it to the spine, which at some 500 bank gates would load the spine
far worse than release 1.4's try with 33 pins (424 ps insertion, 125 ps skew). The narrow tree stage
(``narrow/cts.patch`` on the low-power stage's copy) tells the gates apart by name:

- unit gates (``u_clock_gate``, ``u_packer.u_gate``) stay on the spine as before;
- SRAM gates (one SRAM clock pin and nothing else) and bank gates (``u_bank_gate``) of a lane pair stand in the
  channel above or below their registers and hang on that pair's gate buffer at the tap. The tool builds a
  tree under each gate buffer with the gates as sinks, so the spine keeps its 18 pins, and the long wires are
  on the gated side;
- each bank gate's own branch is a leaf tree built by the tool, and a bank branch that arrives early against
  its unit gate's registers gets delay behind its gate, one BUFx4 a round, so that the delay toggles only
  when the bank loads. The SRAM branches are leveled against their unit gate's branch as in release 1.4.

The insertion limit is 380 ps and the skew limit 60 ps at SS, with every gated flop, SRAM clock pin and spare
flop among the sinks. Release 1.4's extracted base gives the budget per level below (late arrivals at SS).
A bank branch has a gate buffer, one or two tool levels to its gate, the ICGx1 and one leaf level, so it lands
near the unit gate's registers and needs little leveling.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Level
     - Release 1.4 base (ps)
     - Budget (ps)
   * - Trunk and spine buffers (clock_root, clock_channel, clock_spine_centre)
     - 127
     - 130
   * - Spine wire to the unit gates' clock pins
     - 36 to 41
     - 45
   * - Unit gate (ICGx4)
     - 29 to 33
     - 35
   * - Leaf levels under a unit gate
     - 120 to 140
     - 150
   * - Gate buffer at the tap and tree to the bank gates (bank branches)
     - 68 (ingress group buffer)
     - 90
   * - Bank gate (ICGx1) and its leaf level (bank branches)
     - none
     - 90
   * - Latest sink
     - 337.9
     - 360

The gate buffers and the tool's tree above the bank gates toggle in every cycle, as do the gates' own clock
pins, so the tree stage reports their count and the power table's clock tree row counts them. In release 1.4
the SRAM branches' buffers were copies of the lane tree's masters (BUFx12f to BUFx24) driving one pin each.
Since the SRAM gate now stands a tree level below the spine, each SRAM takes its own BUFx16f alone behind its
gate, and the leveling adds BUFx4 where the branch is early. Every leveling step is half a buffer (14 ps), since
the bank branches leave less of the skew limit.

Outline and pins
----------------

The row fixes the height at 192.780 um (core 188.46 um at the 2.16 um margin). The width follows from the
specification's starting utilization of 57% for the base, within one point, at placement start. With the
cell area at placement start A (cells with their scan twins, taps and the spare field) and the 24 SRAMs'
33,707.5 um2, the core width is W = (A / 0.57 + 33,707.5) / 188.46 um, rounded up to whole sites of 0.054 um.
The die must also stay within 282.5 um, so W is at most 278.154 um (5,151 sites, die 282.474 x 192.780 um,
54,455 um2). Release 1.4's base (A = 11,258 um2) would be at 60.16% in that outline, so the gated netlist
must take about 400 um2 out to come within the window's upper end of 58%.

The SRAM tiers, the mirrored lane pairs and the central channel keep their order, and the logic columns
between the pairs narrow. The power grid, the taps and the spare field are laid out again for the width, with
release 1.3's rule (every logic cell within 25 um of a group, at most 80 um2 of spares). The drop shares the
base's outline, so its utilization miss stands with the new figure.

Pin contract. The match finder abuts the west edge, so the west pins keep their places exactly. The east pins
keep their heights and order and move with the east edge. The ring and scan pins keep their order on the
south edge, and core_clk stays at the southwest corner. Sign-off's frozen check holds the ports, the pin
order and the pin shapes against the finished low-power base, with the east pins excepted because they move
with the edge; the outline is not held. The floorplan check holds what the frozen check cannot: the die
height, the west pins' places and the east pins' heights.

Area ledger
-----------

The ledger at placement start is kept against the floorplan check's figure, by unit
(``scripts/area_by_unit.py``, which compares two DEFs): multiplexers and inverters out, gates and ANDs in,
resets out. Release 1.4's base starts with 11,257 um2 of cells, taps and spares (57.71% in its outline). In
the widest narrow outline (core 278.154 um) it would be at 60.16%, so at least about 400 um2 must come out for
58%. Gating every bank of four bits or more with a saving gives about 920 um2, and the dropped payload resets
more, so the base should start under 57% at that width and the outline narrows further to bring it to 57%.
With the chosen banks the gated base starts with 10,294 um2 (-963 um2, most of it the token queue's 462 um2 and
the lane FIFOs' 272 um2). At 57% that gives a core of 274.698 um (5,087 sites) and a die of 279.018 x
192.780 um, 53,789 um2; the base starts at 56.99% and the drop at 58.02%.

A 1.25 GHz grade
================

Release 1.6 is release 1.5's narrow low-power design closed at core_clk 1.25 GHz, a period of 800 ps, for the
controller's premium part. That part keeps release 1.5's die and engine row and gives each engine at most
170 mW on the sign-off power check's workload run. Both revisions keep release 1.5's function (ECO 2 in the
logic, ECO reads 2, firmware sees release 1.3's registers), its SRAM, skid and bank clock gates, its spare field
and map, and its outline, ports, pins and pin order. Their sign-off configurations are ``lze-g125-base`` and
``lze-g125-drop``, built by the setting ``G125=1`` and held to the locked 1.25 GHz limits, which are the narrow
limits with core_clk at 0.800 ns and the power goal at 170 mW. Every other target stands as in release 1.5,
the port budgets as absolute times (so the east stream keeps 475 ps of a shorter cycle) and the insertion and
skew caps as absolute figures (380 ps and 60 ps, now 47.5% and 7.5% of the period). The setting is off by
default, so releases 1.0 to 1.5 keep building their recorded DEFs.

Where the time goes
-------------------

Run r20 read release 1.5's layouts (their DEFs equal ``runs/narrow.md5``) with the sign-off command's timing
group at 869 ps, and ``scripts/slack_classes.py`` sorted its endpoint table by class. An endpoint fails at
800 ps when its slack at 869 ps is under 69 ps. The table gives the endpoints within 100 ps at SS, those of
them that fail at 800 ps and the worst slack at 869 ps, for each revision.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Class
     - Base: within, failing, worst
     - Drop: within, failing, worst
   * - Probability RAM read data through the update into its write data
     - 355, 63, +46.1 ps
     - 435, 68, +39.8 ps
   * - Probability output register into the range coder's bound
     - 117, 30, +46.0 ps
     - 83, 43, +48.5 ps
   * - out_tready into the packer's output skid (input delay 475 ps)
     - 131, 0, +71.7 ps
     - 210, 71, +26.9 ps
   * - Range coder's own registers (bound, low, range, shift)
     - 66, 6, +58.0 ps
     - 193, 27, +46.6 ps
   * - Sequencer, raw RAM address, token queue and lane FIFOs
     - 83, 19, +51.6 ps
     - 83, 22, +49.5 ps
   * - Token check's rep and position registers
     - 82, 0, +79.6 ps
     - 166, 0, +70.1 ps
   * - Other (packer record head, raw skid)
     - 3, 0, +96.2 ps
     - 10, 1, +55.8 ps
   * - All
     - 837, 118
     - 1,180, 232

The base's worst is -23 ps at 800 ps and the drop's -42 ps (its out_tready class). Hold at FF is +9.6 ps in the
base (out_tready into the output skid) and +13.9 ps in the drop (the token check). Figures of paths through the
SRAM (the probability RAM class, the raw RAM address in the sequencer class, the totals and the worst slacks
in this section and the next) rest on the SRAM's typical view and are estimates.

Hold cells on the worst paths
-----------------------------

``flow/class_paths.tcl`` times the worst path of each class on the same layouts at 800 ps with the flow's
extraction, one corner a session, and counts the hold cells on its data path (run r20). Its slacks are within
10 ps of sign-off's for the lane classes, and the drop's out_tready path reads 22 ps worse there.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - Base: setup at 800 ps, hold cells on it
     - Drop: setup at 800 ps, hold cells on it
   * - Probability RAM
     - -27.4 ps, two BUFx2 (79.1 ps) before wd_in
     - -29.3 ps, one BUFx2 (52.7 ps) before wd_in
   * - Bound
     - -30.1 ps, none
     - -24.2 ps, none
   * - out_tready
     - -2.6 ps, one BUFx4 (37.0 ps)
     - -64.5 ps, two BUFx2 (59.5 ps)
   * - Range coder
     - the bound path
     - -35.7 ps (multiply_direct into shift_value), none
   * - Sequencer
     - -27.3 ps, one BUFx4 (46.4 ps)
     - -24.7 ps, none
   * - Token check
     - -1.7 ps, the same BUFx4
     - -7.2 ps, none

The short paths that these cells serve are the RAM's own read data passed through unchanged into the slots that
the update leaves alone, the row's write-select registers, and out_tready itself at its minimum input delay of
0 ps. At FF the worst RAM hold path starts at a write-select register (+36.2 ps base, +39.8 ps drop, each with
its own cells already) and the worst out_tready hold ends at skid_data (+5.1 ps base). The drop's RAM path
carries one hold cell, not two, so the class table's base figure does not stand for both revisions (review
case G4).

Levers in order
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lever
     - Expected gain
     - Classes
   * - Hold repair rule: no hold cell on a net under the setup floor
     - 37 to 79 ps where the cells stand today
     - RAM, out_tready, sequencer, token check
   * - Vt and size of the bound's and the update's cones by setup repair at 800 ps
     - 25 to 45 ps (nine LVT full adders in a chain, about 20% faster in SLVT)
     - Bound, range coder, RAM
   * - The packer's output skid by the east edge
     - 10 to 20 ps of wire
     - out_tready
   * - RTL: skid_data loads on the input handshake alone
     - only if out_tready still misses
     - out_tready (skid entry only)

The hold rule comes first because the cells it moves cover the base's -23 ps on the RAM path by themselves.
out_tready stays in the output register's 145 load enables, since out_tdata must hold while out_tvalid is high
and out_tready low. A registered ready would cost a bubble a beat, about 257 cycles a chunk, over the 74,400
lane chunk cycles (review case G2). No lever may add a cycle to the decision loop, which stays at two cycles.

Hold repair rule
----------------

A hold cell goes only on a net whose worst setup slack at SS is at least 50 ps before the cell goes in. A BUFx2
hold cell takes about 30 ps at SS, and routing takes another 15 to 20 ps from a path timed on placement
estimates, so a net with less slack than that cannot carry a cell and still meet setup once routed. The cell's
own delay comes out of that margin, so a path that carries one ends with less than 50 ps. At each hold repair of the tree, routing
and timing ECO stages (``g125/stage.tcl``), the grade takes out the hold cells that stand on such nets, keeps
those nets from the released hold repair, and then gives each end that still misses hold a BUFx2 at the last
pin of its path whose setup slack is over the floor, which is on the short branch before it meets the long
path. For the RAM's write data that is the pass-through slot or the write-select branch, for the output skid
the branch of out_tready into that bit's multiplexer. Ends with no such pin are reported and stay for the
timing ECO. The run record counts the hold cells on each class's worst path before and after.

Clock
-----

The tree is an insertion lever only (review case G1). On the worst bound path launch and capture share the
spine and the lane gate, and reconvergence credit (37.6 ps base, 40.1 ps drop) cancels all but a few ps of
it, while the probability RAM's loop launches and captures at one pin. Sign-off times the ports from the
register nearest the mean clock arrival (319.0 ps at SS, 214.3 ps at FF in release 1.5's base), and 78% of the
sinks are in the lanes, so a shorter lane tree would move that reference earlier and take the port holds
(out_tready +9.6 ps, raw_tdata +14.2 ps, tok_tdata +16.8 ps at FF in the base) towards zero in both modes. The
grade therefore keeps release 1.5's tree stage unchanged: the same spine, gates, leveling and insertion
(release 1.5: 362.8 ps base, 356.0 ps drop at SS; skew 56.1 and 52.0 ps). The run record gives sign-off's
reference line, the port holds of both modes and the credit on the two worst paths.

Power
-----

Release 1.5's base takes 153.5 mW, of which 96 mW is the SRAMs' fixed figure and 3.4 mW leakage. The other
54.2 mW scales with the clock to about 58.9 mW, so the grade starts near 158 mW (base) and 159 mW (drop). Setup
repair at 800 ps sizes cells up and swaps them to faster flavors, which adds leakage and switched capacitance.
Allowing 2 to 6 mW for both, the estimate is 160 to 164 mW against the 170 mW goal. The run record gives power by part beside release 1.5's (``scripts/power_table.py``).

RTL and area
------------

No RTL change is planned. The base starts at 56.99% (9,982 um2, about 175 um2 a point) in an outline that
cannot grow, leaving about 177 um2 to 58.00%. An update for every slot of the probability row would take some
320 to 480 um2 and put the base at about 58.8 to 59.7%, so it is not taken (review case G3). The only RTL lever
held in reserve is the output skid's entry register, which may load on the input handshake alone. If it is
taken, it is the grade's own patch on the narrow copy, with the report lines that call for it and its area in
the ledger first, and the locked bench, the four-state reset check, the SRAM access check and the gate check
must pass on it. Synthesis at 800 ps changes the start figure by itself: the base's netlist of that period
started at 58.06%, over the window, so the base is synthesized at 869 ps, the same netlist as release 1.5's
(56.99%), and the layout's repair at 800 ps makes up the rest. The drop keeps the grade's period, since its
netlist of 869 ps left the scan enable's paths to its lane gates 43 ps short at global route, and its start
figure is a listed miss below its target either way (58.69% against about 62%). The floorplan check's
utilization at placement start on both layouts is in the run record.

Lane tree leveling at 1.25 GHz
==============================

Release 1.7 is release 1.6's 1.25 GHz design with its clock tree leveled again, so that the base meets the
60 ps skew limit of the project's clock check, which release 1.6 missed (66.9 ps at SS on extraction, a listed
miss). Nothing else changes: the same netlists (base synthesized at 0.869 ns, drop at 0.800 ns), function,
gates, spare field and map, floorplan and placement, outline, ports, pins and pin order, and the same locked
1.25 GHz limits. The layouts get sign-off configurations of their own, ``lze-g125b-base`` and
``lze-g125b-drop``, which include those limits unchanged and keep ``[frozen]`` against the finished narrow base
with the outline, so release 1.6's configurations and records stay as they are. The setting ``G125B=1`` starts
from the grade's placed database (``build/g125/VARIANT/place``) and runs the grade's tree stage with
``g125b/cts.patch``, whose leveling is ``g125b/level.tcl``, then the grade's routing and timing ECO stages. It
is off by default, so releases 1.0 to 1.6 keep building their recorded DEFs (``runs/g125.md5`` included).

Where the skew comes from
-------------------------

In release 1.6's finished base the per-lane median clock arrival at SS on extraction is 307.0 to 309.8 ps in
lanes 1, 2, 4 and 7 and 329.4 to 337.7 ps in lanes 0, 3, 5 and 6, one lane of each pair; the packer's median
is 308.3 ps and the ingress's 312.1 ps. The earliest sink is lane 4's pack_data (291.8 ps), the latest a word
byte bank register in lane 0 (358.7 ps). Release 1.5's branch leveling, kept for release 1.6, gives a branch one
BUFx4 ahead of its root while its mean arrival is more than 14 ps before the latest branch, assuming 25 to
33 ps for the buffer. Ahead of a lane gate it added 33 to 40 ps, since the buffer was legalized where
``insert_buffer`` put it and the detailed placement between rounds moved other cells: lane 3 went from 326.4 to
365.5 ps on the tree stage's estimates, lane 6 from 332.1 to 370.6 ps, and branches without a step moved 4 to
11 ps between rounds. Four lanes ended 8 to 23 ps late and four 7 to 13 ps early. The bank and SRAM gates
hang on their pair's gate buffer tree at the spine tap, and their leveling could only add delay to reach their
lane's registers, so a late lane root made its banks late as well.

The tree stage's estimates add to this. It prices clock wires as M5 (``set_wire_rc -clock -layer M5``). On
release 1.6's finished base those estimates put every register's clock arrival 26.3 ps over extraction on
average, with a deviation of 3.5 ps and 17 to 37 ps by branch, so the stage leveled branches against errors of
its own model. With the extraction rules read (``set_extraction_rules_file``, which makes the router's
estimates foretell extraction), the same estimates are 16.0 ps over extraction with a deviation of 1.4 ps
(6 to 22 ps). On M5 estimates lane 0's byte FIFO banks and its current-byte bank read 378 to 381 ps, the
latest of all, while on extraction they were 338 to 340 ps; on the rules' estimates they read 365 to 368 ps,
still 20 ps over the 90th percentile of the gated branches (347 ps), because their registers stand 50 to 60 um
from the channel behind an x1 gate and two levels of the tool's buffers.

Leveling
--------

The leveling reads the extraction rules while it works and gives the rest of the stage the tree stage's wire
model back. It finds the roots from the spine: the tap buffers of the ungated registers, the lane and packer
gates, the gate group buffers (the SRAM and bank gates of each lane pair, and the ingress skid gates), and under
the groups every bank, SRAM and skid gate. A branch's sinks are the register and SRAM clock pins under its root,
through buffers, down to the next gate.

#. Rebuild. A gated branch whose mean is more than 10 ps over the 90th percentile of the gated branch means has
   its part of the tree rebuilt, if it has at most 24 registers: the buffers under its gate go, and the gate,
   an ICGx4 where it stands, drives the long wire and its registers itself. In the base that is meant for lane 0's two
   byte FIFO banks and its current-byte bank; the run record gives where they ended.
#. Floor. Each sink's offset from its own branch mean is a spread that no step at a root moves. The floor, the
   spread of those offsets, is written to the log, and the stage stops if it is over 42 ps.
#. Target. One number per revision: the latest branch mean with no step, since a step only adds delay. It is
   written to the log with the branch that sets it.
#. Steps. Roots on the spine first, then the gates under the groups. Each root tries no step, a BUFx2, a BUFx4
   and both (LVT cells), each measured after a detailed placement in which the clock tree's cells are locked
   and logic cells may give way a few sites, so that the new buffer stands by its root's cell, the net above
   keeps its shape, and no branch without a new cell moves. A root keeps
   the option with the smallest error among those that end no more than 8 ps late: an option that ends later
   is never kept because it is nearer, since no later step can take delay away (review case L1). A group root
   is judged by its latest gate branch. A root within 8 ps of the target either way is accepted; the others
   take another round from where they stand, three rounds a level, and both levels take a second pass, which
   takes up what the steps moved once they stood together. Every root's options, errors and chosen step are
   in the log.
#. Report. The stage writes every branch's mean against the target, its steps, and the earliest and latest
   sinks with their spread, before and after leveling and once more after the scan chains' ends are turned.

After routing the flow's extraction gives the arrivals again (``make G125B=1 clocks``). Where the figure is
over 50 ps, one more leveling of the roots on the extracted arrivals is allowed as a scripted stage before the
timing ECO. The figure to reach is the project's clock check on extraction at SS over every register, SRAM
clock pin and spare flop: at most 50 ps on both revisions, since the figure moved by 4.7 ps between builds that
differed only in a scan chain's end, and insertion at most 380 ps.

Ports and hold
--------------

Sign-off times the ports from the register nearest the mean clock arrival at each corner. The late lanes hold
5,928 of the 15,138 registers, so bringing them down would move that mean earlier, but this leveling brings
every branch up to one target and the packer and the output skid with them. The reference and the output
skid's registers then move together (review case L3). At the end of the tree stage, on the rules' estimates, the
stage writes the mean arrival at both corners, the reference register and its arrivals, and the hold slack at
the fast corner from out_tready, raw_tdata and tok_tdata. Its constraints leave scan_en free, so these paths
hold those of both modes. A result that leaves out_tready under +5 ps is refused: the stage stops and keeps
the database aside. The out_tready class has about 20 ps of setup, under the 50 ps floor of the hold repair
rule, which stays as in release 1.6, so its nets can take no hold cell and the tree must keep that hold.

Power and area
--------------

Raising the early branches to the target adds clock buffers (one to four LVT buffers on most roots, a few
hundred in all) and some insertion: the target sits near the latest branches, so insertion stays under the
380 ps limit. The plan put the buffers ahead of bank and SRAM gates at about 1.2 uW each at 1.25 GHz, a BUFx2
with its short net, so a few hundred of them well under a milliwatt, against release 1.6's 157.6 mW (base) and
158.9 mW (drop) and the 170 mW goal. That was low: the drop's clock tree went from 9.55 to 10.70 mW on the
power check (run r23), since the steps add 242 (base) and 366 (drop) LVT buffers whose input pins and nets
toggle with the tree. No RTL changes, so area at placement start is release 1.6's.

Result
------

Both revisions leveled without a post-route step, so none was built: on the flow's extraction at SS the
project's clock check gives 36.0 ps of skew in the base (319.2 to 355.1 ps) and 34.1 ps in the drop (323.7 to
357.8 ps), against 66.9 and 50.6 ps in release 1.6, with per-lane medians of 331.1 to 341.2 ps (base) where
release 1.6 had 307.0 to 337.7 ps. On the tree stage's estimates the floor is 16.3 ps (base) and 24.4 ps
(drop), the targets 354.6 and 365.4 ps, and the spread after leveling 30.9 and 32.2 ps. Not every root ends
within 8 ps: 56 of 377 branches in the base and 76 in the drop end outside, between -16.1 and +14.3 ps, most of
them early by less than a BUFx2, whose smallest step (about 18 ps) would take them over the late bound; the late
ones moved when neighbouring steps went in together. The recording run's record gives the steps of every root
(``scripts/level_summary.py``) and the sign-off figures.

Bad chunks that end at once
===========================

Release 1.8 is release 1.7's design with one repair in the token check, laid out again from synthesis in the
same outline, pins, spare field and map, with release 1.7's tree stage, and timed with constraints that put the
SRAM's setup and hold checks and the scan enable's paths under sign-off. The setting ``R18=1`` applies
``r18/rtl.patch`` to the narrow copy (the token check, the bench's new cases and the model) and builds from the
patched copy. Base and drop are synthesized at 0.869 and 0.800 ns as in release 1.6. The sign-off configurations
``lze-r18-base`` and ``lze-r18-drop`` include the locked 1.25 GHz limits unchanged and keep ``[frozen]`` against
the outline, rows, pins and SRAMs of release 1.7's finished base (``r18/outline_pins.def``, written by
``scripts/outline_pins.py``), which kept release 1.5's.

Where the lane waits
--------------------

A lane's walk ends at a taken tok_tlast, or as bad at a newer chunk's token at the head of its queue. A chunk
that is already bad waited for one of the two in two places. After a good token without tok_tlast that brings
p to S, no later token of the chunk can pass p + n <= S, and after a violation the lane drained up to
tok_tlast. With tok_tlast missing, the only newer token for that lane is the first one of the lane's next
chunk, and the match finder may send it after that chunk's raw beats. Those beats wait in the ingress for this
lane to be sent, so raw_tready stays low, the later chunks wait in their lanes and only a core reset recovers.
Chunk 1 of 693 bytes on lane 1 with its tokens covering it exactly and no tok_tlast stalls the block this way,
and so does a reserved kind in a middle token of a chunk without tok_tlast.

Repair
------

The walk ends as bad at the violation itself, and at a good token without tok_tlast that brings p to S. The
chunk's remaining tokens are discarded as they reach the head of the lane's queue: as the ended chunk's own while
the lane still holds it, and as older once the lane has moved on (section "Tokens of an ended chunk"). They
never hold the lane's slots until the chunk is sent. A chunk whose tokens stop short of S without tok_tlast
still waits for the rest or for its lane's next chunk's first token. That breaks the token rules, and the
integration notes list it with the other rule breaks.

The bench's run of bad tokens gets two cases with each chunk's tokens after its raw beats (``missing_tlast``,
and ``missing_tlast_kind`` with a reserved kind before the missing tok_tlast), and two chunks in case ``bad``
whose last token runs past S, with and without tok_tlast. The second is the only vector in which the size rule
alone ends a chunk, since a filling token without tok_tlast now ends it first. Release 1.7's token check is
kept as a fault (``tests/faults/r18_bad_chunk_waits.patch``), which must stall that run (``make R18=1
FAULT=... bench-bad``, in CI).

Timing scope
------------

The SRAM has only a typical view. Its cell delays had twice the standard cells' derate, but its setup and
hold checks stayed at the typical 50 ps at both corners. The constraints now derate both checks by 10% the
pessimistic way (55 ps each). On release 1.7's finished base this took 5 ps from the worst SRAM input setup
path and left the worst SRAM input hold at +34.0 ps, so the repair in the flow absorbs it. Every timing figure
that includes SRAM paths rests on the typical view and is given as an estimate.

Sign-off's shift mode held scan_en at 1, so no path from it was timed, neither into the scan flops nor into
the 373 clock gates' test enables. Shift now leaves it free with its 2 ns port budget at the shift period of
10 ns. Its paths into the ring node's flops cross from core_clk to ring_clk and are bounded to one shift period
in place of the crossing bound. On release 1.7's finished base the
worst scan_en setup slack was 7.6 ns into core_clk and hold +17.9 ps at FF (``make G125B=1
scan-enable-report``), since the layout stages leave scan_en free and repair its paths at the functional period.

CI runs the sign-off command's lock, design, bench, coverage and mutants on both shipped configurations, and its
early checks on the base's placement from this flow.

Result
------

Both revisions closed in one pass of the flow, with no change to its settings. Sign-off in the recording run r26
gives setup at SS of +15.8 ps (base, through the probability RAM and its derated check) and +9.7 ps (drop,
out_tready into the output skid), hold at FF of +5.3 and +6.5 ps, all estimates through the SRAM's typical view,
and shift setup of +521 and +549 ps with scan_en free. The project's clock check on extraction gives 44.6 ps of
skew (base) and 36.8 ps (drop), with insertion at 377.8 and 378.4 ps, 2.2 and 1.6 ps under the 380 ps limit,
since the tree stage's targets on its estimates came out at 376.2 and 382.6 ps, about 20 ps over release 1.7's.
Power on the workload run is 160.44 and 160.43 mW. Coverage and mutants on the shipped configurations meet their
bars (26 of 30 and 18 of 20 in both), with release 1.5's six survivors answered by their own tests in CI.

Tokens of an ended chunk
========================

Release 1.9 is release 1.8's design with one change in the lane, laid out again from synthesis in the same
outline, pins, spare field and map, with release 1.7's tree stage and release 1.8's constraints. The setting
``R19=1`` applies ``r19/rtl.patch`` to release 1.8's copy (the lane, its token check and the bench's new run) and
builds from the patched copy, with base and drop synthesized at 0.869 and 0.800 ns as before. The sign-off
configurations ``lze-r19-base`` and ``lze-r19-drop`` include the locked 1.25 GHz limits unchanged and keep
``[frozen]`` against ``r18/outline_pins.def``.

Rule
----

A match finder with one output queue for all lanes, in a fixed order that Ardara-LZE integration allows (section
Match finder), holds the token at its head until its registered copy of tok_lane_ready for that token's lane is
high. Tokens of different lanes then wait behind each other. A lane whose chunk has ended (bad at a violation, at
an early or missing tok_tlast, or past tok_tlast) may therefore not keep that chunk's later tokens until the packer
has sent the chunk: sending it needs every earlier chunk, whose tokens can be queued behind them at the match
finder.

Change
------

The token check pops the head token in a third case: its number is the lane's own chunk, the walk is done and
the lane holds that chunk (its state is not idle). The token is discarded and counted nowhere, as an older token
is. The term excludes the idle state, since an idle lane's walk_done still belongs to its last chunk while its
chunk number has already moved on to the next one, whose tokens may arrive before its raw beats. A chunk ended
by a newer chunk's token keeps that token, which is not its own.

Test
----

The bench gets a run ``one_queue`` whose match finder has one token queue in a fixed port order and one register
stage on its copy of tok_lane_ready, with LANES = 8 and out_tready high. Chunk 0 (lane 0) is well formed; chunk 1
(lane 1) has its tokens interleaved with chunk 0's at the port, then chunks 2 to 10 are small and well formed, the
last ending the stream. Chunk 1 takes three forms: a broken token among its first four with tok_tlast on its
last, tok_tlast on one of its first four tokens with the rest following, and a well-formed chunk followed by
twelve more tokens with its number. The first two go out stored and counted as bad, the third coded. The run
follows run ``bad`` in the same simulation (``+test=bad +then=one_queue``), since the sign-off command takes at
most twelve bench runs and the list is full. Release 1.8's lane is kept as a fault
(``tests/faults/r19_ended_chunk_holds.patch``), which must stall the run (``make R19=1 FAULT=... bench-one-queue``,
in CI). Review case T5 lists the case and T6 the idle exclusion, which other runs catch (run ``one_queue`` does
not).

Layout
------

Both revisions go through the whole flow once with the flow's settings unchanged, and are signed off at every
target of the 1.25 GHz limits. A miss left on the routed database is fixed by a scripted ECO stage on it.
Release 1.8's layout, configurations and release run stay in the tree outside ``make signoff`` and CI.

Result
------

Both revisions closed in one pass of the flow, with no change to its settings and no ECO stage beyond the flow's
own. Sign-off in the recording run r28 gives setup at SS of +22.7 ps (base, out_tready into the output skid) and
+14.6 ps (drop, a probability register into the range coder's bound), hold at FF of +5.3 ps in both, all estimates
through the SRAM's typical view, and shift setup of +507 and +537 ps. The project's clock check on extraction
gives 32.0 ps of skew (base) and 39.2 ps (drop), with insertion at 370.8 and 360.6 ps against the 380 ps limit.
Power on the workload run is 159.96 and 160.64 mW. Coverage and mutants on the shipped configurations meet their
bars (26 of 30 and 18 of 20 in both), with release 1.5's six survivors answered by their own tests in CI.
