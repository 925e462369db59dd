ECO 1 stage and recording run
=============================

Run r10 made the ECO stage of ECO 1 and recorded the sign-off of the two ECO revisions. The stage starts from
release 1.0's routed DEF of each revision (built at four threads and checked against ``eco/start.md5``), patches
in the cones of the changed and new registers, and routes only what changed. The development runs below were
made on the same start databases and the same synthesized netlists of the patched RTL. Each row changed one
thing in ``flow/eco.tcl`` or ``flow/eco_patch.py`` and judged the result on extracted wires.

Finding the patch
-----------------

The patched RTL synthesizes to 69,191 cells (base) against release 1.0's 69,008, but the synthesis is not
stable in structure: 15,838 of 18,771 register inputs have a cone of another shape than in release 1.0's
netlist, buffers and inverter pairs set aside, although their function is the same. So the patch compares
functions. ``flow/eco_patch.py`` simulates the start netlist and the new netlist on shared random patterns,
with register outputs, inputs and SRAM outputs as leaves. With 4,096 patterns it found no changed register at
all: the ring node's read data changes only for address 0x06 or 0x0D in one frame position, about one pattern
in 8,000. With 262,144 patterns, and a register counted as changed when its cone reaches a new register, it
finds what the RTL change implies::

    eco_patch: 16 registers changed, 52 added, 367 cells copied, 137 swept      (base)
    eco_patch: 16 registers changed, 52 added, 358 cells copied, 139 swept      (drop)

The 16 changed registers are ``u_ring.high_byte`` and ``u_ring.ring_out_data``. A miss here would show as a
failed equivalence at sign-off, which proves the finished layout against the patched RTL.

Stage development
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Stage as run
     - Result (base unless named)
     - Cause and next step
   * - Repair on global-route estimates, as the routing stage does
     - 3,495 cells added, 4,612 resized, 2,227 moved; 2,818 hold buffers
     - A new global route reads kept paths differently, and repair sizes every cell. Repair on extracted
       wires instead
   * - Extraction without reading the SPEF back
     - Fast hold -46.8 ps at SRAM inputs, 794 endpoints
     - The fast corner had no parasitics. Write and read the SPEF as the finishing stage does: the start then
       reads +28.7 / +12.6 ps, the same as release 1.0's own report
   * - Repair on extracted wires with ``-few_cells``
     - Setup -68.8 ps on the new 16-bit counter, 0 cells moved
     - One call gives up on a patch that starts 600 ps off. Hold start cells with dont-touch and repair twice
       in a round
   * - New registers on the leaf with the nearest buffer
     - Insertion 382.4 ps, skew 101.6 ps (limits 380 and 60)
     - Registers left far from their leaf's buffer. Take the leaf of the nearest register under the same source
       and move the new register next to it
   * - New loads straight on start nets
     - Setup +2.6 ps on a kept path (``u_packer.phase[1]`` into the output skid buffer, +28.7 ps in the start)
     - Copied cones load the start's registers. Give the new loads of each start net a buffer of their own
       (179 nets)
   * - Hold repair with start nets free
     - 629 hold buffers on scan links of the start in the drop
     - Repair takes wires a little worse than extracted and saw the start's 12 ps links under its 10 ps margin.
       Hold the start nets that the patch did not touch
   * - 16 new registers of one unit on one leaf
     - Skew 63.3 ps (``u_ring.u_snapshot.held``)
     - Each adds load to its leaf. Four new registers at most a leaf
   * - Rounds ending on slack alone (first recording run)
     - Sign-off electrical: 18 and 14 pins over the 320 ps slew limit
     - repair_design judged the new nets before routing. Repeat a round while a slew or capacitance limit is
       missed, and keep 20% of the limits in hand

Final stage
-----------

The stage as committed (9bc53b0), at four threads. Setup and hold are the flow's figures on its own extraction,
as in its reports, for the start and for the finished ECO layout. The full flow's time is the sum of release
1.0's stages, synthesis to finishing, on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Drop
   * - Cells added, removed, resized, moved
     - 741, 137, 0, 0
     - 705, 139, 0, 0
   * - Of the added: new registers, copied gates, load buffers, repair buffers, hold buffers
     - 52, 367, 179, 142, 1
     - 52, 358, 179, 107, 9
   * - Nets rerouted (wires cleared and routed again)
     - 998
     - 964
   * - Repair rounds
     - 1
     - 2 (the first left 26 slew violators)
   * - Setup, start and ECO (ps)
     - +28.7, +19.6
     - +37.1, +37.1
   * - Hold, start and ECO (ps)
     - +12.6, +13.5
     - +12.5, +12.5
   * - core_clk insertion and skew at SS (ps)
     - 332.2, 51.0 (release 1.0: 331.1, 50.6)
     - 333.1, 38.0 (332.4, 40.1)
   * - Router violations, slew and capacitance violators
     - 0, 0, 0
     - 0, 0, 0
   * - ECO synthesis, ECO stage, finishing (s)
     - 43, 215, 27
     - 42, 233, 29
   * - Full flow of release 1.0, synthesis to finishing (s)
     - 255
     - 254

