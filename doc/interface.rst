====================
Ardara-LZE interface
====================

Ardara-LZE takes the raw bytes and match tokens of 4 KiB chunks from the match finder on its west edge,
range-codes every chunk in one of ``LANES`` lanes (8 by default, 4 to 9 allowed) and sends a byte-aligned LZMA2
stream to the DMA engine on its east edge. A register ring on the south edge carries control and status. The
base and the drop revision have the same ports and registers. The drop codes rep1 to rep3 tokens, which the base
treats as errors. Release 1.1 is the ECO 1 revision of each, with the same ports and two more registers (ECO and
CHUNKS_FALLBACK). The ECO 2 revisions keep those ports and registers; in them CHUNKS_BAD and PROTOCOL_ERRORS
saturate at 0xFFFF, and ECO reads 2.

Ports
=====

Every input goes into a flop in its first stage and every output is driven by a flop. Ports are sampled and
driven on the rising edge of the clock given in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 5 7 14 10 48

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     - south, west corner
     -
     - Core clock, 952 ps
   * - ring_clk
     - in
     - 1
     - south
     -
     - Register ring clock, 5 ns
   * - core_rst_n
     - in
     - 1
     - south
     - asynchronous
     - Core domain reset, active low
   * - ring_rst_n
     - in
     - 1
     - south
     - asynchronous
     - Ring domain reset, active low
   * - raw_tdata
     - in
     - 128
     - west
     - core_clk
     - Chunk bytes, byte 0 in bits 7:0
   * - raw_tkeep
     - in
     - 16
     - west
     - core_clk
     - Valid bytes of a beat with raw_tlast
   * - raw_tlast
     - in
     - 1
     - west
     - core_clk
     - Last beat of a chunk
   * - raw_tuser
     - in
     - 1
     - west
     - core_clk
     - With raw_tlast, the chunk ends its stream
   * - raw_tvalid
     - in
     - 1
     - west
     - core_clk
     - Raw beat valid
   * - raw_tready
     - out
     - 1
     - west
     - core_clk
     - Raw beat accepted
   * - tok_tdata
     - in
     - 64
     - west
     - core_clk
     - One token
   * - tok_tdest
     - in
     - 4
     - west
     - core_clk
     - Lane that the token belongs to
   * - tok_tlast
     - in
     - 1
     - west
     - core_clk
     - Last token of the lane's chunk
   * - tok_tvalid
     - in
     - 1
     - west
     - core_clk
     - Token valid
   * - tok_tready
     - out
     - 1
     - west
     - core_clk
     - Token accepted
   * - tok_lane_ready
     - out
     - LANES
     - west
     - core_clk
     - Bit i high while lane i has at least four free token slots
   * - out_tdata
     - out
     - 128
     - east
     - core_clk
     - LZMA2 stream bytes, byte 0 in bits 7:0
   * - out_tkeep
     - out
     - 16
     - east
     - core_clk
     - Valid bytes, all ones except on a beat with out_tlast
   * - out_tlast
     - out
     - 1
     - east
     - core_clk
     - Beat that holds a stream's end marker
   * - out_tvalid
     - out
     - 1
     - east
     - core_clk
     - Output beat valid
   * - out_tready
     - in
     - 1
     - east
     - core_clk
     - Output beat accepted
   * - ring_in_data
     - in
     - 8
     - south
     - ring_clk
     - Ring byte from the previous node
   * - ring_in_valid
     - in
     - 1
     - south
     - ring_clk
     - Ring byte valid
   * - ring_out_data
     - out
     - 8
     - south
     - ring_clk
     - Ring byte to the next node
   * - ring_out_valid
     - out
     - 1
     - south
     - ring_clk
     - Ring byte valid
   * - scan_en
     - in
     - 1
     - south
     - static
     - Scan shift enable, 0 in function
   * - scan_mode
     - in
     - 1
     - south
     - static
     - Test mode, 0 in function
   * - scan_in
     - in
     - 16
     - south
     - core_clk, ring_clk
     - Chain inputs, chain 15 holds the ring_clk flops
   * - scan_out
     - out
     - 16
     - south
     - core_clk, ring_clk
     - Chain outputs, no function outside shift

