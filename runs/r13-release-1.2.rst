Release run of release 1.2, the fast grade
==========================================

Run r13 is ``make signoff`` run once, as one command, on a fresh clone of commit 77cb205 with ``build/`` a link to
an empty folder. For each revision, side by side, it built release 1.0's layout at four threads, made the patched
copy, ran the ECO stage and finished release 1.1's layout, and compared both DEFs with ``eco/start.md5`` and
``eco/finished.md5``; then it built the fast grade at 0.869 ns at four threads, compared its finished DEF with
``runs/fast.md5`` (the recording run r12's), wrote the hand-off views, ran the own checks, wrote the grade's
sign-off configuration and ran ``signoff run --release`` at seven cores. It took 4,657 s (78 minutes): 14 and 15
minutes for releases 1.0 and 1.1 of the base and of the drop, 9 minutes for each grade flow, 2 minutes for views and own checks, and 51 and 52
minutes for the two sign-off runs. A CI run (``.ci/run`` on another fresh clone of 77cb205, empty HOME) shared the
machine for its first 28 minutes.

Commit 77cb205 differs from be45d18, on which r12 recorded the grade, in the layout scripts only by the hook
procedures that wrap the router's own commands (``tools/layout_hooks.tcl``), and in documents and records. All six
finished DEFs are byte for byte the recorded ones, so the record check compared this run with the rows that r12
wrote.

A first start of the release run on a fresh clone of a971e39 was stopped by hand once the hook change was ready,
after the base's release 1.0 and 1.1 MD5 checks, its grade flow (387 s) and its grade MD5 check had passed; the
drop had not finished release 1.1's flow. It gave no sign-off result.

Result lines
------------

Both sign-off runs passed with the release bars::

    SIGNOFF PASS lze-fast-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-fast-drop: 31 passed; not applicable: antenna, rebuilt, levels

The step lines and each own check's result line, from the run's output (the chain lines of the floorplan and scan
checks are left out here)::

    PASS base release-1.1-flow (841 s)   PASS drop release-1.1-flow (910 s)
    PASS base release-1.0-md5 (1 s)      PASS drop release-1.0-md5 (1 s)
    PASS base release-1.1-md5 (0 s)      PASS drop release-1.1-md5 (1 s)
    PASS base flow (559 s)               PASS drop flow (560 s)
    PASS base grade-md5 (1 s)            PASS drop grade-md5 (0 s)
    PASS base views (46 s)               PASS drop views (32 s)
    PASS base flow-results (0 s)         PASS drop flow-results (0 s)
    PASS base clocks (4 s)               PASS drop clocks (3 s)
    PASS base vt (1 s)                   PASS drop vt (1 s)
    PASS base floorplan (14 s)           PASS drop floorplan (9 s)
    PASS base classes (5 s)              PASS drop classes (5 s)
    PASS base scan (7 s)                 PASS drop scan (10 s)
    PASS base equiv (35 s)               PASS drop equiv (32 s)
    PASS base reset-x (1 s)              PASS drop reset-x (0 s)
    PASS base status-wrap (0 s)          PASS drop status-wrap (1 s)
    PASS base config (1 s)               PASS drop config (0 s)
    PASS base signoff (3038 s)           PASS drop signoff (3091 s)

    base release-1.0-md5: md5: PASS release 1.0 base: ... has the recorded md5 3b9fddb1fcb301988f17f0a781b070b1 (eco/start.md5)
    base release-1.1-md5: md5: PASS release 1.1 base: ... has the recorded md5 ca7d7fc9a5afc5efaf07634df10dd227 (eco/finished.md5)
    base grade-md5: md5: PASS fast grade base: ... has the recorded md5 8350c51f42f7fa1e7905fd226aac1b2b (runs/fast.md5)
    base flow-results: check_flow: PASS (0 unlisted misses)
    base clocks: core_clk  slow        15117     24        301.2      345.3     44.1  pass
    base clocks: ring_clk  slow          144      0         73.7       76.8      3.1  pass
    base vt: vt_share: PASS (SLVT 10.12% of 87621 cells, limit 25.0%)
    base floorplan: check_floorplan: outline 286.69 x 192.78 um, utilization at start 57.58%, 24 SRAMs, 432 pins, 15261 scan registers
    base floorplan: check_floorplan: PASS
    base scan: scan-check: PASS (16 chains, 1208 cycles)
    base equiv: equiv: PASS (build/checks/fast-base/netlist/final.v)
    base reset-x: XCHECK PASS
    base status-wrap: STATUS-WRAP PASS

    drop release-1.0-md5: md5: PASS release 1.0 drop: ... has the recorded md5 bc141ce68f2e18e86a13a91319e8ea72 (eco/start.md5)
    drop release-1.1-md5: md5: PASS release 1.1 drop: ... has the recorded md5 3b667e4454abf8d33294399580ffec40 (eco/finished.md5)
    drop grade-md5: md5: PASS fast grade drop: ... has the recorded md5 6874d9a2bf26587e2cbdc6ae76810aeb (runs/fast.md5)
    drop flow-results: check_flow: PASS (0 unlisted misses)
    drop clocks: core_clk  slow        15405     24        300.3      343.5     43.3  pass
    drop clocks: ring_clk  slow          144      0         87.6       90.4      2.8  pass
    drop vt: vt_share: PASS (SLVT 10.79% of 88599 cells, limit 25.0%)
    drop floorplan: check_floorplan: listed miss floorplan-drop-utilization: utilization at the start of placement is 58.68%, target 62.0% within a point
    drop floorplan: check_floorplan: outline 286.69 x 192.78 um, utilization at start 58.68%, 24 SRAMs, 432 pins, 15549 scan registers
    drop floorplan: check_floorplan: PASS
    drop scan: scan-check: PASS (16 chains, 1227 cycles)
    drop equiv: equiv: PASS (build/checks/fast-drop/netlist/final.v)
    drop reset-x: XCHECK PASS
    drop status-wrap: STATUS-WRAP PASS

    make signoff: 4657 s, PASS

The timing ECO stage's lines (``build/fast/VARIANT/route_eco/route_eco.log``)::

    base: route_eco: before, slew and capacitance violators 0
    base: route_eco: after, slew and capacitance violators 0, 0 nets routed again
    drop: route_eco: before, slew and capacitance violators 1
    drop: route_eco: round 1 routes 268 nets again
    drop: route_eco: after, slew and capacitance violators 0, 268 nets routed again

Excerpts of the sign-off reports
--------------------------------

The base's check lines, in the order the command ended them (the drop's are the same checks, all passed)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 101 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  structure    6 of 6 items passed, 124 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  frozen       4 of 4 items passed, 425 s
    PASS  grid         7 of 7 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  macros       7 of 7 items passed, 472 s
    PASS  bench        16 of 16 items passed, 473 s
    PASS  electrical   13 of 13 items passed, 480 s
    PASS  parasitics   3 of 3 items passed, 480 s
    PASS  slack        36 of 36 items passed, 515 s
    PASS  corners      11 of 11 items passed, 545 s
    PASS  coverage     3 of 3 items passed, 620 s
    PASS  crossings    7 of 7 items passed, 632 s
    PASS  lvs          7 of 7 items passed, 819 s
    PASS  power        4 of 4 items passed, 1778 s
    PASS  exceptions   3 of 3 items passed, 1797 s
    PASS  constrained  19 of 19 items passed, 1799 s
    PASS  clocks       16 of 16 items passed, 1799 s
    PASS  sdc          21 of 21 items passed, 1800 s
    PASS  routing      6 of 6 items passed, 2150 s
    PASS  rtl          7 of 7 items passed, 2229 s
    PASS  gatesim      24 of 24 items passed, 2400 s
    PASS  ir           2 of 2 items passed, 2477 s
    PASS  drc          3 of 3 items passed, 2955 s
    PASS  mutants      2 of 2 items passed, 3014 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lane_chunk_cycles=74296 synth_cells=69989 die_area_um2=55267 core_area_um2=53215 cell_area_um2=12553
             wire_length_um=7.0878e+05 power_mw=209.34 period_ns=0.869 setup_slack_ns=0.018817 hold_slack_ns=0.013668
             timed_endpoints=67938 exceptions=10 excepted_endpoints=436 max_delays_ns=0.869

