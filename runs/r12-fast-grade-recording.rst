Recording run of the fast grade
===============================

Run r12 is ``make signoff SIGNOFF_FLAGS=--record``: for each revision, side by side, release 1.0's and release
1.1's layouts rebuilt and compared with ``eco/start.md5`` and ``eco/finished.md5``, the fast grade's flow at four
threads, its views, the own checks and ``signoff run --record`` at seven cores. Its finished DEFs' MD5 sums go to
``runs/fast.md5`` and its figures to ``runs/signoff.csv``, for the release run to compare.

First try (commit a4402a6)
--------------------------

The first try ran on commit a4402a6 in the working tree, with release 1.0's and 1.1's layouts already built
there. Both grade revisions ended SIGNOFF FAIL::

    SIGNOFF FAIL lze-fast-base (not signed off): 28 passed; failed: structure, constrained; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL lze-fast-drop (not signed off): 28 passed; failed: structure, constrained; not applicable: antenna, rebuilt, levels, record

Both failures, and the project's scan and equivalence checks, came from one fault of the new scan reorder by
clock leaf: where a chain's first flop moved, the port's net was read after the old first flop had been
restitched, and six scan inputs of each revision were left open (for example
``g_lane[0].u_lane.u_token_queue.entries[3][9]$_DFFE_PP_.SI``; the equivalence check failed on an undriven net). Its
figures were written to runs/signoff.csv and taken back, since the run failed. Commit be45d18 mends the reorder
and has the stage trace every chain again from its port before it goes on; that trace stopped the stage on a
planted open scan input.

The MD5 lines, the own checks that passed and the sign-off figures of the try::

    base release-1.0-md5: md5: PASS release 1.0 base (3b9fddb1fcb301988f17f0a781b070b1)
    base release-1.1-md5: md5: PASS release 1.1 base (ca7d7fc9a5afc5efaf07634df10dd227)
    drop release-1.0-md5: md5: PASS release 1.0 drop (bc141ce68f2e18e86a13a91319e8ea72)
    drop release-1.1-md5: md5: PASS release 1.1 drop (3b667e4454abf8d33294399580ffec40)
    base clocks: core_clk  slow  15117  24  302.0  344.5  42.5  pass
    drop clocks: core_clk  slow  15405  24  301.6  344.5  43.0  pass
    base vt: vt_share: PASS (SLVT 9.10% of 86421 cells, limit 25.0%)
    drop vt: vt_share: PASS (SLVT 9.04% of 88438 cells, limit 25.0%)
    base floorplan: check_floorplan: utilization at start 57.58% ... PASS
    drop floorplan: check_floorplan: listed miss floorplan-drop-utilization: 58.68%, target 62.0% within a point
    base figures: power_mw=209.24 period_ns=0.869 setup_slack_ns=0.023898 hold_slack_ns=0.012614
    drop figures: power_mw=210.17 period_ns=0.869 setup_slack_ns=0.03517 hold_slack_ns=0.01196

Worst path of each class
------------------------

``make class-report`` (``flow/class_report.tcl``): worst setup slack of each class of the plan at SS in the
functional mode with the finished layout's extracted parasitics, at 0.869 ns. Before is release 1.1's finished
layout read at 0.869 ns (``make ECO=1 VARIANT=... CORE_PERIOD_NS=0.869 class-report``); after is the grade's
layout of the first try. These are the flow's own timing, not the sign-off command's.

==================  ===========  ===========  ===========  ===========
Class               Base before  Base after   Drop before  Drop after
==================  ===========  ===========  ===========  ===========
prob RAM write-back -35.0 ps     +30.9 ps     -43.1 ps     +34.0 ps
range bound         -41.5 ps     +38.0 ps     -43.0 ps     +35.1 ps
sequencer row split -5.0 ps      +44.3 ps     -43.2 ps     +47.0 ps
packer record       -63.4 ps     +95.3 ps     -3.5 ps      +108.7 ps
packer pending      +27.4 ps     +84.5 ps     -8.2 ps      +81.6 ps
out_tready          -58.8 ps     +35.4 ps     -22.3 ps     +42.5 ps
fallback counter    -47.7 ps     +175.3 ps    -41.1 ps     +245.2 ps
raw_tvalid          -46.4 ps     +40.2 ps     +12.5 ps     +39.0 ps
worst of all        -63.4 ps     +22.5 ps     -45.9 ps     +33.6 ps
==================  ===========  ===========  ===========  ===========

What gained what: synthesis at the period closed the arithmetic classes (fallback counter, row split, packer,
range bound, probability write-back) with 0.2% more synthesized area (42,906.6 against 42,822.3 um2 in the base,
synthesis's own figure); a trial synthesis with scan_mode held at 0, whose scan_mode paths synthesis reported
as missed by 309 ps, gave 42,891.7 um2 and the same estimate, so it was not taken. Keeping hold delay off the
input ports' trunks moved out_tready and raw_tvalid: the worst paths from those ports carry no hold buffers
ahead of the fan-out. A first grade layout with released flow scripts (run at the start of this work, not kept)
ended at +24.9 ps (base) and +11.6 ps (drop) of flow setup slack, with the worst paths from out_tready and
raw_tvalid.

Checks of the project's own seen to fail here
---------------------------------------------

- ``scripts/check_md5.py`` on a copy of release 1.1's base DEF with one line added: ``md5: FAIL ... has md5
  54f47dcc133b190876ab701e40596bab, the record eco/finished.md5 has ca7d7fc9a5afc5efaf07634df10dd227`` (exit 1).
- The scan reorder's chain trace on one planted open scan input: ``scan_leaf_order: the scan input of
  g_lane\[4\].u_lane.u_seq.fetch_position\[5\]$_DFFE_PP_ is left without a source``.

Second try (commit be45d18), the recording run
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on be45d18 in the working tree, with release 1.0's and 1.1's layouts
already built there (their MD5s checked again), took 1,957 s and ended ``make signoff: 1957 s, PASS``::

    SIGNOFF PASS lze-fast-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-fast-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    base figures: power_mw=209.34 period_ns=0.869 setup_slack_ns=0.018817 hold_slack_ns=0.013668 cell_area_um2=12553
    drop figures: power_mw=210.14 period_ns=0.869 setup_slack_ns=0.040054 hold_slack_ns=0.009996 cell_area_um2=12750
    RECORD base grade DEF md5 8350c51f42f7fa1e7905fd226aac1b2b
    RECORD drop grade DEF md5 6874d9a2bf26587e2cbdc6ae76810aeb

Every step passed on both revisions: the four released MD5s, flow, views, flow results, clocks, SLVT share,
floorplan, class report, scan shift through 16 chains, equivalence, the four-state reset check, the status wrap
and the configuration. Its figures are the grade's rows in runs/signoff.csv, and the DEF sums are in
runs/fast.md5. The release run from a fresh clone is run r13 (runs/r13-release-1.2.rst).