Data outputs (out_tdata, out_tkeep, out_tlast, ring_out_data) carry meaning only while their valid is high.

Clocks
======

core_clk runs at 1.05 GHz (952 ps) and ring_clk at 200 MHz (5 ns). The two are asynchronous, and both must run
while their reset is asserted. In the shift mode (scan_en = 1, scan_mode = 1) both run at 100 MHz. Everything
but the register ring node is on core_clk.

Raw stream
==========

The raw stream follows AXI4-Stream. A beat transfers at a rising edge of core_clk where raw_tvalid and
raw_tready are both high. Once raw_tvalid is high, it and the payload must stay unchanged until the transfer, and
raw_tvalid must not wait for raw_tready.

A chunk is 1 to 256 beats and 1 to 4,096 bytes. Beat j carries the chunk's bytes 16j to 16j+15. Every beat
except the last carries 16 bytes, and raw_tkeep and raw_tuser are ignored on it. The last beat has
raw_tlast = 1, and its byte count is the index of the highest set bit of raw_tkeep plus one (an all-zero
raw_tkeep counts as 16). Bytes are taken from byte 0 up, and tkeep bits below the highest set bit are not
checked. raw_tuser on the last beat ends the stream after this chunk.

If the 256th beat of a chunk comes without raw_tlast, the chunk ends there as if raw_tlast were set with raw_tuser =
0, ERRORS.RAW_OVERRUN is set and PROTOCOL_ERRORS counts one. The next beat starts the next chunk. From then on the
block's chunk numbers run one ahead of the match finder's until a core reset, so a later chunk can be coded with
another chunk's tokens.

raw_tready is low while the lane that the next chunk goes to is busy, after the ingress has taken up to two
beats of that chunk into its input registers. Once the lane is free, the chunk's beats are accepted at one per
cycle to its end. Between chunks raw_tready may be low for a few cycles even when the next lane is free. The raw
stream never waits for tokens. A chunk's beats are accepted as soon as its lane is free,
whether or not any of its tokens have been sent, so the match finder must never hold raw beats back until
tokens are accepted.

Chunks and lanes
================

Chunks are numbered from 0 after each core reset. Chunk k goes to lane k mod LANES and carries the number
k mod 65,536 in its tokens. A lane is free again once the packer has sent its chunk, and the packer sends chunks
in arrival order, so the rotation is the same as handing each chunk to the first free lane. The match finder
can therefore work out the lane of every chunk. With LANES = 8, chunks 0 to 7 go to lanes 0 to 7 and chunk 8
goes to lane 0 once chunk 0 has been sent. Its tokens carry 0x0008 in bits 63:48 and tok_tdest = 0. Chunk
65,537 carries 0x0001 and goes to lane 1.

A stream is the run of chunks up to and including one with raw_tuser. A new stream starts after a core reset
and after every chunk with raw_tuser. The decoder takes the position state from the position in the stream,
(offset + p) mod 4, where offset is the number of raw bytes of the stream before the chunk and p the position
inside the chunk. The lanes code with p mod 4 alone. Every chunk starts with fresh probabilities, so a constant
offset only renames the four pos_state contexts, and the coded bytes come out the same. Chunks shorter than 4,096
bytes are therefore legal anywhere in a stream, although the match finder normally sends them only at a stream's
end.

The STORE_ALL bit of the CONTROL register is sampled once for each chunk, when its first beat passes from the
ingress to its lane. A chunk that sees it set is not coded. Its tokens are still checked, and it goes out stored.

Tokens
======

