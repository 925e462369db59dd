Full sign-off of both revisions
===============================

Run r06 is the full ``signoff run signoff/lze.toml -D variant=base -j 4 --record`` and the same for the drop, on
the layouts that ``make VARIANT=base finish`` and ``make VARIANT=drop finish`` built from commit 4cc42f2. Each took
about 78 minutes, side by side. Both ended in SIGNOFF PASS::

    SIGNOFF PASS lze-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS lze-drop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run before it, on the r05 layout, failed three checks. The crossings entry for the resets in shift mode
matched nothing, since that mode is not searched and times both resets on their clocks; it was removed.
``record`` had no row yet. The DRC deck found the grid's M5 to M8 via stacks breaking two rules::

    fail rule/M6.W.2: 846 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
    fail rule/V7.M7.EN.1: 185 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

With no M7 straps, each stack left M6 and M7 pads as tall as the 1.6 um M8 strap. The M8 straps are now 0.544 um
wide, one pair for every two M6 pairs, and both rules are clean. A check of the M6 rule on the whole die with the
platform's own rule text gave 3,641 markers on the old GDS and none on the new one.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base
     - Drop
   * - Setup slack, worst mode and corner
     - +46.1 ps
     - +28.9 ps
   * - Hold slack, worst mode and corner
     - +6.2 ps
     - +12.0 ps
   * - Clock latency, skew (registers, as the command counts them)
     - 343.7 ps, 45.5 ps
     - 329.4 ps, 39.9 ps
   * - Port skew
     - 27.5 ps
     - 22.1 ps
   * - Clock slew at TT
     - 28.5 ps
     - 29.2 ps
   * - Power of the workload at TT
     - 200.2 mW
     - 200.6 mW
   * - Static IR drop, worst rail
     - 0.37% (2.6 mV)
     - 0.39% (2.7 mV)
   * - Lines and branches covered
     - 98.0%, 95.9%
     - 99.9%, 99.4%
   * - Mutants caught, all and control
     - 93.3%, 20 of 20
     - 96.7%, 20 of 20
   * - Router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
   * - Die area
     - 55,267.3 um2
     - 55,267.3 um2

What was not fully checked: the DRC deck ran on 116 of the die's 580 windows of 10 um, as the command samples
large dies; the kit has no LVS deck, so LVS traced metal and vias to the cell pins without extracting devices;
the SRAMs are black boxes with a typical-only timing view, so paths through them, their power and the IR drop
are estimates; the rtl check rests 291 of 49,136 compare points (the multiplier's product bits) on 20,000 random
cycles rather than a proof. Two mutants of the base survive: a probability-reset interlock that lze_prob already
enforces, so no coded byte can change, and a FIFO entry's reset value that is never read before a push.

The flow's own figures for these layouts are in r05's table format in the README: core_clk insertion 377.2 ps
(base) and 369.8 ps (drop) over every register and SRAM clock pin, skew 48.6 ps and 50.0 ps.
