Recording run of release 1.5, the narrow layouts
================================================

Run r18 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 4c25027, in a fresh clone with ``build/`` empty:
for each revision, side by side, releases 1.0 to 1.4 rebuilt and compared with ``eco/start.md5``,
``eco/finished.md5``, ``runs/fast.md5``, ``runs/spare.md5``, ``runs/eco2.md5`` and ``runs/lp.md5`` (all twelve
DEFs equal), the narrow layout's flow at four threads, its views and own checks, then ``signoff run --record``
at seven cores. It took 2,323 s. Its figures went to ``runs/signoff.csv`` and the finished DEFs' MD5s to
``runs/narrow.md5``. The development builds of both narrow layouts, made from the same commit's files at four
threads, gave the same two DEFs.

Result lines::

    SIGNOFF PASS lze-narrow-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-narrow-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    RECORD base narrow DEF md5 ae976d3a3ed6710107d01871f79f111a
    RECORD drop narrow DEF md5 7145b00d83a687a7558e7260e7284468
    make signoff: 2323 s, FAIL

The run's verdict is FAIL because the floorplan check of each narrow layout ran before release 1.4's finished
base, whose pins its contract reads, had been built in the same run, and stopped on the missing file (it did
not pass it). It was run again by hand in the run's folder once that base stood, and passed on both layouts
(lines below). The release script and CI now run it after the low-power base (commit 3acff58); the release
run r19 runs it in order.

Before the run: RTL, tree stage and outline
-------------------------------------------

The RTL change (``narrow/rtl.patch``) first gated 365 banks, 44 a lane and 13 in the packer. It passed the
locked bench in both revisions (16 of 16 items, lane chunk cycles 74,296), the four-state reset check, the SRAM
access check and the status wrap, and took 1,192 um2 out at synthesis. The tree stage then took four tries,
each judged on the stage's log and the clock report on placement estimates of the base:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Latest sink, skew at placement (base)
     - What limited it
   * - Bank gates of the lanes on their pair's gate buffer, the packer's with the skid gates
     - 434.7 ps, 93.4 ps (final, extracted)
     - the skid gates' branches came at 417 ps through the packer's tree, and every branch was leveled to them
   * - Packer bank gates on the nearest pair's buffer
     - 476.5 ps, 153.2 ps
     - the 128 to 145 bit banks: each gate's clock pin at 267 to 331 ps, depth 3 trees below
   * - Bank gates in the channel above or below their registers
     - 447.9 ps, 132.7 ps
     - the same wide banks, 375 to 448 ps; every other bank within the limit
   * - Wide banks' gates among their registers
     - 500.4 ps, 179.5 ps
     - worse, since the trees to the gates grew

The wide banks (each lane's pack_data and the packer's data queue, records, pending bytes and output skid,
2,602 bits) spread over both tiers or most of the packer's column, so no place of their gate reaches them in
time. They went back to their multiplexers (commit b234eea), leaving 344 gates. The stage then gives each SRAM
its own buffer alone behind its gate and levels every branch to half a buffer. On placement estimates that gave
333.0 to 391.3 ps (base) and 327.7 to 380.6 ps (drop); the extracted layouts below are within the limits.

The base's cells with their scan twins came to 9,982.0 um2 at the floorplan (release 1.4: 10,948.7 um2). At 57%
at placement start that sets the core at 274.698 um (5,087 sites): the base starts at 56.99% and the drop at
58.02%. The spare map was made again at the released design distance of 22.5 um (80 groups); at 22 um it would
have taken 85 groups, over the 80 um2 budget.

Own checks
----------

