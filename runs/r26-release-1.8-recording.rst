Recording run of release 1.8, the token check's repair laid out again
=====================================================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--record`` once from a fresh clone of de5178c beside the shared folders,
with ``build/`` a link to an empty folder, 2,046 s. For each revision, side by side: release 1.8's flow from
synthesis at four threads, its views and own checks, then ``signoff run --record`` at seven cores. Its figures
went to ``runs/signoff.csv`` and the finished DEFs' MD5s to ``runs/r18.md5`` (commit 96d6f1a). The same DEFs
came out of the working checkout's build before it, so the flow repeats.

Result lines::

    RECORD base r18 DEF md5 ea127841b0296f954fef0ed2327f289e
    RECORD drop r18 DEF md5 5e18327be4e06bd79660860058d1a8fb
    SIGNOFF PASS lze-r18-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-r18-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: 2046 s, PASS

Own checks, both layouts, all PASS: flow results (no unlisted miss), clocks (44.6 ps base, 36.8 ps
drop, no listed miss), SLVT (13.72% base, 17.27% drop), the floorplan check with the spare figures (76.54 um2;
farthest logic cell 23.44 um base, 23.41 um drop) and the pin contract against ``r18/outline_pins.def`` (0
faults), scan shift of 16 chains, equivalence, the four-state reset check, the status wrap, the SRAM access
check, the gate check (373 gates) and the leveling's two bad inputs (both refused). Utilization at placement
start is 57.08% (base) and 58.65% (drop, its listed miss).

Before the run
--------------

Trials on the working checkout, not recorded, decided three things:

- ``signoff run --early`` on the base's placement failed ``constrained`` with a first shift constraint that gave
  scan_en an input delay on ring_clk as well and false paths between the clocks through it: "core_clk to
  ring_clk: no bound on the paths to u_ring.address[0]$_DFFE_PP_/SE ... and 142 more". False paths take a
  crossing's bound away, so the constraint now bounds scan_en's paths into ring_clk to one shift period with
  ``set_max_delay -ignore_clock_latency``, and the early run passed (19 of 19).
- A ``[[crossing]]`` entry for scan_en in shift failed ``crossings``: "scan_en: matches no crossing that an
  earlier entry has not taken". The check takes scan paths as not searched, so the entry was dropped.
- A whole sign-off run of each revision passed everything but ``record`` (no row yet) and ``exceptions``, which
  read the shift constraint while it was being edited. Its mutants and coverage are those of this run (below).

Figures
-------

