Release run of release 1.1
==========================

Run r11 is ``make signoff`` run once, as one command, on a fresh clone of commit bf23453 with ``build/`` empty.
For each ECO 1 revision, side by side, it built release 1.0's database with the layout flow at four threads,
checked the MD5 of its DEF, made the patched copy and its synthesis, ran the ECO stage and the finishing stage,
wrote the hand-off views, ran the own checks, wrote the revision's sign-off configuration and ran
``signoff run --release`` at seven cores. It took 3,767 s (63 minutes): 12 minutes for release 1.0's flow and the
ECO stage of each revision, 2 minutes for views and own checks, and 48 and 49 minutes for the two sign-off runs.
The finished DEFs were byte for byte those of the recording run r10 (MD5 ca7d7fc9a5afc5efaf07634df10dd227 for
the base and 3b667e4454abf8d33294399580ffec40 for the drop), so the record check compared this run with
runs/signoff.csv as r10 wrote it.

Result lines
------------

Both sign-off runs passed with the release bars::

    SIGNOFF PASS lze-eco-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-eco-drop: 31 passed; not applicable: antenna, rebuilt, levels

The step lines, the ECO stage's lines and each own check's result line, from the run's output (the chain lines
of the floorplan and scan checks are left out here)::

    PASS base flow (711 s)               PASS drop flow (714 s)
    PASS base views (37 s)               PASS drop views (39 s)
    PASS base flow-results (1 s)         PASS drop flow-results (0 s)
    PASS base clocks (7 s)               PASS drop clocks (8 s)
    PASS base vt (1 s)                   PASS drop vt (1 s)
    PASS base floorplan (27 s)           PASS drop floorplan (27 s)
    PASS base scan (10 s)                PASS drop scan (10 s)
    PASS base equiv (34 s)               PASS drop equiv (37 s)
    PASS base reset-x (0 s)              PASS drop reset-x (0 s)
    PASS base status-wrap (0 s)          PASS drop status-wrap (1 s)
    PASS base config (1 s)               PASS drop config (0 s)
    PASS base signoff (2863 s)           PASS drop signoff (2930 s)

    base flow: eco: start database of base is release 1.0's (md5 3b9fddb1fcb301988f17f0a781b070b1)
    base flow: eco_patch: 16 registers changed, 52 added, 367 cells copied, 137 swept
    base flow: eco: cells added 741, removed 137, resized 0, moved 0, nets rerouted 998
    base flow: eco: 139 s
    base flow-results: check_flow: PASS (0 unlisted misses)
    base clocks: core_clk  slow        15117     24        281.2      332.2     51.0  pass
    base clocks: ring_clk  slow          144      0         72.1       75.7      3.6  pass
    base vt: vt_share: PASS (SLVT 11.60% of 87730 cells, limit 25.0%)
    base floorplan: check_floorplan: outline 286.69 x 192.78 um, utilization at start 56.98%, 24 SRAMs, 432 pins, 15261 scan registers
    base floorplan: check_floorplan: PASS
    base scan: scan-check: PASS (16 chains, 1230 cycles)
    base equiv: equiv: PASS (build/checks/eco-base/netlist/final.v)
    base reset-x: XCHECK PASS
    base status-wrap: STATUS-WRAP PASS

    drop flow: eco: start database of drop is release 1.0's (md5 bc141ce68f2e18e86a13a91319e8ea72)
    drop flow: eco_patch: 16 registers changed, 52 added, 358 cells copied, 139 swept
    drop flow: eco: cells added 705, removed 139, resized 0, moved 0, nets rerouted 964
    drop flow: eco: 158 s
    drop flow-results: check_flow: PASS (0 unlisted misses)
    drop clocks: core_clk  slow        15405     24        295.1      333.1     38.0  pass
    drop clocks: ring_clk  slow          144      0         71.2       73.6      2.3  pass
    drop vt: vt_share: PASS (SLVT 9.57% of 89328 cells, limit 25.0%)
    drop floorplan: check_floorplan: listed miss floorplan-drop-utilization: utilization at the start of placement is 58.14%, target 62.0% within a point
    drop floorplan: check_floorplan: outline 286.69 x 192.78 um, utilization at start 58.14%, 24 SRAMs, 432 pins, 15549 scan registers
    drop floorplan: check_floorplan: PASS
    drop scan: scan-check: PASS (16 chains, 1238 cycles)
    drop equiv: equiv: PASS (build/checks/eco-drop/netlist/final.v)
    drop reset-x: XCHECK PASS
    drop status-wrap: STATUS-WRAP PASS

    make signoff: 3767 s, PASS