A token is one 64-bit beat of the token stream. Its fields are as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 3:0
     - Kind: 0 literal run, 1 match, 2 short-rep, 3 rep0, 4 rep1, 5 rep2, 6 rep3, 7 to 15 reserved
   * - 15:4
     - Literal run: count minus one (1 to 4,096 literals). Match and rep0 to rep3: length minus two (2 to 273,
       so values above 271 are bad). Short-rep: ignored
   * - 27:16
     - Match: distance minus one (1 to 4,096). Ignored for every other kind
   * - 47:28
     - Zero. A nonzero value makes the chunk bad
   * - 63:48
     - Chunk number modulo 65,536

For example, a run of 16 literals of chunk 5 is 0x0005_0000_0000_00F0, and a match of length 10 at distance
300 in chunk 5 is 0x0005_0000_012B_0081.

tok_tdest gives the lane, which is the chunk number modulo LANES, and tok_tlast marks the last token of that
lane's chunk. Tokens of different lanes may interleave freely. A token with tok_tdest of LANES or more is
accepted and discarded, and sets ERRORS.BAD_DEST and counts one in PROTOCOL_ERRORS.

Token flow control
------------------

Each lane has eight token slots. The ingress counts a lane's slots as taken from the transfer of a token on the
port until the lane pops it, so tokens still in the ingress pipeline count. tok_lane_ready[i] is a register
that is high while at least four of lane i's slots are free. A token transferred in cycle c is counted in
tok_lane_ready from cycle c+2 on. A pop reaches the count a few cycles after it happens.

A match finder that sends a token for lane i only in a cycle where its own registered copy of tok_lane_ready[i] is
high never sees tok_tready fall, and one slow lane never blocks the others at the port (a match finder with one
queue for all lanes still waits behind its own head token, and must keep the order given in Ardara-LZE integration,
section Match finder). The following run shows the worst case, with lane i popping nothing (it waits for the
packer) and a token sent in every allowed cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 22 14 14

   * - Cycle
     - Free slots counted
     - tok_lane_ready[i]
     - Match finder's copy
     - Token sent
     - Slots taken
   * - 0
     - 8
     - 1
     - 1
     - yes
     - 1
   * - 1
     - 8
     - 1
     - 1
     - yes
     - 2
   * - 2
     - 7
     - 1
     - 1
     - yes
     - 3
   * - 3
     - 6
     - 1
     - 1
     - yes
     - 4
   * - 4
     - 5
     - 1
     - 1
     - yes
     - 5
   * - 5
     - 4
     - 1
     - 1
     - yes
     - 6
   * - 6
     - 3
     - 0
     - 1
     - yes
     - 7
   * - 7
     - 2
     - 0
     - 0
     - no
     - 7

Seven slots are taken and one stays free. A token that arrives for a lane whose eight slots are all taken is an
overrun. It is accepted into the ingress' skid register, tok_tready falls until the lane has a free slot, and the
token then goes on unchanged, so no token is lost. tok_tready falls one cycle after the overrun token is taken, so a
token transferred right behind it is taken too. That token waits behind the held one, and it is an overrun as well
if its lane is full. Each such token sets ERRORS.TOKEN_OVERRUN and counts one in PROTOCOL_ERRORS. While tok_tready
is low, tokens for every lane wait. If that lane can pop only after the packer has sent a chunk whose tokens wait
behind the held one, the block stalls until a core reset. Because a pop reaches the count late, a token sent to a
lane that is popping may be counted as an overrun up to a few cycles early. A test of the exact limit therefore uses
a lane that pops nothing, where the ninth outstanding token is the first overrun.

Token rules
-----------

The lane walks its chunk's tokens in order with a position p, starting at 0, that advances by each token's byte
count. The rep distances rep0 to rep3 hold distance minus one as in LZMA, start at 0 for every chunk, and rotate
as in the LZMA encoder (a match pushes its distance in as rep0, and repK for K = 1 to 3 moves repK to the
front). For a chunk of S raw bytes a token is valid when the following holds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Token
     - Condition
   * - literal run of n
     - p + n <= S
   * - match of length L at distance D
     - p + L <= S, D <= p, and D <= 128 when L = 2
   * - short-rep
     - p + 1 <= S and rep0 + 1 <= p
   * - rep0 of length L
     - p + L <= S and rep0 + 1 <= p
   * - repK of length L (K = 1 to 3)
     - Drop only: p + L <= S and repK + 1 <= p. Bad in the base

