The 1.25 GHz grade: release 1.5 read at 800 ps, and the attempts
================================================================

Run r20 collects what was run on the way to release 1.6, on commits 8ad9f4b to da8d728 in the working
checkout at four threads a flow. The recording run is r21 and the release run r22.

Release 1.5's layouts read at 800 ps
------------------------------------

The narrow layouts in ``build/narrow`` had the DEFs of ``runs/narrow.md5`` (ae976d3a... base, 7145b00d...
drop). The sign-off command's timing group ran on them with their own configurations (``--only timing``,
core_clk at 869 ps), and ``scripts/slack_classes.py --target-ns 0.800`` sorted the endpoint tables. Its
output is the plan's class table (section "A 1.25 GHz grade"): 118 base and 232 drop endpoints fail at
800 ps, the worst -23.0 ps (base, bound) and -42.1 ps (drop, out_tready). ``flow/class_paths.tcl`` gave the
hold cells on each class's worst path, in the plan's second table.

The same layouts also ran the sign-off ``ir`` and ``power`` checks (``--only ir,power``), which release 1.5's
README lacked: static IR drop 0.489% of VDD in the base (3.42 mV, at a leaf clock buffer of lane 4) and 0.484%
in the drop, VSS 0.384% and 0.358%, against 3%; power 153.54 and 154.67 mW, as recorded in r18.

SLVT cells by unit (``scripts/vt_by_unit.py``) from release 1.4 to 1.5 in the base: 8,767 of 88,618 cells
(9.89%) to 10,543 of 79,445 (13.27%). The clock tree took 1,030 more (344 bank gates in SLVT and their
buffers: 724 to 1,754), the range coder 528 more and the packer 490 more, and the bank gates removed 9,173
cells, mostly multiplexers with few SLVT among them, which raised the share further.

Attempts
--------

Each attempt is judged at global route and, where it got there, at sign-off's timing group on the finished
layout. Figures at sign-off are setup at SS and hold at FF in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Attempt
     - Base
     - Drop
   * - 1: period at 800 ps, hold repair keeping nets under 60 ps from hold cells (``set_dont_touch`` only)
     - route stage stopped: -12.9 setup, -27.1 hold at global route, all on out_tready into the output skid
     - route stage stopped: -11.7, -24.8, the same class
   * - 2: floor 50 ps, hold cells under it taken out, remaining ends given a BUFx2 at the last path pin over
       the floor (not the end pin)
     - sign-off +22.8 / -3.4 (two scan inputs from a probability register, whose only pin over the floor was
       the end's own)
     - sign-off +18.6 / +5.3
   * - 3: the end's own pin allowed (f10f683)
     - sign-off +15.8 / +4.1; whole sign-off run: all but the record check pass, power 159.60 mW; but the
       floorplan check put it at 58.06% at placement start, over the window
     - sign-off +20.2 / +6.6; whole run: all but the record, power 158.87 mW
   * - 4: the base synthesized at 869 ps (the drop stays at 800 ps)
     - 56.99% at start (the same netlist as release 1.5's), sign-off +12.5 / +4.9, power 157.68 mW; the scan
       check failed: the ring chain ended on the ready synchronizer's first stage, whose D comes through a
       reset gate; the project's clock check read 62.2 ps of skew
     - at 869 ps too, the route stage stopped at -42.8 ps on scan_en into the lane gates' test enables, so the
       drop keeps its netlist of 800 ps (d74df5d)
   * - 5 to 7: the tree stage turns a chain that ends on a first stage; skew attempts (below)
     - scan check passes; skew 65.0, then 63.9 ps
     - unchanged DEF (90279627...), skew 50.6 ps

Attempt 2 came from reading the route stage's worst paths: the out_tready paths carried two hold cells on the
port's own trunk, and the remaining hold misses were on bits whose short branch had pins with 46 to 81 ps of
setup slack that the released hold repair did not use. The layouts of attempt 3 built again in another folder
gave the same DEFs, so the grade's flow repeats.

Skew. The clock check measures core_clk over every register, SRAM pin and spare flop. Three attempts on the
base, each in the tree stage on placement estimates:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result on extraction
   * - A BUFx2 behind every bank gate whose first register arrived over 52 ps before the latest register (41
       gates)
     - 65.0 ps: lane 4's unit tree came out 10 ps earlier (pack_data at 290.8 ps)
   * - Bank branches held inside a window set by the registers outside them
     - stopped: those registers alone were 60.5 ps apart on the estimates, so no bank leveling can close it
   * - The tree's buffers and gates kept from repair (``set_dont_touch``)
     - 63.9 ps, and the drop's route stage stopped 20 ps short of setup
   * - None of these (the released layout, da8d728)
     - 66.9 ps; the drop 50.6 ps

The figure moved between 62.2 and 66.9 ps in builds that differed only in the ring chain's end, so it is left
as a listed miss (``g125-base-clock-skew`` in ``signoff/pending``). Sign-off's own clock items (tree, slew and
port skew at every corner) pass.

Hold cells on each class's worst path
-------------------------------------

From ``flow/class_paths.tcl`` on release 1.5's layouts and on the finished 1.25 GHz layouts (base from
da8d728's build, drop from d74df5d's, the DEF of r21), both at 800 ps with the flow's extraction. Setup slack
in ps, then the hold cells on the path and their delay.

