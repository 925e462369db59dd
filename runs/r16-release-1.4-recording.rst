Recording run of release 1.4, the low-power layouts
===================================================

Run r16 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 486a818, in the development build: for each
revision, side by side, releases 1.0 to 1.3 rebuilt and compared with ``eco/start.md5``, ``eco/finished.md5``,
``runs/fast.md5``, ``runs/spare.md5`` and ``runs/eco2.md5`` (all ten DEFs equal), the low-power layout's flow
at four threads, its views and own checks, then ``signoff run --record`` at seven cores. It took 1,724 s. The
low-power stages whose inputs had not changed since the development runs below were taken from them, as make
does; the release run r17 builds everything again from an empty ``build/``. Its figures went to
``runs/signoff.csv`` and the finished DEFs' MD5s to ``runs/lp.md5``. During the run, the pending row's text
and the plan gained the measured ledger (commits fbf70e9 and before); the row's key did not change.

Result lines::

    SIGNOFF PASS lze-lp-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-lp-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: 1724 s, PASS
    RECORD base low-power DEF md5 596791562c85ee298b28e0fa080ed2ed
    RECORD drop low-power DEF md5 490c4981ea08dd46d3b4e97eec664f61

Before the run: the tree stage and the layouts
----------------------------------------------

The RTL change (``power/rtl.patch``) passed ECO 2's bench in both revisions (16 of 16 items, lane chunk cycles
74,296), the reset check and the status wrap before any layout was made. The tree stage then took three tries,
each judged at placement on the stage's own branch log and clock report:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Spine pins
     - Latest branch, first round
     - Insertion, skew at placement (base)
   * - Released stage on the low-power netlist
     - 
     - 
     - stopped: ``isBlock`` read as a bare word (a script fault, fixed)
   * - RAM gates and bank gates straight on the spine, copied buffer levels behind the RAM gates
     - 33
     - 397.3 ps
     - 424.2 ps, 124.6 ps (FAIL)
   * - RAM gates of a lane pair and the bank gates on a buffer of their own at the tap, bank gates within the
       spine's reach, RAM branches leveled against their lane by measurement
     - 18
     - 350.4 ps
     - 357.0 ps, 30.5 ps (pass)

The second try loaded the spine with 20 more clock pins, four of them far west at the ingress, and every branch
came 30 to 56 ps later than in release 1.3 (341.2 ps); the leveling rounds then chased a moving target. The
copied buffer levels alone left each RAM 60 to 100 ps before its lane's registers, because the copies drive one
pin where the lane tree's buffers drive many. In the third try the spine is back to 18 pins, and the RAMs
arrive within a leveling step of their lane's mean.

Synthesis with its default goal gave a placement start of 58.43%, over the window; the area goal gave 57.70%
(the plan's section "Power recovery", Area ledger, and ``tools/log_excerpts.rst``). The finished base had one
ring on a scan-enable buffer net (net7845), which the wiring check counts, so the timing ECO stage of the
low-power layouts routes such nets again. A sign-off run on the first finished layouts (not recorded) passed
every check but record in the base; the drop failed electrical's port buffers, because setup repair in
placement had removed ring_in_valid's input buffer, so the timing ECO stage now gives such a port its buffer
again. Both changes are patches on copies of the released stage scripts (``power/cts.patch``,
``power/route_eco.patch``); the released flows keep their scripts, and their ten DEFs were rebuilt equal to
their records in this run.

Own checks on bad inputs
------------------------

- ``scripts/power_table.py`` failed on a copy of the spare base's instance table cut mid-row, on one cut at a
  line end, on a missing table, on a report without ``leakage_power_mw``, on a total off by 0.1 mW and on an
  activity file without its closing loop, each with exit 1 and a line that starts ``power_table: FAIL``.
- ``scripts/gate_picture.py`` on release 1.3's spare base (no SRAM gates): ``gate_picture: no SRAM clock gates
  in the layout``, exit 1.
- ``tools/wiring.tcl`` stopped the stage on the wiring check's own information lines, which it could not read as
  fault lines, before they were skipped (``wiring_fault_nets: cannot read the line '[INFO ...'``).
- ``make LP=1 access-check`` (added after this run, commit b39619c) failed on both of its faults: with the raw
  RAM's gate open with its lane gate, lane 7's raw RAM took 76,125 clock edges for 8,448 accesses (0.9892 a
  cycle); with the sequencer's raw_read stuck at 1, 76,704 accesses (0.9858 a cycle). Unfaulted, every lane's
  raw RAM takes 8,448 accesses and as many edges (0.1098 a cycle) and its coded RAM 512 (0.0067).

Power by part
-------------

From each run's instance power table and finished DEF (``scripts/power_table.py``); release 1.3's columns are
recording run r14's, which release run r15 repeated with the same DEFs:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.3 base
     - Low-power base
     - Release 1.3 drop
     - Low-power drop
   * - SRAMs, fixed
     - 96.00
     - 96.00
     - 96.00
     - 96.00
   * - SRAMs, dynamic
     - 73.43
     - 27.94
     - 73.47
     - 27.91
   * - Flops
     - 19.09
     - 18.54
     - 19.48
     - 18.98
   * - Clock tree
     - 11.65
     - 10.89
     - 10.93
     - 10.49
   * - Logic
     - 7.28
     - 7.36
     - 7.29
     - 7.15
   * - Leakage (SRAMs 3.09)
     - 3.23
     - 3.26
     - 3.23
     - 3.26
   * - Total, equal to the check's power_mw
     - 210.68
     - 163.98
     - 210.41
     - 163.78

Lever shares. The SRAMs' instance power depends on their clock alone, so the RAM gates' share is read from the
SRAM row: 45.49 mW (base) and 45.56 mW (drop). The raw RAMs now take 2.74 mW and the coded RAMs 0.17 mW, for 8
each; the probability RAMs keep their 25.0 mW. The skid bank gates' share is read from the flops under
``u_ingress.u_raw_skid`` and ``u_ingress.u_tok_skid``: 0.611 mW before, 0.019 mW after (base), so 0.59 mW. Those
two shares were not measured on layouts that differ by one lever alone: the release 1.3 and release 1.4 layouts
also differ in ECO 2's logic, the synthesis goal and every placement, so the changes of the clock tree (-0.76
mW, base) and logic (+0.08 mW) rows are not assigned to a lever.

