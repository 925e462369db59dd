Release run
===========

Run r09 is ``make signoff`` run once, as one command, on a fresh clone of commit e4ac437 with ``build/`` empty.
It built both revisions side by side, each with the layout flow at four threads and the views, own checks and
``signoff run --release`` at seven cores, and then compared the pins of the two finished layouts. It took
3,754 s (63 minutes) in all: 9 minutes for each flow, 2 for views and own checks, and 51 and 52 minutes for the
two sign-off runs. The finished DEF, netlist and SPEF of both revisions were byte for byte those of run r08, so every
figure of r08 stands and the record check compared the run with runs/signoff.csv as r08 wrote it.

Result lines
------------

Both sign-off runs passed with the release bars. The record check compared the figures with runs/signoff.csv::

    SIGNOFF PASS lze-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS lze-drop: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The step lines and each own check's result line, from the run's output (the chain lines of the floorplan and
scan checks are left out here)::

    PASS base flow (543 s)               PASS drop flow (531 s)
    PASS base views (40 s)               PASS drop views (42 s)
    PASS base flow-results (0 s)         PASS drop flow-results (0 s)
    PASS base clocks (5 s)               PASS drop clocks (4 s)
    PASS base vt (1 s)                   PASS drop vt (1 s)
    PASS base floorplan (11 s)           PASS drop floorplan (15 s)
    PASS base scan (10 s)                PASS drop scan (10 s)
    PASS base equiv (39 s)               PASS drop equiv (39 s)
    PASS base reset-x (0 s)              PASS drop reset-x (0 s)
    PASS base signoff (3064 s)           PASS drop signoff (3111 s)

    base flow-results: check_flow: PASS (0 unlisted misses)
    base clocks: core_clk  slow        15081     24        280.5      331.1     50.6  pass
    base clocks: ring_clk  slow          128      0         71.0       73.2      2.2  pass
    base vt: vt_share: PASS (SLVT 11.58% of 87126 cells, limit 25.0%)
    base floorplan: check_floorplan: outline 286.69 x 192.78 um, utilization at start 56.98%, 24 SRAMs, 432 pins, 15209 scan registers
    base floorplan: check_floorplan: PASS
    base scan: scan-check: PASS (16 chains, 1206 cycles)
    base equiv: equiv: PASS (build/checks/base/netlist/final.v)
    base reset-x: XCHECK PASS
    drop flow-results: check_flow: PASS (0 unlisted misses)
    drop clocks: core_clk  slow        15369     24        292.3      332.4     40.1  pass
    drop clocks: ring_clk  slow          128      0         70.7       71.7      1.1  pass
    drop vt: vt_share: PASS (SLVT 9.49% of 88762 cells, limit 25.0%)
    drop floorplan: check_floorplan: listed miss floorplan-drop-utilization: utilization at the start of placement is 58.14%, target 62.0% within a point
    drop floorplan: check_floorplan: outline 286.69 x 192.78 um, utilization at start 58.14%, 24 SRAMs, 432 pins, 15497 scan registers
    drop floorplan: check_floorplan: PASS
    drop scan: scan-check: PASS (16 chains, 1225 cycles)
    drop equiv: equiv: PASS (build/checks/drop/netlist/final.v)
    drop reset-x: XCHECK PASS
    compare_pins: PASS (432 pins and the die are the same)
    make signoff: 3754 s, PASS

