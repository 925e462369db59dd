Recording run of release 1.9, the lane's discard of an ended chunk's tokens laid out again
==========================================================================================

Run r28 is ``make signoff SIGNOFF_FLAGS=--record`` once from a fresh clone of 7e3a7b5 beside the shared folders,
with ``build/`` a link to an empty folder, 2,707 s. For each revision, side by side: release 1.9's flow from
synthesis at four threads, its views and own checks, then ``signoff run --record`` at seven cores. Its figures
went to ``runs/signoff.csv`` and the finished DEFs' MD5s to ``runs/r19.md5`` (commit 461ca2b). The same DEFs
came out of the working checkout's build before it, so the flow repeats.

Result lines::

    RECORD base r19 DEF md5 8528f1c23962e5dfa1b6812237408f6f
    RECORD drop r19 DEF md5 adb1addff113e7e426f565509368cfd9
    SIGNOFF PASS lze-r19-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-r19-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: 2707 s, PASS

Own checks, both layouts, all PASS: flow results (no unlisted miss), clocks (32.0 ps base, 39.2 ps drop, no
listed miss), SLVT (16.20% base, 16.25% drop), the floorplan check with the spare figures (76.54 um2; farthest
logic cell 23.44 um base, 23.32 um drop) and the pin contract against ``r18/outline_pins.def`` (0 faults), scan
shift of 16 chains, equivalence, the four-state reset check, the status wrap, the SRAM access check, the gate
check (373 gates) and the leveling's two bad inputs (both refused). Utilization at placement start is 57.14%
(base) and 58.57% (drop, its listed miss).

The stall
---------

A match finder with one token queue in a fixed port order, holding its head token until its registered copy of
that lane's tok_lane_ready is high, sent chunk 0's and chunk 1's tokens interleaved. With release 1.8's lane,
chunk 1 ended bad at its broken token, its later tokens carried lane 1's own chunk number and waited in lane 1's
queue until the packer had sent chunk 1. With fewer than four free slots tok_lane_ready[1] stayed low, the
match finder's head was one of chunk 1's tokens, chunk 0's remaining tokens waited behind it, and chunk 1 could
only be sent after chunk 0. An early tok_tlast, and twelve tokens after a good chunk's tok_tlast, stalled it the
same way. The lane now pops and discards a head token of its own chunk once the walk is done, while it holds
the chunk (its state not idle).

Before the run
--------------

On the working checkout, not recorded:

- Both revisions went through the flow once with no setting changed (about 5 minutes each at four threads) and
  gave the DEFs above. The flow's own extraction gave setup at SS of +18.5 ps (base) and +5.4 ps (drop), and
  hold at FF of +5.4 and +5.9 ps; no ECO stage beyond the flow's own was needed.
- ``scripts/release_r19.sh`` with ``--record`` at five cores per revision, on the bench before run ``one_queue``
  was added: every own check passed and both sign-off runs gave SIGNOFF PASS (30 passed, record not
  applicable), with the same setup, hold, power and IR figures as this run.