The sign-off command's frozen check on each ECO revision, against its release 1.0 database::

    PASS  frozen       7 of 7 items passed                 (base)
            note: placement: frozen.except allows 137 changes
            note: clock_tree: frozen.except allows 52 changes
    PASS  frozen       7 of 7 items passed                 (drop)
            note: placement: frozen.except allows 139 changes
            note: clock_tree: frozen.except allows 52 changes

    figures: cells_added 741, cells_removed 137, cells_resized 0, cells_moved 0, nets_rerouted 2191   (base)
    figures: cells_added 705, cells_removed 139, cells_resized 0, cells_moved 0, nets_rerouted 1816   (drop)

What moved against release 1.0
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - r09 base
     - r11 base
     - r09 drop
     - r11 drop
   * - Setup at SS (ps)
     - +39.3
     - +32.3
     - +43.0
     - +43.0
   * - Hold at FF (ps)
     - +12.2
     - +12.8
     - +12.7
     - +12.7
   * - Worst shift setup at SS (ps)
     - +686
     - +409
     - +598
     - +435
   * - core_clk insertion and skew at SS (ps)
     - 331.1, 50.6
     - 332.2, 51.0
     - 332.4, 40.1
     - 333.1, 38.0
   * - ring_clk registers, insertion and skew at SS (ps)
     - 128, 73.2, 2.2
     - 144, 75.7, 3.6
     - 128, 71.7, 1.1
     - 144, 73.6, 2.3
   * - Scan registers
     - 15,209
     - 15,261
     - 15,497
     - 15,549
   * - Cells of the finished netlist, SLVT share
     - 87,126, 11.58%
     - 87,730, 11.60%
     - 88,762, 9.49%
     - 89,328, 9.57%
   * - Cell area (um2), wire length (um)
     - 12,549, 730,165
     - 12,615, 773,507
     - 12,796, 731,907
     - 12,858, 773,530
   * - Power at TT (mW), IR drop
     - 200.7, 0.42%
     - 200.7, 0.42%
     - 202.0, 0.39%
     - 202.0, 0.39%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The causes, which r10 gives in full:

- Base setup fell by 7 ps to a new path, from ``u_packer.item_words_left[8]`` through one of the ECO's load
  buffers into ``u_packer.record_next[71]``, the record's new STORE_ALL bit. The drop's worst path is release
  1.0's sequencer split, at the same slack.
- The worst shift setup is now on the new snapshot bits, from ``u_ring.u_snapshot.held[99]`` (base) and
  ``held[90]`` (drop) in core_clk to their ring_clk copies, which sit next to the ring node's registers while
  the held bits sit near the status block's.
- Insertion and skew moved by about 1 ps with the new leaf loads, four new registers at most a leaf, and ring_clk
  drives 16 more registers.
- Wire length grew by 5.9% and 5.7%, most of it in the new nets of the copied cones, which reach across the die.
- The count of mutants caught differs between runs, because the draw follows the path of the patched copy. The
  survivors are those of release 1.0: the probability-init interlock (both) and a FIFO entry's written constant
  (drop).

Hold at FF stays on scan links of release 1.0 that the ECO did not touch. The rtl check rests 293 and 298 of
its compare points on random cycles, mostly the range coder's bound multiply, as in release 1.0.

Views
-----

``build/eco/VARIANT/views/`` of the fresh clone holds the GDS, LEF, Liberty at SS and FF (each from a session
with one corner), netlist, SPEF and the SDC of both modes of each ECO revision, from this run.

Not run
-------

A start database built at eight threads was not built for this run; r10 shows the refusal of a DEF that
differs. The status block's 16-bit wrap is tested on the block alone, not at the top level.