Items of the frozen, IR drop, bench and power checks (``report.json`` of each run)::

    base frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    drop frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    base ir: drop/VDD 0.41629 % (at most 3), 2.91 mV; drop/VSS 0.38643 % (at most 3), 2.71 mV
    drop ir: drop/VDD 0.39786 % (at most 3), 2.78 mV; drop/VSS 0.36386 % (at most 3), 2.55 mV
        note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9
    base bench: clock/core_clk period_ns is 0.869; the runs applied 0.87 ns
    base power: total 209.3 mW on the run test=workload, mode func, corner TT
    drop power: total 210.1 mW on the run test=workload, mode func, corner TT
        note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power
        and IR drop are estimates

Figures
-------

Sign-off figures by mode and corner (ns in ``report.json``, ps here):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Fast base
     - Fast drop
     - r11 ECO base
     - r11 ECO drop
   * - Period of core_clk (ps)
     - 869
     - 869
     - 952
     - 952
   * - Setup, functional, SS (ps)
     - +18.8
     - +40.1
     - +32.3
     - +43.0
   * - Hold, functional, FF (ps)
     - +13.7
     - +10.0
     - +12.8
     - +12.7
   * - Worst shift setup, SS (ps)
     - +548
     - +605
     - +409
     - +435
   * - Clock skew (sign-off's figure, ps)
     - 39.3
     - 41.9
     -
     -
   * - Static IR drop, worst rail
     - 0.42% (VDD)
     - 0.40% (VDD)
     - 0.42%
     - 0.39%
   * - Power at TT, workload run (mW)
     - 209.3
     - 210.1
     - 200.7
     - 202.0
   * - Cell area (um2)
     - 12,553
     - 12,750
     - 12,615
     - 12,858
   * - Cells of the finished layout, no taps or fill
     - 87,621
     - 88,599
     - 87,730
     - 89,328

The worst path of each timing class of the plan (``make GRADE=fast class-report``, the flow's own timing at SS on
the extracted layout, not the sign-off command's)::

    base  prob_ram_write_back  +40.3 ps   range_bound  +39.7 ps   sequencer  +59.2 ps   packer_record  +110.9 ps
          packer_pending      +100.0 ps   out_tready   +12.5 ps   fallback_counter  +227.4 ps   raw_tvalid  +42.0 ps
    drop  prob_ram_write_back  +40.1 ps   range_bound  +36.8 ps   sequencer  +53.6 ps   packer_record  +109.7 ps
          packer_pending       +87.5 ps   out_tready   +55.2 ps   fallback_counter  +236.8 ps   raw_tvalid  +41.8 ps

The base's worst flow path is out_tready into the output skid buffer (+12.5 ps in the flow, +18.8 ps at sign-off);
the class report of the recording run's first try had that path at +35.4 ps, before the scan reorder was mended.

What this run did not do
------------------------

- The DRC deck ran on 116 of the die's 580 windows, as the sign-off command samples large dies; the other windows
  were not checked. The kit has no device-level LVS deck, so LVS traced metal and vias to the cell pins.
- The SRAMs are black boxes with a typical-only view: paths through them, their power and the IR drop are
  estimates.
- The bench applies core_clk at 0.87 ns, its clock's resolution, against the grade's 0.869 ns; the sign-off
  command's bench and power checks accept that and say so.
- The drop's utilization at the start of placement, 58.68%, stays the listed miss ``floorplan-drop-utilization``.