The drop's floorplan check passes with one listed miss. The drop is therefore not signed off in its start
utilization, 58.14% against about 62% in the requirements (signoff/pending, and the plan's Revisions section).
The result filter of the run's script also printed the equivalence check's command lines, which name SLVT
libraries. They are left out above.

Figures that moved against r06
------------------------------

r06 signed off the layouts of commit 4cc42f2 with the LVT tree. r08 and r09 have the SLVT tree, setup repair
to 20 ps and the wider hold margin at the SRAM inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base r06
     - Base r09
     - Drop r06
     - Drop r09
   * - Setup slack, func at SS (ps)
     - +46.1
     - +39.3
     - +28.9
     - +43.0
   * - Hold slack, every mode at FF (ps)
     - +6.2
     - +12.2
     - +12.0
     - +12.7
   * - core_clk latest arrival and skew at SS, flow (ps)
     - 377.2, 48.6
     - 331.1, 50.6
     - 369.8, 50.0
     - 332.4, 40.1
   * - core_clk mean arrival and skew, sign-off (ps)
     - 343.7, 45.5
     - 297.9, 47.4
     - 329.4, 39.9
     - 297.4, 38.3
   * - SLVT share of cells
     - 10.6%
     - 11.6%
     - 4.8%
     - 9.5%
   * - Cell area (um2)
     - 12,374
     - 12,549
     - 12,586
     - 12,796
   * - Wire length (um)
     - 722,332
     - 730,165
     - 718,008
     - 731,907
   * - Power of the workload at TT (mW)
     - 200.2
     - 200.7
     - 200.6
     - 202.0
   * - Static IR drop, worst rail
     - 0.37%
     - 0.42%
     - 0.39%
     - 0.39%

Synthesized cells (69,009 and 70,704), placed instances N (75,802 and 77,962), utilization at placement start,
the die, lane chunk cycles (74,296), coverage and mutants did not move.

Worst paths
-----------

The paths below are from the sign-off command's reports of the functional mode, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Revision
     - Check, slack
     - Path
   * - base
     - setup at SS, +39.3 ps
     - From the input out_tready to ``u_packer.u_out_skid.out_data[88]``. The port's budget is 475 ps after the
       reference register, whose clock arrives 35 ps later than the skid buffer's. Four hold cells take 100 ps,
       three on the out_tready net ahead of the skid buffer's OR and one after it, and the enable then fans out
       through two BUFx6f to about a hundred loads (84 ps).
   * - drop
     - setup at SS, +43.0 ps
     - From ``g_lane[5].u_lane.u_seq.index_value[7]`` to ``u_seq.row_value[7]``: the sequencer's split of a
       probability index into its RAM row (index / 11). After 124 ps of clock-to-output the path runs 716 ps
       through nine full adders and the gates between them, mostly in RVT and LVT.
   * - base
     - hold at FF, +12.2 ps
     - Scan link from ``g_lane[4].u_lane.u_seq.u_literal_fifo.entries[0][21]`` (QN) straight to the SI pin of
       ``u_seq.fetch_left[4]``. The capture flop's leaf buffer is 35 ps later than the launch flop's, under the
       same clock gate, and the link has no cell between the flops.
   * - drop
     - hold at FF, +12.7 ps
     - Scan link from ``g_lane[3].u_lane.pack_data_valid`` (QN) straight to the SI pin of
       ``u_token_queue.entries[5][8]``, again across two leaf clusters of one gate.

What limits them and what we would try next if margin were needed:

* out_tready (base): the hold cells sit on the net ahead of the fan-out, so every enable pays for the one
  endpoint whose clock is latest. Placing the hold delay on the branches that need it (``insert_buffer
  -load_pins``) would return most of the 100 ps. Duplicating the out_tready input buffer for the data and keep
  flops would take part of the fan-out delay.
* Row split (drop): the division by 11 is a constant multiply built from a ripple of full adders. Letting
  repair take the full adders to SLVT (the share is 9.5% of the 25% cap) or computing the row one cycle earlier
  from the index's parts would gain tens of picoseconds.
* Scan links (both): hold repair works to 15 ps on estimated wires, and detailed routing takes about 3 ps off.
  Stitching the chains after the tree in the order of the leaf buffers, so that neighbours on a chain share a
  leaf, would remove the skew from these links. A larger hold margin on SI pins alone costs only delay cells on
  shift paths, which have 600 ps of setup slack.

Hold at the SRAM write data
---------------------------

The SRAM takes 50 ps of hold on every input, and its clock comes from a buffer below its lane's gate, so it
arrives after the registers of the load bus that launch the write data. Hold repair now gives the SRAM inputs
20 ps more margin than other endpoints. In the base, 1,839 of the 3,312 SRAM data, address and control pins have
a hold cell in the chain of buffers between the last register and the pin (1,977 in the drop).

The worst SRAM input is now lane 1's raw SRAM write data bit 28 at +30.8 ps at FF (base, flow report), launched
by ``u_west_bus_near.g_regs.stage[0][28]`` at 189.1 ps and captured at 215.6 ps. It needs no hold cell, since the
26.5 ps of clock skew, 50 ps of hold and 10 ps of uncertainty are covered by clock-to-output (51 ps), one
inverter (20 ps) and 36 ps of wire. At SS the same inputs have more than 36 ps. The margin is enough because it
is taken at FF with the sign-off's 5% derates and 10 ps uncertainty, and it leaves room for the few
picoseconds that flat timing in the controller can take off hold inside the block.

Not checked
-----------

As in r08, the DRC deck ran on a fifth of the die's windows, LVS traced metal without device extraction, and
the SRAMs are black boxes with a typical-only view, so power and IR drop are estimates. The same two mutants
survive in both revisions (the probability-reset interlock and a FIFO entry's reset value).