Setup and hold are the sign-off command's over all paths, those through the SRAM included, and rest on the SRAM's
typical view with the 10% stand-in derate on its checks, so they are estimates; release 1.7 timed the SRAM's
checks at the typical 50 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 base
     - Release 1.8 drop
     - Release 1.7 base (r24)
     - Release 1.7 drop (r24)
   * - Setup at SS, func, 0.800 ns (sign-off, estimate)
     - +15.8 ps (probability RAM read data into its write data)
     - +9.7 ps (out_tready into the output skid)
     - +21.5 ps
     - +28.5 ps
   * - Hold at FF, every mode (sign-off, estimate)
     - +5.3 ps (a token check scan link)
     - +6.5 ps (a probability register's scan link)
     - +5.7 ps
     - +4.4 ps
   * - Scan shift setup at SS (sign-off), scan_en now free
     - +521 ps
     - +549 ps
     - +484 ps
     - +551 ps
   * - scan_en in shift, worst setup at SS and hold at FF into core_clk (``make R18=1 scan-enable-report``)
     - +7,581 ps, +25.2 ps over 15,499 endpoints (373 clock gates)
     - +7,596 ps, +33.3 ps over 15,787 endpoints (373 clock gates)
     - +7,611 ps, +17.9 ps, read with release 1.8's constraints
     - not read
   * - Port holds at FF, both modes: out_tready, raw_tdata, tok_tdata (``scripts/slack_classes.py``)
     - +11.4, +18.0, +18.6 ps
     - +8.0, +17.4, +15.7 ps
     - +5.7, +16.4, +15.2 ps
     - +10.2, +16.6, +15.0 ps
   * - Sign-off's port reference at SS and FF
     - lane 1 token queue register 336.9 ps; lane 7 run_left 222.6 ps
     - lane 7 range register 340.4 ps; lane 0 write_row 224.7 ps
     - 319.2 ps; 212.2 ps
     - 324.0 ps; 215.7 ps
   * - Power, workload run at TT (sign-off, estimate)
     - 160.44 mW
     - 160.43 mW
     - 158.58 mW
     - 159.96 mW
   * - Static IR drop, worst rail (sign-off, estimate)
     - 0.614%
     - 0.628%
     - 0.580%
     - 0.581%
   * - core_clk insertion and skew at SS, project's clock check on extraction
     - 377.8 ps, 44.6 ps
     - 378.4 ps, 36.8 ps
     - 355.1 ps, 36.0 ps
     - 357.8 ps, 34.1 ps
   * - core_clk insertion and skew at FF, project's clock check
     - 246.7 ps, 27.4 ps
     - 246.9 ps, 25.6 ps
     - 234.6 ps, 30.1 ps
     - 235.2 ps, 23.6 ps
   * - SLVT share of cells
     - 13.72%
     - 17.27%
     - 14.48%
     - 13.83%
   * - Worst gate enable at the gate, setup at SS and hold at FF (flow's extraction, ``make R18=1 gate-report``)
     - bank +111.4, +65.9 ps; skid +92.1, +69.3 ps
     - bank +110.3, +59.1 ps; skid +95.6, +66.3 ps
     - bank +98.2, +65.5 ps; skid +83.9, +78.6 ps
     - bank +100.5, +69.7 ps; skid +48.8, +70.8 ps
   * - Coverage, lines and branches (sign-off)
     - 97.97%, 95.47%
     - 99.90%, 98.92%
     - passed
     - passed
   * - Mutants, all and control (sign-off)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - passed
     - passed
   * - Frozen ports, pins, pin order, outline; lane chunk cycles
     - 0 changes; 74,296
     - 0 changes; 74,296
     - 0 changes; 74,296
     - 0 changes; 74,296

The base's worst setup path now runs through the probability RAM, which carries the derated check. The drop's
SLVT share rose by 3.4 points, since synthesis at 0.800 ns now sees the SRAM's derated checks. Insertion at SS
is 2.2 ps (base) and 1.6 ps (drop) under the 380 ps limit: the tree stage's targets are 376.2 and 382.6 ps on
its estimates, about 20 ps over release 1.7's, and the clock check passes with that margin.

Mutant survivors are the six of release 1.5's set: the snapshot's ``~core_ack`` stuck at 1, ``load_done`` stuck
at 0, ``prob_init_busy`` stuck at 0, the lane gate's enable stuck at 1 (twice) and ``raw_read`` stuck at 1. Each
has its test outside the bench in CI: the snapshot and probability-reset benches (``make R18=1 mutant-tests``),
the load_done proof, the gate check and the SRAM access check. No survivor lies in the token check.

The bench's run of bad tokens (T1, T2)
--------------------------------------

``make R18=1 bench-bad`` passes on both revisions. With release 1.7's token check planted
(``FAULT=tests/faults/r18_bad_chunk_waits.patch``) it stalls::

    ERROR: .../tb/lze_tb.sv:143: watchdog: test bad stuck at beat 558 of 558, token 2379 of 2379, output byte 7540 of 8090 of case bad
    bench-bad: BENCH FAIL (1 errors) (exit 1)

That stall is chunk 15 of case ``bad``, whose last token runs past S without tok_tlast. Before that chunk was
added, the same token check stalled on the new case itself, in both revisions::

    ERROR: tb/lze_tb.sv:143: watchdog: test bad stuck at beat 121 of 144, token 627 of 748, output byte 128 of 1926 of case missing_tlast

128 bytes are chunk 0's, so nothing came out after it. Case ``missing_tlast_kind`` alone, run from a copy of the
bench without ``missing_tlast``, stalled the same way. The reference model gave the same output vectors before
and after its change for both new cases, since it has no notion of time: the old token check is caught by the
order of tokens behind raw beats and the watchdog. With the size check removed from the repaired RTL the bench
stalls on chunk 15 too, and it passed before that chunk was added.