.. list-table::
   :header-rows: 1

   * - Class
     - Base, release 1.5
     - Base, release 1.6
     - Drop, release 1.5
     - Drop, release 1.6
   * - Probability RAM
     - -27.4, two (79.1 ps)
     - +13.4, none
     - -29.3, one (52.7 ps)
     - +21.1, one (54.4 ps)
   * - Bound
     - -30.1, none
     - +10.0, none
     - -24.2, none
     - +18.7, none
   * - out_tready
     - -2.6, one (37.0 ps)
     - +3.7, none
     - -64.5, two (59.5 ps)
     - +20.5, one (40.4 ps)
   * - Sequencer
     - -27.3, one (46.4 ps)
     - +10.5, none (index_value into the row split)
     - -24.7, none
     - +24.2, none
   * - Token check
     - -1.7, the same cell
     - +14.0, none
     - -7.2, none
     - +25.3, none

The cells left on the drop's worst RAM and out_tready paths went in where their net had at least 50 ps of
setup slack before, as the rule allows, and took their own delay out of it. On out_tready the short and the
long path are the same port path, so the rule keeps the cells off the trunk that the bits share and puts them
on each bit's own net (an attempt-4 build of the base had two cells, 51.7 ps, on skid_data[35]'s own D net at
+6.3 ps). The worst RAM hold path starts at a write-select register in both layouts (+39.7 ps base with three
cells, 41.9 ps, and +37.6 ps drop with two, at FF), so the delay stands on that branch.

Reconvergence credit on the two worst paths at 800 ps (G1): the bound path 28.5 ps (base) and 29.4 ps (drop),
against 37.6 and 40.1 ps in release 1.5, and the RAM path 45.1 and 45.8 ps.

New checks seen to fail
-----------------------

- ``scripts/slack_classes.py``: on a table with a line of no known kind, and on one without core_clk's
  period, exit 1 each.
- ``scripts/vt_by_unit.py``: on a missing netlist and on one with no cells, exit 1 each.
- ``scripts/source_after.py``: on a stage script without the line it inserts after, exit 1 and no copy.
- ``flow/class_paths.tcl``: on a folder with no layout, exit 1.
- ``scripts/listed_miss.py``: before the pending row was written (the clock check of attempt 7 failed with
  ``listed_miss: FAIL, signoff/pending does not list g125-base-clock-skew``), and on a report whose failure is
  an insertion miss, exit 1 each.
- The lane power-up bench (``make NARROW=1 mutant-tests``) with ``tests/faults/narrow_lane_reset_gate.patch``:
  ``LANE-POWERUP FAIL: lane_chunk is 0x403 after reset, expected 0x5 (16 failures)``. The same fault passes the
  four-state reset check, because an X on a gate's enable gives an X clock, and a change from 0 to X counts as a
  rising edge there. CI runs the fault and requires the failure.

Not run here: the bench's lane chunk cycles under back-pressure on their own (no RTL changed, and the
sign-off bench's back-pressure test passes in the whole runs); the sign-off command's whole run on attempts 5
to 7.
