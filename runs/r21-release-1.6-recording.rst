Recording run of release 1.6, the 1.25 GHz layouts
==================================================

Run r21 is ``make signoff SIGNOFF_FLAGS=--record`` on commit da8d728 in the working checkout, with the build
folder of the attempts (run r20) in place: for each revision, side by side, releases 1.0 to 1.5 built and
compared with ``eco/start.md5``, ``eco/finished.md5``, ``runs/fast.md5``, ``runs/spare.md5``, ``runs/eco2.md5``,
``runs/lp.md5`` and ``runs/narrow.md5`` (all fourteen DEFs equal; stages whose inputs had not changed were
reused, the low-power base's and others were built again), the 1.25 GHz layout's flow at four threads, its
views and own checks, then ``signoff run --record`` at seven cores. It took 2,362 s. Its figures went to
``runs/signoff.csv`` and the finished DEFs' MD5s to ``runs/g125.md5`` (commit 04b6a4b). A first start on
d74df5d was stopped by hand when its own checks failed the base (scan chain end and skew, see r20); it gave no
record.

Result lines::

    SIGNOFF PASS lze-g125-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-g125-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    RECORD base g125 DEF md5 168e9676c25a025bfe562e31eed6876a
    RECORD drop g125 DEF md5 90279627d69098bdfc8287f1e02d2d7d
    make signoff: 2362 s, PASS

Own checks, both layouts: flow results, clocks (the base as its listed miss, 66.9 ps; the drop 50.6 ps), SLVT
(12.75%, 14.60%), scan shift of 16 chains, equivalence, the four-state reset check, the status wrap, the SRAM
access check, the gate check (373 gates; bank gates closed 98.3% of cycles on average) and the floorplan check
with the spare figures and the pin contract against the finished narrow base (56.99% base; the drop 58.69%,
its listed miss).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - Drop
   * - Setup at SS, func, 0.800 ns
     - +14.1 ps
     - +20.2 ps
   * - Hold at FF, every mode
     - +5.0 ps
     - +6.6 ps
   * - Scan shift setup at SS
     - +490 ps
     - +551 ps
   * - Power, workload run at TT
     - 157.59 mW
     - 158.87 mW
   * - Static IR drop, VDD and VSS
     - 0.492%, 0.497%
     - 0.613%, 0.485%
   * - Frozen ports, pins, pin order, outline
     - 0 changes each
     - 0 changes each
   * - Lane chunk cycles
     - 74,296
     - 74,296

Slack classes (``python3 scripts/slack_classes.py --run build/signoff/lze-g125-VARIANT --target-ns 0.800`` on
the runs' endpoint tables): setup endpoints within 100 ps at SS, those failing, the worst setup slack and the
worst hold slack at FF of each class, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Base: within, failing, setup, hold
     - Drop: within, failing, setup, hold
   * - Probability RAM
     - 827, 0, +15.0, +39.4
     - 707, 0, +20.5, +39.7
   * - Bound
     - 139, 0, +14.1, +6.9
     - 169, 0, +27.5, +9.3
   * - out_tready
     - 286, 0, +20.6, +6.5
     - 293, 0, +20.2, +9.6
   * - Range coder
     - 516, 0, +19.4, +6.3
     - 482, 0, +38.3, +8.4
   * - Sequencer, raw RAM address, token queue, lane FIFOs
     - 212, 0, +14.8, +7.8
     - 209, 0, +30.2, +10.9
   * - Token check
     - 218, 0, +29.7, +5.0
     - 500, 0, +34.3, +6.6
   * - Other
     - 325, 0, +35.1, +5.5
     - 169, 0, +55.7, +6.7

Release 1.5 had 837 base and 1,180 drop endpoints within 100 ps at 869 ps, 118 and 232 of them failing at
800 ps (plan, section "A 1.25 GHz grade"); the 1.25 GHz layouts have 2,523 and 2,529 within 100 ps at
800 ps, none failing.

G1. Sign-off's reference register is now a packer register (u_pack_return_data, 302.7 ps at SS and 205.5 ps at
FF in the base, against a lane register at 319.0 and 214.3 ps in release 1.5), since the tree stage is release
1.5's and the flow's repair sized the packer's leaves. The port holds at FF are out_tready +6.5 ps, raw_tdata
+20.5 ps and tok_tdata +22.7 ps in the base (release 1.5: +9.6, +14.2, +16.8), and +9.6, +20.7 and +19.4 ps in
the drop, equal in both modes. Sign-off's port skew is within its 40 ps at every corner. Reconvergence credit
on the two worst paths is in r20.

G2. No RTL changed: out_tready stays in the output register's enables, the bench's lane chunk cycles stay at
74,296 in the workload run and the back-pressure test passes. The output skid's registers meet setup at SS
(+20.6 ps base and +20.2 ps drop, worst of the class) and hold at FF (+6.5 ps).

G3. The base starts at 56.99%, the same netlist as release 1.5's, so the area ledger by unit at placement
start is release 1.5's.

G4. The drop's worst RAM write-data path carries one BUFx2 (54.4 ps) at +21.1 ps on the flow's extraction;
release 1.5's carried one (52.7 ps) at -29.3 ps at 800 ps.

What was not run here: the release run r22 from a fresh clone, which is the release's own.