Lines of the run (the floorplan lines from the run again by hand in the run's folder)::

    base narrow-flow-results: check_flow: PASS (0 unlisted misses)
    base narrow-clocks: core_clk  slow        15138     24        306.7      362.8     56.1  pass
    drop narrow-clocks: core_clk  slow        15426     24        304.0      356.0     52.0  pass
    base narrow-vt: vt_share: PASS (SLVT 13.27% of 79445 cells, limit 25.0%)
    drop narrow-vt: vt_share: PASS (SLVT 13.47% of 80580 cells, limit 25.0%)
    base narrow-scan: scan-check: PASS (16 chains, 1209 cycles)
    base narrow-equiv: equiv: PASS (build/checks/narrow-base/netlist/final.v)
    base narrow-reset-x: XCHECK PASS
    base narrow-status-wrap: STATUS-WRAP PASS
    base narrow-access: ACCESS PASS
    drop narrow-gates: GATES PASS (373 gates, 76960 cycles)
    check_floorplan: pin contract against build/lp/base/final/lze.def: die 279.018 x 192.780 um (height 192.78,
        width at most 282.5), 227 west and 147 east pins, 0 faults
    check_floorplan: outline 279.02 x 192.78 um, utilization at start 56.99%, 24 SRAMs, 432 pins, 15270 scan registers
    check_floorplan: listed miss floorplan-drop-utilization: utilization at the start of placement is 58.02%,
        target 62.0% within a point

The drop's scan, equivalence, reset, status, access and gate lines are the same as the base's.

New checks seen to fail on a bad input, each run once by hand:

- The gate check (``make NARROW=1 gate-check``) on the copy with ``tests/faults/narrow_queue_gate_miss.patch``
  (a token queue entry's gate misses the last token's load): ``GATES FAIL: the bench reports 10 errors``. On a
  lane gate held open (the two new mutants below): ``GATES FAIL: ... is closed in 0.0000 of the cycles``.
- The four-state reset check with ``tests/faults/narrow_lane_reset_lost.patch`` (the lane's reset register
  never takes the reset): ``XCHECK FAIL``. A first fault that took the lane's reset out of the lane gate's
  enable passed the check, because the enable's other terms open the gate at reset; it was not kept.
- The floorplan check's pin contract on a DEF with raw_tdata[0] moved one track: one fault and exit 1; on the
  low-power base given as the layout: the die width over 282.5 um.
- The gate picture on release 1.4's base: ``no bank clock gates in the layout``.
- The bank census and the area ledger on a renamed multiplexer, a cut activity file, a positional connection, a
  cut DEF and a missing LEF: exit 1 each.
- The mutant tests and proofs: each bench fails on its mutant, the byte FIFO proof on a planted data bit, the
  load_done proof on a lane that reports itself free while loading (``tests/faults/lane_free_in_load.patch``).

Mutants
-------

Sign-off's mutants check passed: 26 of 30 caught in the full draw and 18 of 20 in the control draw, in both
revisions. Each survivor has its own test outside the locked bench, in CI:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
   * - lze_snapshot.sv: '~core_ack' stuck at 1 (since release 1.0)
     - ``make NARROW=1 mutant-tests``: the snapshot bench, ``SNAPSHOT FAIL: request rose while the acknowledge
       was still high``
   * - lze_lane.sv: prob_init_busy stuck at 0 (since release 1.0)
     - the lane bench, ``PROB-RESET FAIL: first token taken 6 cycles after the first beat``
   * - lze_lane.sv: load_done stuck at 0 in load_write
     - ``make NARROW=1 load-done-proof``: the model checker proves that no lane in its load state with its last
       beat taken sees another beat after a reset, with the units around the path cut free, so the mutant is
       equivalent. The equivalence checker gave no answer on the whole design within 20 minutes.
   * - lze_lane.sv: the lane gate's enable stuck at 1, and its 'state != LANE_IDLE' term stuck at 1 (new)
     - the gate check's closed-share bound (only the power differs)
   * - lze_seq.sv: raw_read stuck at 1
     - the SRAM access check
   * - release 1.4's byte FIFO constant bit
     - not drawn in release 1.5, whose FIFO entries have no reset; ``make LP=1 mutant-proofs`` proves it
       equivalent on release 1.4's copy

Area ledger at placement start
------------------------------

From ``scripts/area_by_unit.py`` on the floorplans of release 1.4's base and the narrow base (cells with their
scan twins, um2):

.. list-table::
   :header-rows: 1

   * - Unit (eight lanes summed)
     - Release 1.4
     - Narrow
     - Change
     - Clock gates
   * - Token queue
     - 1,613.04
     - 1,150.73
     - -462.32
     - 0 to 64
   * - Lane FIFOs
     - 1,194.19
     - 922.49
     - -271.70
     - 0 to 112
   * - Byte unit
     - 949.38
     - 853.18
     - -96.20
     - 0 to 136
   * - Sequencer
     - 1,422.35
     - 1,341.99
     - -80.36
     - 0 to 24
   * - Token check
     - 376.41
     - 343.49
     - -32.92
     - 0 to 8
   * - Lane top
     - 1,450.01
     - 1,433.40
     - -16.61
     - 24
   * - Range coder, probability, packer, ring, ingress, top
     - 3,943.32
     - 3,936.69
     - -6.63
     - 5
   * - Spare field, taps
     - 308.31
     - 311.92
     - +3.61
     -
   * - All
     - 11,257.01
     - 10,293.89
     - -963.12
     - 29 to 373