A token is also bad when its kind is reserved, bits 47:28 are nonzero or the length field of a match or rep token is
above 271. A token with tok_tlast after which p is not S is bad, and so is a token without tok_tlast after which p
is S, or a newer chunk's token that arrives before tok_tlast. The first bad token makes the chunk bad. A length-two
match is limited to distance 128 as in LZMA encoders, and this keeps a literal the most expensive byte at nine
decisions.

Every token of a chunk is checked in order up to its first violation, also after the lane has stopped coding for
size or for STORE_ALL, so whether a chunk is bad depends only on its tokens. The chunk ends at its first bad token.
The lane discards its remaining tokens as they reach the head of its queue, and counts them nowhere, so they never
hold its token slots. A bad chunk goes out stored, so its data still decodes correctly. It sets ERRORS.BAD_CHUNK
and counts one in CHUNKS_BAD and one in CHUNKS_STORED.

Chunk numbers
-------------

Lane i holds chunk i after a core reset and moves on by LANES chunks each time the packer sends its chunk. For
the token at the head of its queue the lane takes d = (token number - lane's chunk number) mod 65,536.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - d
     - Handling
   * - 0
     - The lane's own chunk. The token is consumed while the lane codes or checks that chunk, and waits while the
       lane is idle or its raw load is still running. Once the chunk has ended (at its first bad token, after
       tok_tlast, or at a good token without tok_tlast that brings p to S), the token is popped and discarded
       until the chunk is sent, and counted nowhere.
   * - 1 to 32,767 (newer)
     - If the lane is consuming its chunk's tokens, the chunk ends there as bad and the token stays queued for
       its own chunk. Otherwise the token waits.
   * - 32,768 to 65,535 (older)
     - Popped and discarded at once, in every lane state, and counted nowhere.

The chunk number is 16 bits wide so that a misplaced tok_tlast cannot shift a lane's tokens for good. With an early
tok_tlast the chunk ends bad there, and the lane discards the rest of its tokens, while it holds the chunk as its
own and after it has moved on as older. With a missing tok_tlast the chunk ends bad at the token that brings p to
S, and the rest is discarded in the same way. If its tokens stop short of S without tok_tlast, the lane waits for
the rest or for its next chunk's first token, which ends the chunk bad and then starts its own chunk. In each case
only the one chunk goes out stored, and the lane's later chunks are coded normally. Tokens that follow a good
chunk's tok_tlast with its number are discarded in the same way, and the chunk is coded. A number of four bits
could not tell an old token from a new one when LANES chunks apart wrap around, and two misplaced tok_tlast could
then realign a lane onto the wrong chunk's bytes without any check failing.

Output stream
=============

The output stream follows AXI4-Stream. Once out_tvalid is high, it and the payload stay unchanged until
out_tready is sampled high, and out_tready may be held low for any time. The stream's bytes are packed with no
gaps, 16 to a beat, byte 0 in bits 7:0. Every beat has all 16 bytes valid except the beat that holds a stream's
end marker, which has out_tlast = 1 and out_tkeep ones from bit 0 up to the marker. The next stream starts on a
new beat. Bytes of an open stream that do not fill a beat wait in the packer until the stream's next chunk or its
end marker, so a chunk's last beat can depend on the next chunk of its stream.

Chunks go out in arrival order, each with an LZMA2 header. The lanes code with lc = 0, lp = 0 and pb = 2, so the
properties byte is (pb x 5 + lp) x 9 + lc = 0x5A. Every coded chunk resets the state and the probabilities.

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - Control
     - Used for
     - Header bytes
   * - 0xE0
     - Coded, first chunk of a stream
     - 6, with 0x5A
   * - 0xC0
     - Coded, first coded chunk of a stream that started stored
     - 6, with 0x5A
   * - 0xA0
     - Coded, every other coded chunk
     - 5
   * - 0x01
     - Stored, first chunk of a stream
     - 3
   * - 0x02
     - Stored, every later chunk
     - 3

A coded chunk of S raw and C coded bytes has the header control, (S-1)[15:8], (S-1)[7:0], (C-1)[15:8],
(C-1)[7:0], followed by 0x5A for 0xE0 and 0xC0, and then its C coded bytes. (S-1) >> 16 is always zero here, so
the control byte needs no size bits. A stored chunk has the header control, (S-1)[15:8], (S-1)[7:0], followed
by its S raw bytes. After a chunk with raw_tuser the packer appends the end marker 0x00.

For example, a stream of a 4,096-byte chunk coded to 3,000 bytes, a 4,096-byte chunk coded to 2,500 bytes and a
final 1,000-byte chunk sent stored is the following 6,515 bytes. It fills 407 beats and a last beat with
out_tkeep = 0x0007 and out_tlast = 1.

.. code-block:: text

   E0 0F FF 0B B7 5A  <3,000 coded bytes>
   A0 0F FF 09 C3     <2,500 coded bytes>
   02 03 E7           <1,000 raw bytes>
   00

Store rule
----------

A chunk goes out coded only when its coded form, header included, is strictly shorter than its stored form, that
is when C + 6 < S + 3 for a chunk that needs the properties byte (0xE0, 0xC0) and C + 5 < S + 3 otherwise. Bad
chunks and STORE_ALL chunks always go out stored. The coded size C counts every shift of the range coder's low
register in the chunk, the flush of five shifts included, so the first coded byte is always 0x00.

A lane stops coding as soon as its shifts so far plus the five of the flush reach S - 2, because the chunk can
then no longer go out coded. The check is made before and during coding, never during the flush, so a chunk of
seven bytes or fewer is never coded. A stopped chunk keeps checking its tokens, goes out stored and is not bad.
The following cases are for S = 4,096.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Coded size C
     - With properties (0xE0, 0xC0)
     - Without properties (0xA0)
   * - S - 1 = 4,095
     - Lane stops coding. Stored, 4,099 bytes
     - Lane stops coding. Stored, 4,099 bytes
   * - S - 2 = 4,094
     - Lane stops coding. Stored, 4,099 bytes
     - Lane stops coding. Stored, 4,099 bytes
   * - S - 3 = 4,093
     - 4,099 is not below 4,099. Stored
     - Coded, 4,098 bytes
   * - S - 4 = 4,092
     - Coded, 4,098 bytes
     - Coded, 4,097 bytes

A chunk that is stored instead of coded as the first of its stream makes the next coded chunk a 0xC0 chunk.

Throughput
==========

An all-literal chunk costs nine decisions per byte, and a lane codes one decision every two cycles, so its 4,096
literals take 73,728 cycles. The limit on bench_lane_chunk_cycles is 74,400 cycles from a chunk's first
accepted raw beat to its last output beat, whatever LANES is. The workload run measures it with every lane
coding one 4,096-byte all-literal chunk that ends its own stream (raw_tuser set), so that no output beat waits
for a later chunk, while out_tready stays high. The chunks' bytes come from a reduced alphabet so that each one
codes to just under the store limit and goes out coded. The run prints ``FIGURE lane_chunk_cycles N`` with the
largest figure over all chunks.

Register ring
=============

The ring carries 8-bit bytes with a valid bit through a daisy chain of nodes on ring_clk, with no
back-pressure. A frame is an unbroken run of valid bytes, and frames are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Contents
   * - B0
     - Command: bit 7 WRITE (1 write, 0 read), bit 6 DONE (set by the node that executed the frame), bits 5:0 HOP
   * - B1
     - Register address
   * - B2
     - Data bits 7:0
   * - B3
     - Data bits 15:8

A byte that the node samples at a ring_clk edge leaves on ring_out from that edge, so the next node samples it
one cycle later. The node forwards every byte unchanged except in these cases.

* A B0 with DONE = 0 and HOP = 0 is executed here and leaves with DONE = 1.
* A B0 with DONE = 0 and HOP above 0 leaves with HOP lowered by one.
* In an executed read, B2 and B3 leave replaced by the register's value, both bytes taken from one value in
  the cycle that B2 passes. An unknown address reads 0.

An executed write takes effect at the edge that samples B3. A frame shorter than four bytes writes nothing,
bytes after the fourth pass unchanged, and writes to read-only or unknown addresses are ignored. Frames with
DONE = 1 pass unchanged.

For example, the master reads ERRORS of the second node on the ring by sending 0x01 0x05 0x00 0x00. The first
node passes it on as 0x00 0x05 0x00 0x00, and the second returns 0x40 0x05 followed by the register's two bytes.
Setting STORE_ALL in the first node is the frame 0x80 0x03 0x01 0x00, which leaves it as 0xC0 0x03 0x01 0x00.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 7 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4C5A
     - Block identity
   * - 0x01
     - REVISION
     - RO
     - 1 or 2
     - 1 for the base, 2 for the drop
   * - 0x02
     - LANES
     - RO
     - LANES
     - Lane count
   * - 0x03
     - CONTROL
     - RW
     - 0
     - Bit 0 STORE_ALL, bit 1 CLEAR_ERRORS
   * - 0x04
     - STATUS
     - RO
     - 0
     - Bit 0 CORE_READY, bit 1 BUSY, bit 2 STREAM_OPEN
   * - 0x05
     - ERRORS
     - RO
     - 0
     - Sticky. Bit 0 TOKEN_OVERRUN, bit 1 BAD_CHUNK, bit 2 BAD_DEST, bit 3 RAW_OVERRUN
   * - 0x06
     - ECO
     - RO
     - 0, 1 or 2
     - ECO level. 0 in release 1.0, where the address is unknown, 1 in the ECO 1 revisions and 2 in the ECO 2
       revisions
   * - 0x08
     - CHUNKS_IN
     - RO
     - 0
     - Chunks accepted on the raw stream, each counted when its last beat passes from the ingress to its lane
   * - 0x09
     - CHUNKS_OUT
     - RO
     - 0
     - Chunks sent, counted when the packer has taken the chunk's last byte
   * - 0x0A
     - CHUNKS_STORED
     - RO
     - 0
     - Chunks sent stored, bad and STORE_ALL chunks included
   * - 0x0B
     - CHUNKS_BAD
     - RO
     - 0
     - Bad chunks. Saturates at 0xFFFF in the ECO 2 revisions
   * - 0x0C
     - PROTOCOL_ERRORS
     - RO
     - 0
     - Token overruns, tokens with a bad tok_tdest and raw overruns. Saturates at 0xFFFF in the ECO 2 revisions
   * - 0x0D
     - CHUNKS_FALLBACK
     - RO
     - 0
     - ECO 1 revisions only (reads 0 in release 1.0). Chunks sent stored that were neither bad nor STORE_ALL
       chunks

REVISION keeps its values in every release, so firmware that enables rep1 to rep3 on REVISION = 2 works on the
ECO revisions too. Firmware tells the releases apart by ECO, and reads CHUNKS_FALLBACK only where ECO is 1 or more.

A chunk sent stored is counted in CHUNKS_STORED for one of three reasons: it is bad, it was a STORE_ALL chunk, or
it fell back to the stored form because its lane stopped coding or its coded form was not strictly shorter than
the stored form (see the store rule). In the ECO 1 revisions CHUNKS_FALLBACK counts the third kind alone, at the
same point as CHUNKS_STORED, so CHUNKS_STORED = CHUNKS_BAD + STORE_ALL chunks that were not bad +
CHUNKS_FALLBACK between core resets (modulo 65,536). In the ECO 2 revisions this identity holds only while
CHUNKS_BAD is below 0xFFFF: once CHUNKS_BAD has saturated, bad chunks go on counting in CHUNKS_STORED but no
longer in CHUNKS_BAD, so firmware must not derive STORE_ALL chunks from the identity then. A bad STORE_ALL chunk
counts as bad and not as a fallback.
The packer decides a chunk's form, so a chunk whose lane finished coding but whose coded form with its header is
not shorter than the stored form counts as a fallback. For example, the first chunk of a stream with S = 4,096
and C = 4,093 is coded by its lane (C + 2 < S), but goes out stored since C + 6 is not less than S + 3, and counts
one in CHUNKS_STORED and one in CHUNKS_FALLBACK.

STORE_ALL and CLEAR_ERRORS reach the core through two-flop synchronizers. CLEAR_ERRORS is a level: while the core
sees it at 1, ERRORS is held at 0 and errors that occur are not recorded. The counters are not affected by it.
Counters are 16 bits wide, wrap, count every event even when several arrive in one cycle, and are cleared with
ERRORS by a core reset. In the ECO 2 revisions CHUNKS_BAD and PROTOCOL_ERRORS saturate instead of wrapping: each
stops at 0xFFFF, and a PROTOCOL_ERRORS sum past 0xFFFF in one cycle (up to three events may arrive together)
leaves 0xFFFF, so that a burst of errors never reads as few or none. Both still clear on a core reset. The other
counters (CHUNKS_IN, CHUNKS_OUT, CHUNKS_STORED and CHUNKS_FALLBACK) still wrap.

CORE_READY is 1 while the core domain is out of reset. It comes from the core through a two-flop synchronizer.
BUSY is 1 while a lane or the packer holds a chunk. BUSY is 0 when only bytes of an open stream wait for its next
chunk. STREAM_OPEN is 1 from the first raw beat of a stream until the packer has taken its end marker. BUSY stays
1 until that beat has been transferred.

Snapshot
--------

STATUS bits 2:1, ERRORS and the counters (CHUNKS_FALLBACK included) reach the ring through a snapshot. The core
loads them into held registers and raises a request, the ring side takes the held data two ring_clk edges after the
request rises and raises an acknowledge, the core drops the request and the ring side drops the acknowledge. Then
the cycle repeats. A read returns the last completed snapshot, so it lags the core. A value that has stayed
unchanged in the core for 16 ring_clk periods is the one that a read returns, and after a core reset this holds from
24 ring_clk periods after the reset ends.

Resets
======

Each reset is asynchronous and active low, and is synchronized by two flops in its own domain. It must be held
low for at least four cycles of its clock. Each may be asserted alone and at any time. In scan_mode the
synchronizers are bypassed and the reset pins act directly.

Core reset
----------

The core's ready and valid outputs go low by the third core_clk edge after core_rst_n falls, and transfers may
complete up to that edge. While the core is in reset, raw_tready, tok_tready, tok_lane_ready and out_tvalid are low.
A core reset loses every chunk in flight, including bytes of an open stream not yet sent, and empties the token
queues. It clears the counters and ERRORS, and sets every lane's free slots to eight. The next chunk after the reset
is chunk 0 of a new stream, so the match finder and the DMA engine must share core_rst_n with the block. A partner
that missed the reset makes the block's first chunks bad, but once its chunk numbers meet the block's, its tokens
are checked against other chunks' bytes, and the output is not assured to decode until both are reset.

Take edge 1 as the first rising edge of core_clk at which core_rst_n is sampled high. The synchronized reset ends
after edge 2, and the ports then stay closed for three more cycles while the control synchronizers refill, so
the first chunk never sees their reset values. The lanes and the packer register the synchronized reset once
more and leave reset a cycle after the core, after edge 3, which is inside this hold-off. No transfer completes
before edge 6. raw_tready, tok_tready and every bit of tok_lane_ready are high in the cycle after edge 6 at the
latest, so with the match finder ready the first raw beat and the first token transfer by edge 7.

The ring node keeps working through a core reset. CONTROL keeps its value. Reads of the snapshot registers
return the last snapshot from before the reset, and CORE_READY reads 0. The held registers of the snapshot are
not cleared by a core reset, and after it the core keeps the request low and the held data unchanged for 32
core_clk cycles, counted from the end of the synchronized reset, and until it sees the acknowledge low.

Ring reset
----------

While the ring node is in reset, ring_out_valid is low and input is dropped. ring_out_valid is low by the third
ring_clk edge after ring_rst_n falls. A ring reset alone returns CONTROL to
0, so the core sees STORE_ALL = 0 and CLEAR_ERRORS = 0 once the synchronizers have passed it, and clears the
snapshot registers to 0 until the next snapshot completes. Compression goes on. Frames in flight through the
node are lost, so the ring master must repeat a frame that does not come back.

Take edge 1 as the first rising edge of ring_clk at which ring_rst_n is sampled high. The synchronized ring reset
ends after edge 2, and the node works from edge 3. It ignores its input, and forwards nothing, until it samples
ring_in_valid low at some edge from edge 3 on. Frames whose first byte comes after that edge are handled
normally. A frame that is already running at edge 3 is dropped whole, which keeps the node from parsing a frame
cut by the end of reset from its middle. A frame whose B0 is sampled at edge 1 is therefore dropped, and the
frame after the next idle cycle is executed.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Ring write of CONTROL near a chunk boundary
     - Every chunk uses one STORE_ALL value for all its beats. A chunk whose first beat is accepted two ring_clk
       periods or more after the edge that samples B3 uses the new value. An earlier chunk whose first beat
       still waits in the ingress for its lane may use either value. A test that needs a fixed outcome writes
       CONTROL while the raw stream is idle.
   * - Error in the cycles around a change of CLEAR_ERRORS
     - An error in a cycle where the core sees CLEAR_ERRORS at 1 is not recorded in ERRORS. Within two ring_clk
       periods of the write that sets or clears the bit, either outcome is correct. The counters count the
       error in every case.
   * - Ring read while the core is in reset
     - Returns the last snapshot from before the reset, with CORE_READY = 0. ID, REVISION, LANES and CONTROL read
       normally.
   * - Ring read against a snapshot update
     - The order is free. The read returns the old or the new snapshot, and both bytes of one register come from
       the same snapshot. Two registers read in separate frames may come from different snapshots.
   * - Two lanes finish in one cycle
     - The order is free. The packer sends the chunks in arrival order whichever finished first.
   * - Token for a lane while its chunk is being released
     - The order is free. A token of the lane's next chunk waits before the release and is consumed after it. A
       late token of the released chunk is discarded either way: as the ended chunk's own before the release, and as
       older after it.
   * - Raw beat and token of the same lane in one cycle
     - The order is free. Both are accepted, and tokens may run ahead of the raw beats or behind them.
   * - Token overrun and a token for another lane
     - Tokens keep their order on the port. The later token waits behind the held one.
   * - Several error events in one cycle
     - Every event is counted, so PROTOCOL_ERRORS may rise by more than one in a cycle.
   * - Core reset during a snapshot handshake
     - The held data stay unchanged through the reset and for 32 core cycles after it. The ring side either
       completes the snapshot with the data from before the reset or does not take it. Either way reads return
       a whole snapshot, and the handshake resumes once the core sees the acknowledge low.
   * - Ring reset during a snapshot handshake
     - The acknowledge and the ring copies are cleared. A core that waits for the acknowledge gets it once the
       ring side sees the request again, and a core that waits for it to fall sees it low. The next snapshot
       refills the registers.
   * - Frame that arrives during or right after a ring reset
     - Dropped whole and not forwarded, as in the ring reset section.
   * - Core reset and ring reset together
     - Each domain behaves as for its own reset. CONTROL returns to 0 and the core starts a new stream.
