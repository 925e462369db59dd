========================
Ardara-LZE design review
========================

The plan was checked before design work by working concrete cases through it, and the faults that could be
shown are listed here as DR1 to DR11 with their fixes. Later changes to the architecture were checked the same
way (R1 to R4), and so was ECO 1, the first change after release 1.0 (E1 to E5), the plan of the fast grade
against the released project (F1 to F4), the plan of release 1.3, the spare field and ECO 2 (S1 to S5), and the plan of release 1.4, power recovery (P1 to
P4), the plan of release 1.5, clock gating and a narrower outline (N1 to N4), the plan of release 1.6, a
1.25 GHz grade (G1 to G4), the plan of release 1.7, lane tree leveling at 1.25 GHz (L1 to L3), the plan of release 1.8, bad
chunks that end at once (T1 to T4), and the plan of release 1.9, tokens of an ended chunk (T5 and T6). Tests are
named by their testbench run (``+test=NAME``), and layout checks by the run records that hold them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The properties byte 0x5D means lc = 3. The decoder then keeps eight literal contexts while the lanes code
       one, so every stream with a 0xE0 or 0xC0 chunk fails to decode.
     - high
     - The properties byte is (pb x 5 + lp) x 9 + lc = 0x5A.
     - stored (one stream that starts coded with 0xE0, one that starts stored with 0x01 and then codes with
       0xC0). Every model stream is decoded as raw LZMA2 in the model tests.
   * - DR2
     - A length-two match at distance 4,096 costs 16 decisions and 6 direct bits for two bytes. A legal chunk of
       them needs 76,000 to 82,000 cycles, over the 74,400-cycle limit.
     - high
     - A length-two match must have a distance of at most 128, or the chunk is bad. A literal is then the most
       expensive byte.
     - bad (a good chunk of length-two matches at distances up to 128, and one at distance 129, sent stored
       and counted)
   * - DR3
     - Random bytes pass the store limit near byte 4,026 and the lane stops about 1,240 cycles early, so the
       throughput run never measured the budgeted case.
     - medium
     - The workload sends all-literal chunks from a reduced alphabet that code to just under the store limit.
     - workload (every lane codes all 4,096 literals and sends a coded chunk, FIGURE lane_chunk_cycles)
   * - DR4
     - A chunk coded to 4,094 bytes costs 4,099 bytes as 0xA0 and 4,100 as 0xE0, against 4,099 stored, yet was
       sent coded.
     - medium
     - Store unless the coded size plus its header (5 or 6 bytes) is below the raw size plus 3. The lane stops
       once its coded size cannot come under the raw size minus 2.
     - stored (coded sizes of raw minus 1, 2, 3 and 4, with and without the properties byte)
   * - DR5
     - A match finder that sends raw beats in step with tokens fills the lane's token queue, stalls, and the raw
       load never completes.
     - medium
     - The raw stream never waits for tokens, and the interface says so.
     - tokens_first
   * - DR6
     - Twelve SRAMs (200.6 um) and four 19 um logic columns make a 276.6 um tier before any writer channel, in a
       275 um core. Widening the outline drops utilization to about 38%.
     - high
     - Column widths come from the outline (13 um logic columns, 11 um writer channels), with the local
       densities stated.
     - Trial placement at LANES = 8 in the 57% outline, with each region's density (run r02)
   * - DR7
     - A core reset alone at beat 100 of chunk 5 makes the rest of that chunk chunk 0. Tokens then reach lanes
       that hold another chunk's bytes, every check passes and the output decodes to wrong data.
     - high
     - The match finder and the DMA engine share core_rst_n. Tokens carry the chunk number (16 bits since R2),
       and a mismatch makes the chunk bad.
     - core_reset, bad (tokens with a wrong chunk number)
   * - DR8
     - A ready that promised two free slots is overrun by a match finder that registers it (three tokens in
       flight). tok_tready then falls for every lane, and a lane waiting for the packer can block the tokens of
       the chunk that the packer waits for.
     - high
     - The credit counts tokens in the ingress pipeline, tok_lane_ready means at least four free slots of
       eight, and a violation back-pressures and sets a sticky error.
     - every run (the match finder registers tok_lane_ready and tok_tready must never fall), overrun (rule
       broken, tok_tready falls and the error is seen)
   * - DR9
     - With synchronous reset only, flops behind a closed clock gate miss a core reset. An idle packer keeps its
       stream flags and the first chunk after reset goes out as 0xA0. The control synchronizers show reset
       values to a chunk accepted in the first cycle after reset.
     - high
     - The synchronized reset opens every clock gate, and no port accepts a transfer until the synchronizers
       have refilled.
     - core_reset (reset with the packer and some lanes idle, then a transfer in the first cycle the ports
       allow), and the four-state simulation with no unknown control output after reset
   * - DR10
     - RAM clock pins on the tool's leaf trees arrive 110 to 160 ps before the flops, against a 60 ps skew
       limit, and RVT clock cells put the farthest flops near 450 ps, over the 380 ps limit.
     - high
     - LVT clock cells, one gating level, RAM clock pins hung on leaf-depth branches after tree synthesis, and
       an insertion budget per stage.
     - Clock report of the routed layout at SS over every register and SRAM clock pin (``make clocks``, run
       r03)
   * - DR11
     - At the estimate the sizing rule picks nine lanes, which gives 27 SRAMs against 24 and a lane without a
       pair.
     - medium
     - LANES minimizes the sum of the relative errors in placed instances and in SRAM count.
     - First-synthesis record with N and the figure for each candidate (run r01)
   * - R1
     - A ring frame cut by the end of ring_rst_n was parsed from its middle, so a data byte could be taken as a
       command and write a register.
     - high
     - Frames are unbroken runs of valid bytes separated by an idle cycle. After reset the node ignores its
       input until it has sampled ring_in_valid low.
     - ring (a ring write started in the first cycle after the ring reset ends is dropped whole)
   * - R2
     - A misplaced tok_tlast shifted a lane's tokens for good, and with a 4-bit chunk number a second one could
       realign the lane onto the wrong chunk's bytes and corrupt data silently.
     - high
     - The chunk number is 16 bits. Older tokens are discarded, and a newer token ends the current chunk as bad
       and stays queued.
     - bad (a chunk with an early tok_tlast, whose later chunks in the same lane must go out coded), basic
       (the rounds case does the same in every lane, and ends a chunk in every lane with a newer token)
   * - R3
     - A core reset changed the snapshot handshake's held data while ring_clk was capturing it, so a read could
       return a mix of two snapshots.
     - medium
     - The held-data registers are not reset by core reset, and after a core reset the request stays low for
       32 core cycles, more than four ring_clk periods.
     - core_reset (a core reset during ring traffic, followed by a snapshot check)
   * - R4
     - The plan passed each chunk its stream offset modulo 4 for the position state. Every chunk starts with
       fresh probabilities, so a constant offset only renames the four pos_state contexts and the coded bytes
       do not change. The offset logic served no function.
     - low
     - The lanes code pos_state from the position inside the chunk, and the load bus carries no offset.
     - Model tests (a chunk coded at each offset gives the same bytes, and every stream decodes)
   * - E1
     - REVISION carrying the ECO level (0x0011, 0x0012) sends the bench's reps run down the drop's case for the
       ECO base, and firmware that enables rep1 to rep3 on REVISION = 2 would leave them off on the ECO drop.
     - high
     - REVISION keeps 1 and 2. The ECO level is a register of its own at 0x06, which release 1.0 reads as 0.
     - fallback, ring and core_reset on both ECO revisions (REVISION, ECO and CHUNKS_FALLBACK read), reps (its
       case chosen by REVISION)
   * - E2
     - A sign-off configuration that names release 1.0's design file compares the patched layout with the
       released RTL (rtl check) and the released bench (REVISION read, gate simulation), and cannot pass.
     - high
     - Each ECO revision has its own design file, made by make from the patched copy, and its own sign-off
       configuration with the same limits.
     - Sign-off of lze-eco-base and lze-eco-drop (rtl, equiv, bench and gatesim on the patched RTL and bench)
   * - E3
     - A STORE_ALL chunk reaches the packer's record as stored and not bad, exactly like a stopped chunk, and a
       lane's coded verdict differs from the packer's for the first chunk of a stream with 4,093 coded bytes of
       4,096. A new field in the middle of the record would rename about 136 released registers and fail the
       frozen placement and clock tree.
     - high
     - The lane's STORE_ALL bit travels with its status (bit 29) to the packer's record (bit 71), both at the
       top, and the packer counts a fallback from its own verdict.
     - fallback (the 4,096 and 4,093 first chunk, stopped chunks, STORE_ALL, bad and bad STORE_ALL chunks),
       frozen placement and clock tree in the ECO sign-off
   * - E4
     - A wrap of a 16-bit chunk counter needs about two million core cycles, 26 times the workload run.
     - low
     - The wrap is tested on the status block alone.
     - ``make ECO=1 status-wrap`` (65,539 fallback pulses, then a core reset), which fails with the counter
       made to saturate (sign-off faults)
   * - E5
     - The default eight-thread flow gives another layout than the recorded four-thread one, and the thread
       count is not a stage input, so a start database built by a plain ``make finish`` would fail the hash
       check.
     - medium
     - The ECO stage builds its start database at four threads and refuses one whose DEF hash differs from the
       recorded one.
     - Run r10 (a start database whose DEF differs from the recorded one is refused), release run r11 (both
       start databases built at four threads pass the check)
   * - F1
     - Area at the start of placement: the base started at 56.98% and the floorplan check fails more than one
       point off 57%, so about 1.5% of cell area is in hand (ECO 1 took part of it). Synthesis pushed 83 ps
       harder could spend it in the frozen outline.
     - high
     - An area budget in the plan (Fast grade, Area budget): the base within the floorplan check's window, the
       drop's listed miss as it stands; speed from Vt swaps and repair after the start of placement, which the
       start figure does not count. A miss would get a pending key of the grade's own.
     - The floorplan check on both grade layouts (``make GRADE=fast check``, run r12)
   * - F2
     - Released layouts drifting unseen: CI compared only release 1.0 base's DEF (through the ECO start check);
       release 1.0's drop and release 1.1's finished DEFs were compared nowhere, while the grade edits shared
       scripts (clock tree, hold repair, settings, constraints, the route gate).
     - high
     - Release 1.1's finished MD5s are recorded beside release 1.0's (``eco/finished.md5``). CI compares every
       released DEF it builds (release 1.0 base and drop, release 1.1 base), and ``make signoff`` compares all
       four, with ``scripts/check_md5.py``; a mismatch fails.
     - ``tests/test_check_md5.py`` (a changed, a missing and a mis-recorded layout fail), the check on a copy of
       release 1.1's base DEF with one line added (run r12), CI's MD5 lines and the release run's
   * - F3
     - Record rows from another layout: ``--release`` compares figures within 2% of the record, and the flow
       gives another layout at eight threads than at four, so rows from a developer build would judge another
       layout than the release builds.
     - medium
     - The recording run is ``make signoff``'s own build of the grade at four threads, as a numbered run, and
       the grade's finished DEF MD5s (``runs/fast.md5``) are committed beside its rows and checked by the
       release run.
     - Recording run r12, release run r13 (its ``md5: PASS fast grade`` lines)
   * - F4
     - The period in many places: 952 stood in create_clock, the reset bound, the two crossing bounds and the
       route stage's gate, and synthesis, the views and the mode SDCs read the constraint files by fixed
       names. A grade SDC of its own would leave synthesis and the views at 952 ps, and a create_clock alone
       would leave the crossing and reset bounds there.
     - high
     - One period variable (``CORE_PERIOD_NS`` in make, ``LZE_CORE_PERIOD_NS`` to the tools, ``core_period`` in
       ``constraints/lze_period.sdc``), default 0.952 ns, feeding all of these, and set in the grade
       configuration's ``[[mode]] vars``.
     - The sign-off sdc, constrained and exceptions checks of the grade, and its views' SDC read at 0.869 ns
       (runs r12 and r13); releases 1.0 and 1.1 rebuilt with the variable keep their MD5s
   * - S1
     - Spare area on the wrong base: the floorplan check divides cell area by the core outside the SRAMs
       (about 19,500 um2), not the whole core. The fast base starts at 57.58% and the window ends at 58%, so
       0.42 points is about 82 um2; a field of 200 um2 would start the base near 58.6% and fail the check.
     - high
     - The field takes at most 80 um2 as the check counts it, flops at their scan twins' size: mostly x1 and x2
       two-input gates and inverters, extras in turn, 12 flops in a few groups (Plan, Spare cells and ECO 2).
     - The floorplan check with its spare figures on both spare layouts and both ECO 2 layouts (recording run
       r14, release run r15); the check seen to fail on a layout with 17 groups removed and with a budget of
       60 um2 (run r14)
   * - S2
     - Spare flops stop the scan swap and the clock tree: the swap takes every DFFHQN flop and stops on one with
       no clock source or a dont_touch flag, or stitches a clocked spare into a chain; a dont_touch flop stops
       the clock tree builder, and rewiring a dont_touch cell fails.
     - high
     - Spare flops are not dont_touch, hang on core_clk with D tied low, and are skipped by name in the scan
       swap and stitch; combinational spares are dont_touch until the ECO 2 stage frees those it takes.
     - The scan check through 16 chains, the clock report with the 12 spare flops among core_clk's sinks, and
       the ECO 2 stage's log (runs r14 and r15)
   * - S3
     - Released fault patches can't be planted under ECO 2: the fast grade's fault fallback_saturates.patch
       edits eco1.patch at the status counters, which eco2.patch changes around, so eco2.patch is rejected in
       the faulted copy and the fault crashes instead of failing.
     - medium
     - The ECO 2 configurations have faults of their own, written as patches of eco2.patch
       (``tests/faults/eco2_fallback_saturates.patch``: CHUNKS_FALLBACK saturates;
       ``tests/faults/eco2_bad_wraps.patch``: CHUNKS_BAD wraps), besides the reset fault.
     - The faults check of lze-eco2-base and lze-eco2-drop (runs r14 and r15)
   * - S4
     - Saturation breaks the stored-chunk identity: after 65,536 bad chunks and one fallback, CHUNKS_STORED
       reads 1, CHUNKS_BAD 0xFFFF and CHUNKS_FALLBACK 1, so firmware that uses the identity derives a
       STORE_ALL chunk that never was.
     - medium
     - The interface document (in eco2.patch) says that the identity holds only while CHUNKS_BAD is below
       0xFFFF, that two counters saturate, and that ECO reads 2.
     - The status unit's bench in ECO 2's copy: CHUNKS_BAD driven to 0xFFFF and past it, with the documented
       relation checked (STATUS-WRAP verdicts), and the model test of the same case (``tests/test_model.py``
       in ECO 2's copy)
   * - S5
     - ECO 1's patch stage can't make a metal-only change: it copies whole cones in synthesis' cell types (367
       cells for 16 registers) and stops on a spare layout, whose spare flops' D pins are endpoints missing
       from the resynthesized netlist.
     - medium
     - A gate-level change in the spare types, generated from the finished spare layout and committed as
       ``eco/eco2_VARIANT.eco``, applied by ``flow/eco2.tcl``, which refuses any cell change; sign-off's
       equivalence against the patched RTL is its proof.
     - SIGNOFF of lze-eco2-base and lze-eco2-drop with base_layers kept (runs r14 and r15)
   * - P1
     - The raw RAM is read twice per literal (its own row in FETCH_CURRENT and the match row in FETCH_MATCH),
       so a workload lane makes 256 writes and 8,192 reads, one access in nine cycles rather than one in
       eighteen. Behind a gate the raw RAM still takes about 0.34 mW, and the block lands near 166 mW rather
       than 164 mW. The first power table also counted the SRAMs' leakage twice.
     - medium
     - The plan's estimate counts both reads and the SRAMs' leakage once. Reading the match row only for a
       literal after a match is an RTL option worth about 1.4 mW, not taken in release 1.4.
     - The sign-off power check's figures and the per-part table of each low-power layout beside release 1.3's
       (``scripts/power_table.py``, runs r16 and r17)
   * - P2
     - Two gates in series: the raw and coded RAMs run on their lane's gated clock, so a RAM gate behind the
       lane gate is hung as a leaf of the lane's tree, sized up and given a leaf tree of its own, and its RAM
       arrives near 390 ps, over the 380 ps insertion limit and about 100 ps after the earliest register.
     - high
     - One gate on any clock path. Each RAM gate takes the lane's ungated clock from the spine tap of the
       lane's pair and ANDs the lane gate's enable into its own. The bank gates of the ingress skids are on the
       ungated clock.
     - The clock report with every gated SRAM clock pin among the sinks (``make LP=1 clocks``), and sign-off's
       clocks and gating checks on lze-lp-base and lze-lp-drop (runs r16 and r17)
   * - P3
     - The base starts over the utilization window: 57.95% plus ECO 2's gates and 16 RAM gates is about
       58.02% before any bank is gated, and a synchronously reset bank frees 0.03 to 0.06 um2 a bit, not 0.12.
     - high
     - One area ledger at placement start, kept against 58.00%. The ingress skids (about 430 bits, no reset)
       are gated first, and no write data is held.
     - The floorplan check on both low-power layouts, with the ledger in the run record (runs r16 and r17)
   * - P4
     - The tree stage takes every SRAM clock pin off before the leaf trees and moves every gate to the mean
       place of its loads, so a RAM gate, whose only load is that pin, has no loads and the stage stops. Past
       that it would be sized and hung as a lane gate and its RAM would arrive about 100 ps early.
     - medium
     - The low-power tree stage (``power/cts.patch``) tells RAM gates from register gates by their one load,
       places each beside its lane gate, copies the lane tree's buffer levels behind it and levels the RAM
       against its lane's registers with buffers behind the gate, which toggle only on an access.
     - The tree stage's log (one line a RAM with its buffers, arrival and lane mean) and the clock report with
       the SRAM clock pins' arrivals (runs r16 and r17)
   * - N1
     - The tree stage takes every gate named after a lane for that lane's gate, sizes it to ICGx4, clamps it into
       the channel and wires it to the spine. Some 550 bank gates would make about 570 spine pins, where 33 gave
       424 ps insertion and 125 ps skew. A bank of about 16 bits is one level behind its gate where the unit
       gate's registers are about three, so the bank branches arrive early, and delay ahead of a gate toggles
       every cycle.
     - high
     - The narrow tree stage (``narrow/cts.patch``) tells bank gates by name, hangs them with the SRAM gates on
       their pair's gate buffer under a tool-built tree, so the spine keeps 18 pins, and levels bank branches
       behind their gates. Banks whose spread registers the tree cannot reach within the insertion limit keep
       their multiplexers.
     - The tree stage's log (gates by kind, spine pins, tree buffers above the gates, leveling per branch), the
       clock report with every gated sink (``make NARROW=1 clocks``) and the power table's clock tree row
       beside release 1.4's (run record of release 1.5)
   * - N2
     - 529 of the 556 banks have the synchronized core reset in their hold condition, so the reset joins nearly
       every gate's enable, which must settle at the gate's clock pin 70 to 110 ps before the bank's D pins.
       The flow also timed scan_mode free where sign-off holds it at 0.
     - medium
     - Payload registers qualified by a valid bit, a count or a pointer drop their reset. Each lane and the
       packer take their resets and gate enables from a register of their own on the ungated clock, and leave
       reset a cycle later, inside the hold-off. The functional view holds scan_mode at 0 from synthesis on.
     - The four-state reset check, the bench's core_reset, ring_reset and first-cycle runs, and sign-off's
       gating setup items with the worst bank gate named (run record of release 1.5)
   * - N3
     - The low-power configurations freeze ports, pins, pin order and outline. A die at most 282.5 um wide moves
       the east edge and all 147 east pins, so a copied configuration fails the frozen check.
     - medium
     - The narrow configurations keep ports, pin order and pin shapes except the pins that move with the east
       edge and the south column, with the reason. The floorplan check holds the height, the west pins' places
       and the east pins' heights.
     - Sign-off's frozen item on both narrow layouts, and the floorplan check's pin contract, seen to fail on a
       moved west pin (run record of release 1.5)
   * - N4
     - Each bank gate in a lane or the packer needs an AND2 for the unit's enable beside its ICGx1, so a gate
       costs about three multiplexers, and small banks with a reset lose area.
     - low
     - The per-bank ledger counts the ANDs, and banks are chosen from it rather than by width.
     - The bank census (``scripts/bank_census.py``) and the area ledger by unit at placement start
       (``scripts/area_by_unit.py``) in the run record of release 1.5
   * - G1
     - The 1.25 GHz plan counted shorter lane trees as setup margin. On the worst bound path launch and capture
       share the spine and the lane gate, and reconvergence credit (37.6 ps base, 40.1 ps drop) cancels all but a
       few ps of the tree, while the probability RAM's loop launches and captures at one pin. Sign-off times the
       ports from the register nearest the mean arrival, and 78% of the sinks are in the lanes, so one lane
       level less would take the out_tready, raw_tdata and tok_tdata holds to zero or below.
     - high
     - The tree is an insertion lever only. The grade keeps release 1.5's tree stage as it is; a change to the
       lane trees would move the packer and ingress trees with it and level every gated branch again.
     - Sign-off's reference line and port items, FF hold on out_tready, raw_tdata and tok_tdata in both modes
       (``scripts/slack_classes.py``), the reconvergence credit on the two worst paths
       (``flow/class_paths.tcl``) and the clock check (``make G125=1 clocks``), in the run record of release 1.6
   * - G2
     - The drop's out_tready endpoints that fail at 800 ps are mostly out_data, which loads on ~out_valid |
       out_ready, and the stream must hold out_tdata while out_tvalid is high and out_tready low. A registered
       ready costs a bubble a beat, about 257 cycles a chunk, over the 74,400 lane chunk cycles.
     - high
     - out_tready stays in the output register's 145 load enables. Only the skid entry may load on the input
       handshake alone, and out_data closes by moving its hold cells off the shared nets, by Vt and by
       placement.
     - The bench's lane chunk cycles under back-pressure, and sign-off setup on the output skid's registers with
       FF hold, in the run record of release 1.6
   * - G3
     - The base starts at 56.99% in an outline that cannot grow, with about 177 um2 to 58.00%. An update for every
       slot of the probability row is some 320 to 480 um2, which puts the base at about 58.8 to 59.7%.
     - high
     - Every RTL lever is weighed against the area ledger at 58.00% before it is taken, and the hold cells on the
       RAM path (79.1 ps in the base) go first, since they cover its -23 ps.
     - The floorplan check's utilization at placement start on the 1.25 GHz base, and the area ledger by unit
       (``scripts/area_by_unit.py``), in the run record of release 1.6
   * - G4
     - The class table gave the base's worst RAM path and its hold cells for both revisions. The drop's worst
       RAM path is -29.2 ps at 800 ps with 68 endpoints failing, and carries one hold cell, not two.
     - low
     - The plan's tables give each revision's count and worst per class, and the hold cells on each revision's
       worst paths.
     - The drop's worst write-data paths with their hold cells counted (``flow/class_paths.tcl``), before and
       after, in the run record of release 1.6
   * - L1
     - Release 1.6's leveling kept a step if the branch ended nearer its target. In the base's log lane 5 went
       from 23.6 ps early to 9.5 ps late, lane 3 from 21.0 ps early to 18.1 ps late and lane 0 from 20.7 ps
       early to 19.6 ps late: each is nearer, so each is kept and the base stays near 66.9 ps. Branches without
       a step moved 4 to 11 ps between rounds, so one before-and-after pair is noisy.
     - high
     - One numeric target per revision, written to the log. Each root tries no step, a BUFx2, a BUFx4 and both,
       measured after a detailed placement with every other cell locked, keeps the smallest error among the
       options that end no more than 8 ps late, and is accepted within 8 ps either way.
     - The tree stage's log of the target, each root's options and its chosen steps for both revisions, and the
       clock check on extraction (``make G125B=1 clocks``), in the run record of release 1.7
   * - L2
     - Lane roots cannot reach the sinks that set the extremes. Bank and SRAM gates hang on their pair's gate
       buffer tree at the spine tap, and bank leveling only adds delay. Lane 0's byte FIFO banks have no
       leveling buffer and are the latest branches on the stage's estimates; the taps differ too (per-unit reset
       registers of lanes 2 and 3, the ungated packer control and west bus branch).
     - high
     - Every branch kind is leveled with the same steps (tap buffers, pair gate trees, lane roots, bank, SRAM and
       skid gates). A gated branch far over the others has its part of the tree rebuilt. The stage prints the
       floor before it chooses a target and stops over 42 ps, and levels on estimates that read the extraction
       rules. One leveling of the roots on the extracted arrivals is allowed after routing.
     - The floor, rebuild and target lines of the tree stage, and the clock check's earliest and latest sinks and
       per-lane medians on both layouts (``scripts/clock_report.py --groups``), in the run record of release 1.7
   * - L3
     - Sign-off's port reference is the register nearest the mean arrival at each corner. Bringing the late
       lanes down 21 to 29 ps would move the mean about 10 ps at SS and 4 to 7 ps at FF, and take out_tready's
       FF hold from +6.5 ps to between +2.7 and -0.1 ps; its setup of about +20 ps is under the hold rule's
       50 ps floor, so no hold cell can go in.
     - medium
     - Every branch, the packer's and the output skid's included, goes to one target, so the skid registers move
       with the reference. The tree stage computes the mean and the reference on the new arrivals at both
       corners and refuses a result with out_tready's hold at the fast corner under +5 ps.
     - Sign-off's reference line and the port holds of out_tready, raw_tdata and tok_tdata at FF in both modes,
       before (release 1.6) and after, in the run record of release 1.7
   * - T1
     - A chunk whose tokens cover it exactly with no tok_tlast on the last stays in its walk, since no later
       token of it can pass p + n <= S, until a newer token arrives. With tokens behind the raw beats that token
       waits behind the next chunk's raw beats, which wait for this lane, so the block stalls until a core reset.
     - high
     - The walk ends as bad at a good token without tok_tlast that brings p to S. The remaining tokens are
       discarded (T5).
     - bad (case ``missing_tlast``, tokens after raw beats); release 1.7's token check stalls it
       (``tests/faults/r18_bad_chunk_waits.patch``, in CI)
   * - T2
     - After a violation the lane drained its chunk's tokens up to tok_tlast, so a violation in a chunk without
       tok_tlast stalled the block the same way.
     - high
     - The walk ends as bad at the violation.
     - bad (case ``missing_tlast_kind``, and chunk 15 of case ``bad``, whose last token runs past S without
       tok_tlast)
   * - T3
     - The SRAM's setup and hold checks stayed at the typical 50 ps at both corners, and figures through the SRAM
       were not marked as estimates.
     - medium
     - Both checks are derated by 10% the pessimistic way in the constraints, and the documents give those
       figures as estimates.
     - Sign-off's setup and hold at SS and FF on both revisions, in the run record of release 1.8
   * - T4
     - Sign-off's shift mode held scan_en at 1, so no path from scan_en was timed.
     - medium
     - Shift leaves scan_en free with its 2 ns budget at the 10 ns shift period, its paths into the ring node
       bounded to one shift period.
     - Sign-off's shift setup and hold on both revisions, in the run record of release 1.8
   * - T5
     - A match finder with one token queue sends chunk 0's and chunk 1's tokens interleaved. Chunk 1 ends bad at
       token 2, and its later tokens carry the lane's own number, so they wait in lane 1's queue until chunk 1 is
       sent. Once lane 1 has fewer than four free slots its tok_lane_ready stays low, the queue's head is one of
       chunk 1's tokens, chunk 0's remaining tokens wait behind it, and chunk 1 can only be sent after chunk 0.
       The block stalls until a core reset. An early tok_tlast, and extra tokens after a good chunk's tok_tlast,
       stall it the same way.
     - high
     - Once the walk is done, the lane pops the head token of its own chunk while it holds that chunk, and
       discards it.
     - one_queue (a broken token, an early tok_tlast, twelve tokens after tok_tlast); release 1.8's lane stalls
       it (``tests/faults/r19_ended_chunk_holds.patch``, in CI)
   * - T6
     - walk_done stays set in the idle state after the packer has sent the chunk, when the lane's number is
       already its next chunk's. A discard on walk_done alone would drop the next chunk's tokens that arrive
       before its raw beats.
     - high
     - The discard requires the lane to hold its chunk (state not idle).
     - basic, stored and bad (wrong output bytes), streams (case ``tokens_first``) and fallback (both stall),
       each failing with the idle exclusion taken out (``tests/faults/r19_idle_discard.patch``, run once on the
       base's copy, run record of release 1.9)