The ECO stage takes about as long as release 1.0's whole flow here, because this machine routes the whole
block in 75 to 92 seconds, and the stage runs the patch script (about 35 s), three extractions and at least two
detailed routes. The first legalization moved some new cells up to 46 um from the centre of what they connect
to, where the rows were full, which lengthens the new nets.
Its worth is that the start's cells, clock tree and wires stay as they were, not its time.

The worst setup path of the base is now a new one, from ``u_packer.item_words_left[3]`` through a load buffer
into ``u_packer.record_next[71]``. In the drop the worst setup path is release 1.0's, at the same slack. Two
builds of each revision in separate folders gave byte-identical DEFs.

Start check
-----------

A start database that differs is refused. In a clone whose release 1.0 DEF had one comment line added::

    eco: FAIL, the start database of base is not release 1.0's (md5 13569dcf6afb62c65f69615db4093f47,
    recorded 3b9fddb1fcb301988f17f0a781b070b1); build it again with make VARIANT=base clean, then make
    VARIANT=base THREADS=4 finish

and make stopped with the copy removed. The case of a start built at eight threads, which the design review
names, was not built for this record, because its refusal goes through the same hash.

Checks of the ECO layouts
-------------------------

The frozen check with the stage's exceptions::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 137 changes
            note: clock_tree: frozen.except allows 52 changes

Without exceptions it listed exactly the 137 swept gates as removed and the 52 new registers as added to the
clock tree, and nothing else. For release 1.0 the drop's frozen check against the base's finished layout
passed 4 of 4 items (ports, pins, pin order, outline), which retires ``scripts/compare_pins.py``.

The own checks on both ECO layouts passed: flow results, clock insertion and skew, SLVT share, floorplan and
pins (chain lengths in the integration notes), scan shift through all 16 chains, equivalence with the patched
RTL, the four-state reset check, and the status block's wrap bench (65,539 fallback pulses, then a core reset).
The wrap bench failed with the counter made to saturate, as the sign-off faults check then also found.

Bench of the ECO revisions
--------------------------

The ECO bench (in the patch) was written from the interface document. Every run reads ECO and
CHUNKS_FALLBACK where it reads the counters, and the new fallback run mixes stopped chunks, the first chunk of a
stream with 4,093 coded bytes of 4,096 (coded by its lane, sent stored by the packer), a 1,024-byte chunk with
1,021 coded bytes, STORE_ALL, bad and bad STORE_ALL chunks, across a core reset and a ring reset. The sign-off
command takes twelve runs at most, so the tokens-first case now runs inside the streams run. A read of
CHUNKS_FALLBACK right after a ring reset alone may already see the next snapshot, because the interface gives
no bound on it, so that run accepts an early 0 and requires the count from 24 ring_clk periods on; the 0 itself
is checked in the ring reset that falls inside a core reset. The bench reads its vectors from the patched copy,
which each run is told with ``+cases``.

Recording run
-------------

The first recording run failed the electrical check (last row of the table above) and was stopped. The second,
on the layouts of 9bc53b0, is recorded here and renewed ``runs/signoff.csv`` for lze-eco-base and lze-eco-drop.

Both ended with every check passed but one: the faults check found that ``make ECO=1 status-wrap`` printed
'STATUS-WRAP FAIL' without the fault too, because make echoed the recipe, which held the same words. The
recipe is now silent and says ``status-wrap: FAIL`` on its own failure, so the words come from the bench alone,
and ``--only faults`` then passed 2 of 2 on the base. The run's lines::

    SIGNOFF FAIL lze-eco-base (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL lze-eco-drop (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record
    PASS  faults       2 of 2 items passed, 5 s                                    (base, after the fix)

The frozen check's figures, and the figures that moved against release 1.0 (r09):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - r09 base
     - ECO base
     - r09 drop
     - ECO drop
   * - Cells added, removed, resized, moved
     -
     - 741, 137, 0, 0
     -
     - 705, 139, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 2,191
     -
     - 1,816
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
   * - Synthesized cells
     - 69,009
     - 69,192
     - 70,704
     - 70,499
   * - Cell area (um2)
     - 12,549
     - 12,615
     - 12,796
     - 12,858
   * - Wire length (um)
     - 730,165
     - 773,507
     - 731,907
     - 773,530
   * - Power at TT (mW), IR drop
     - 200.7, 0.42%
     - 200.7, 0.42%
     - 202.0, 0.39%
     - 202.0, 0.39%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The frozen check counts 2,191 and 1,816 nets rerouted, against the stage's 998 and 964 cleared nets, because the
router also moves wires of neighbouring nets while it routes the cleared ones. Base setup fell by 7 ps to a new
path through a load buffer into the record's new bit, and the drop's worst path is release 1.0's. Wire length
grew by 5.9% and 5.7%. The new nets carry 37,434 and 35,480 um of it: the copied cones reach across the die,
from every lane's STORE_ALL bit to the channel register and from the packer and status block to the ring node,
and each load buffer adds a branch. The kept nets that were routed again grew by about 6,300 um. The
synthesized count of the drop is lower than release 1.0's, because the patched RTL was synthesized anew; the
layout keeps release 1.0's cells and adds the copied cones. The same two mutants survive as in release 1.0 (the
probability-init interlock and a FIFO entry's written constant), and coverage passed.