Area ledger at placement start
------------------------------

Cell area of the synthesized netlists by unit (the kit's cell sizes, before the scan swap), release 1.3's spare
base against the low-power base of this run, and the floorplan check's utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Release 1.3's spare base, cells outside the SRAMs
     - 9,884.1 um2, 57.95%
   * - Status unit (ECO 2's logic)
     - +0.2 um2
   * - 16 RAM gates
     - +4.2 um2
   * - Ingress: 4 bank gates in, load-enable multiplexers of 430 bits out
     - -51.8 um2
   * - Lanes, other units
     - -0.5 um2
   * - Low-power base
     - 9,836.2 um2, 57.71% (limit 58.00%)
   * - Low-power drop (release 1.3's spare drop: 10,078.2 um2, 59.06%)
     - 10,024.3 um2, 58.78% (listed miss, window 61% to 63%)

Clocks, paths and thin margins
------------------------------

Clock report on the extracted layouts (``make LP=1 clocks``): core_clk 299.6 to 337.9 ps, skew 38.3 ps (base),
299.5 to 351.7 ps, skew 52.2 ps (drop), with 24 SRAM clock pins and 12 spare flops among the sinks. The gated
raw and coded RAMs arrive at 303.3 to 336.4 ps (base) and 299.5 to 339.3 ps (drop); the registers' mean is 317.5
and 326.4 ps. The drop's latest sink is g_lane[5]'s probability RAM (351.7 ps), on its lane gate as before.

Sign-off's worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Drop
   * - Setup, func, SS
     - +40.2 ps, g_lane[2] probability output to the range coder's bound
     - +37.6 ps, g_lane[1] probability RAM read data to its write data
   * - Hold, func and shift, FF
     - +13.9 ps, a scan link in g_lane[2]'s range coder
     - +11.2 ps, tok_tdata[33] into the token skid's output entry
   * - Setup, shift, SS
     - +624.6 ps
     - +564.2 ps
   * - Gating setup, SS (the flow's extraction)
     - +73.4 ps, g_lane[2]'s raw RAM gate
     - +104.0 ps, the token skid's output gate

The thin spots of release 1.3, read on the flow's extraction of these layouts: hold from the west bus into the
raw RAM's write data is +22.6 ps (base, g_lane[3]) and +21.9 ps (drop, g_lane[7]), against +9.3 ps in release
1.3's base, now that the raw RAMs' clock comes from their own gates at about the lane's mean; setup into the
saturating counters is +154.1 ps (base) and +106.8 ps (drop), where ECO 2's spares gave +27.2 and +21.3 ps at
sign-off. The drop's thinnest hold is now a west port into the token skid's output entry, which the bank gate
clocks: +11.2 ps.

Mutants. 27 of 30 caught in both revisions (sign-off's mutants check passes at 90%). Survivors: the snapshot's
core_ack term and the probability-reset interlock (both survived in release 1.3's spare base, r14), a
constant bit of a byte FIFO entry (base; set aside in r14), load_done stuck at 0 in load_write (drop; proved equivalent in release 1.3's
spare base), and the sequencer's raw_read stuck at 1 (control draw), which changes only how often the raw RAM is
read. The bench is locked and cannot see access counts, so the last one got a test of its own: the access check
above fails on it. The other four stay listed.