- With the discard's idle exclusion taken out (``tests/faults/r19_idle_discard.patch``, base, each bench run
  alone with ``make R19=1 FAULT=... BENCH_TEST=NAME bench-test``), runs basic, stored and bad gave wrong output
  bytes ("case basic: output byte 12094 is 02, expected a0", "case stored: output byte 4924 ...", "case bad:
  output byte 4968 ..."), streams stalled in case ``tokens_first`` ("stuck at beat 319 of 319, token 1261 of
  1261, output byte 0 of 2388") and fallback stalled ("stuck at beat 849 of 1008"). Overrun, backpressure,
  ring, core_reset, ring_reset, reps and workload passed. This is review case T6.

Figures
-------

Setup and hold are the sign-off command's over all paths, those through the SRAM included, and rest on the SRAM's
typical view with the 10% stand-in derate on its checks, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9 base
     - Release 1.9 drop
     - Release 1.8 base (r26)
     - Release 1.8 drop (r26)
   * - Setup at SS, func, 0.800 ns (sign-off, estimate)
     - +22.7 ps (out_tready into the output skid)
     - +14.6 ps (a probability output register into the range coder's bound)
     - +15.8 ps
     - +9.7 ps
   * - Hold at FF, every mode (sign-off, estimate)
     - +5.3 ps (a token check scan link, kind[3] to count[10] of lane 2)
     - +5.3 ps (out_tready into the output skid)
     - +5.3 ps
     - +6.5 ps
   * - Scan shift setup at SS (sign-off)
     - +507 ps
     - +537 ps
     - +521 ps
     - +549 ps
   * - scan_en in shift, worst setup at SS and hold at FF into core_clk (``make R19=1 scan-enable-report``)
     - +7,602 ps, +31.2 ps over 15,499 endpoints (373 clock gates)
     - +7,591 ps, +38.4 ps over 15,787 endpoints (373 clock gates)
     - +7,581 ps, +25.2 ps
     - +7,596 ps, +33.3 ps
   * - Port holds at FF, both modes: out_tready, raw_tdata, tok_tdata (``scripts/slack_classes.py``)
     - +13.6, +28.7, +27.0 ps
     - +5.3, +18.5, +18.5 ps
     - +11.4, +18.0, +18.6 ps
     - +8.0, +17.4, +15.7 ps
   * - Sign-off's port reference at SS and FF
     - lane 4 rep0 register 338.3 ps; lane 4 sequencer kind 223.2 ps
     - packer wait_low 322.6 ps; lane 1 token queue entry 212.0 ps
     - 336.9 ps; 222.6 ps
     - 340.4 ps; 224.7 ps
   * - Power, workload run at TT (sign-off, estimate)
     - 159.96 mW
     - 160.64 mW
     - 160.44 mW
     - 160.43 mW
   * - Static IR drop, worst rail (sign-off, estimate)
     - 0.422%
     - 0.498%
     - 0.614%
     - 0.628%
   * - core_clk insertion and skew at SS, project's clock check on extraction
     - 370.8 ps, 32.0 ps
     - 360.6 ps, 39.2 ps
     - 377.8 ps, 44.6 ps
     - 378.4 ps, 36.8 ps
   * - core_clk insertion and skew at FF, project's clock check
     - 244.9 ps, 24.9 ps
     - 233.3 ps, 26.7 ps
     - 246.7 ps, 27.4 ps
     - 246.9 ps, 25.6 ps
   * - Tree stage's leveling target on its estimates; floor
     - 378.2 ps; 14.8 ps
     - 356.3 ps; 17.2 ps
     - 376.2 ps
     - 382.6 ps
   * - SLVT share of cells
     - 16.20%
     - 16.25%
     - 13.72%
     - 17.27%
   * - Worst gate enable at the gate, setup at SS and hold at FF (flow's extraction, ``make R19=1 gate-report``)
     - bank +99.7, +65.2 ps; skid +60.6, +68.2 ps
     - bank +88.2, +68.6 ps; skid +76.2, +80.5 ps
     - bank +111.4, +65.9 ps; skid +92.1, +69.3 ps
     - bank +110.3, +59.1 ps; skid +95.6, +66.3 ps
   * - Coverage, lines and branches (sign-off)
     - 97.97%, 95.47%
     - 99.90%, 98.92%
     - 97.97%, 95.47%
     - 99.90%, 98.92%
   * - Mutants, all and control (sign-off)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Cell area; frozen ports, pins, pin order, outline; lane chunk cycles
     - 12,175 um2; 0 changes; 74,296
     - 12,548 um2; 0 changes; 74,296
     - 12,130 um2; 0 changes; 74,296
     - 12,591 um2; 0 changes; 74,296

The gate enable figures, the scan_en figures and the port reference are from the working checkout's build, whose
DEFs equal this run's. The leveling's error after leveling stays up to about 15 ps on some bank roots in both
revisions (8 ps acceptance), as in releases 1.7 and 1.8. Coverage equals release 1.8's to the listed digits; why the
discard's new term and cases did not move it was not looked into.

Mutant survivors are the six of release 1.5's set, in both revisions: the snapshot's ``~core_ack`` stuck at 1,
``load_done`` stuck at 0, ``prob_init_busy`` stuck at 0, the lane gate's enable stuck at 1 (twice) and
``raw_read`` stuck at 1. Each has its test outside the bench in CI, as before. No survivor lies in the token
check or the discard.

The bench's run one_queue (T5)
------------------------------

Run ``one_queue`` follows run ``bad`` in one simulation (``+test=bad +then=one_queue``), since the sign-off
command refused a thirteenth bench run ("13 runs (at most 12)"). Its three cases come from
``model/gen_cases.py`` (seed 1401): chunk 0 of 3,998 bytes in 87 tokens on lane 0, chunk 1 of 1,727 bytes in 65
tokens on lane 1, interleaved token by token at the port, then chunks 2 to 10 of 200 to 500 bytes, the last
ending the stream. Chunk 1 has token 3 made a match with length field 272 (``one_queue_bad_token``), tok_tlast on
token 2 (``one_queue_early_tlast``), or twelve more tokens after its tok_tlast (``one_queue_extra_tokens``). The
bench fails a case in which the head token never waited for its lane; it waited 39,070, 39,070 and 39,409 cycles.

``make R19=1 bench-one-queue`` passes on both revisions. With release 1.8's lane planted
(``FAULT=tests/faults/r19_ended_chunk_holds.patch``) each case stalls, the same in both revisions::

    watchdog: test one_queue stuck at beat 488 of 553, token 21 of 1133, output byte 0 of 4169 of case one_queue_bad_token
    watchdog: test one_queue stuck at beat 488 of 553, token 19 of 1133, output byte 0 of 4169 of case one_queue_early_tlast
    watchdog: test one_queue stuck at beat 488 of 553, token 143 of 1145, output byte 0 of 2699 of case one_queue_extra_tokens

The three lines came from each case run alone (``+one_queue_case=NAME`` on the simulator's command line, since the
make target passes no extra arguments); the make target stops at the first. Release 1.7's walk in the new copy
(``tests/faults/r19_bad_chunk_waits.patch``) still stalls run ``bad`` at chunk 15 ("stuck at beat 558 of 558,
token 2379 of 2379, output byte 7540 of 8090 of case bad") but not run ``one_queue``. Run ``one_queue`` does not
catch the idle-exclusion fault of T6, which other runs catch (above). The reference model needed no change: its
lanes already drop a chunk's tokens after tok_tlast.