The unit enable's AND is in each lane's figure (N4). The bank gates' share alone was measured on two synthesis
builds that differ by ``narrow/rtl.patch`` alone (release 1.4's sources and the narrow sources, both with the
narrow constraints): -957.1 um2. Holding scan_mode at 0 in the functional view changed release 1.4's netlist by
-6.0 um2.

Power
-----

From ``scripts/power_table.py`` on the power check's instance figures:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Narrow base
     - Narrow drop
     - Release 1.4 base
     - Release 1.4 drop
   * - SRAMs, fixed
     - 96.00
     - 96.00
     - 96.00
     - 96.00
   * - SRAMs, dynamic
     - 27.97
     - 27.90
     - 27.94
     - 27.91
   * - Flops
     - 9.94
     - 10.36
     - 18.54
     - 18.98
   * - Clock tree
     - 8.96
     - 9.76
     - 10.89
     - 10.49
   * - Logic
     - 7.32
     - 7.30
     - 7.36
     - 7.15
   * - Leakage
     - 3.35
     - 3.35
     - 3.26
     - 3.26
   * - Total
     - 153.54
     - 154.67
     - 163.98
     - 163.78

Both sides of the bank gates, from the same instance figures (base, drop): the gates' own clock pins 0.294 and
0.291 mW, the 40 and 44 buffers on the ungated trees to the SRAM and bank gates 0.997 and 0.993 mW, and the 425
and 341 leveling buffers behind the bank gates 0.023 and 0.019 mW, 1.31 mW in all. The flops' row fell by
8.60 mW and the clock tree's by 1.93 mW in the base, so the gross saving is about 11.8 mW against the plan's 11.
The bank gates' power share was not measured on layouts that differ by them alone, because the outline changed
with them; the logic row (-0.04 mW) and leakage row (+0.09 mW) are not assigned to them.

Tree stage
----------

From the base's tree stage log: 13 unit and skid gates, 16 SRAM gates and 344 bank gates; the spine drives 18
pins, as in release 1.4; each pair's gate buffer drives 90 gates (86 bank and 4 SRAM gates) through 8 to 10 tree buffers. The bank
leveling put 372, then 52 and 1 buffers behind bank gates. Clock report on the extracted layouts: base 306.7 to
362.8 ps (skew 56.1 ps), drop 304.0 to 356.0 ps (52.0 ps), with 24 SRAM clock pins and 12 spare flops among the
sinks; the gated SRAM pins arrive at 315.9 to 351.9 ps (base), the bank registers at 331.3 ps on average.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Narrow base
     - Narrow drop
   * - Setup at SS, func
     - +46.0 ps, g_lane[4]'s probability output into its range coder's bound
     - +26.9 ps, out_tready into the packer's output skid
   * - Hold at FF
     - +9.6 ps, out_tready into the packer's output skid
     - +13.9 ps, a token queue entry into the token check's token fields
   * - Gate enable setup at SS, hold at FF (flow's extraction, ``make gate-report``)
     - bank +128.9 ps (g_lane[2] word byte 11), +71.0 ps; skid +102.1 ps, +76.8 ps
     - bank +119.8 ps (g_lane[3] byte FIFO entry 1), +65.4 ps; skid +120.8 ps, +69.0 ps

Sign-off's clocks check passed its 16 items, including the gated clock pins. Release 1.4's thin margins moved:
the drop's skew is 52.0 ps (52.2), and its hold from tok_tdata into the token skid's gated entry is no longer
the thinnest; the base's thinnest hold is now +9.6 ps (release 1.4: +13.9 ps), from out_tready.

Not done or open
----------------

- The floorplan check ran out of order in this run (above).
- The drop's utilization miss stands at 58.02%.
- The base's skew is 56.1 ps of 60 and its thinnest hold +9.6 ps.
- The load_done proof rests on cut units, and its failing demonstration took 46 minutes, so it runs once and not
  in CI. The prob-interlock mutant changes timing only; its bench kills it through the plan's rule that tokens
  wait for the reset.
- The bank gates' power share on layouts that differ by them alone was not measured.
