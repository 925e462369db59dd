Recording run of release 1.3, the spare and ECO 2 layouts
=========================================================

Run r14 is ``make signoff SIGNOFF_FLAGS=--record``: for each revision, side by side, releases 1.0, 1.1 and 1.2
rebuilt and compared with ``eco/start.md5``, ``eco/finished.md5`` and ``runs/fast.md5``, beside them the spare
layout's flow at four threads and its DEF against ``runs/spare.md5``, the ECO file derived again, the ECO 2
stage, the views and own checks of both layouts, then ``signoff run --record`` on the spare layout and then on
the ECO 2 layout at seven cores. Its figures go to ``runs/signoff.csv`` for the release run to compare, and
the ECO 2 layouts' finished DEF MD5s to ``runs/eco2.md5``.

Before the run: the ECO 2 stage
-------------------------------

The stage was run on the spare layouts (the builds that the recording run then took, made by make at four
threads, DEF MD5s as in ``runs/spare.md5``) while the ECO file generator was written. Worst setup slack through
the new nets at SS, in the stage's own extracted timing (``eco2_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - ECO files made by
     - Base
     - Drop
   * - Overflow from the late D2 through buffers to every bit (the first design)
     - -63.8 ps
     - not run
   * - Saturation from register outputs only, consumers mapped first
     - -187.4 ps
     - not run
   * - Producers first, the two trees level by level, inverters driving eight ORs
     - -68.6 ps
     - -369.4 ps
   * - As above, four ORs a driver
     - +24.8 ps
     - -257.6 ps
   * - An inverter then buffers of two strengths for the fan-out
     - +46.7 ps
     - -72.8 ps
   * - Local search on estimated arrival (committed in e3c19b7)
     - +21.1 ps
     - +18.5 ps

Each failing try was read at its worst path: a tree gate 50 um from its registers (long wires early in the
chain), an x1 inverter driving eight ORs spread over 100 um (46 fF, 708 ps slew), or an OR far from a register
whose D arrives late. The status counters' column has four or five spare groups within 17 um in each revision,
fewer cells than the change needs, so a greedy mapping leaves some gates far away; the local search trades
those places against an estimate of each counter bit's arrival. Two more ideas were tried and dropped: gating
CHUNKS_BAD's increment (the synthesized counter has no net that carries the increment alone, so no rewire
saves the ORs), and grouping each buffer's ORs by place (-92.0 ps and -347.2 ps, since the ORs then took the
spares that the buffers needed). The local search's tries with a uniform late-D estimate gave +2.0 and -54.9
ps, and +4.2 and +5.8 ps; the committed one counts 6 ps more for each higher bit.

Own checks on bad inputs
------------------------

- Floorplan check, spare coverage: ``tests/drop_spare_groups.py`` removed the 164 cells of groups g13 to g29
  from the spare base's placed and finished DEFs; the check failed with ``logic cell hold32118 is 38.37 um from
  the nearest spare group, over 25 um`` (and the start and finished spare lists differing), exit 1.
- Floorplan check, spare area: the spare base with ``--spare-budget 60`` failed with ``spare area 72.93 um2 is
  over the budget of 60 um2``, exit 1.
- ECO 2 figures: the ECO 2 base DEF with one spare moved by 0.216 um failed with ``components differ (a cell was
  added, removed, moved or resized)``, exit 1.
- ECO file check (``make GRADE=fast ECO2=1 eco2-file``): each change of the generator above made it fail
  against the committed file until that was replaced.

First start (commit 4974574)
----------------------------

The first start ran in the working tree with the spare and ECO 2 layouts built. All MD5 checks and own checks
passed, and releases 1.0 to 1.2 of both revisions rebuilt to their recorded MD5s. It gave no record:

- Both spare layouts' sign-off runs were stopped by the machine's out-of-memory killer (the sign-off command's
  main process at 10.8 GB) after 358 s and 571 s, with no verdict: a CI run on a fresh clone shared the machine
  and its flows and benches took the rest. The CI run was stopped; no CI result comes from it.
- Both ECO 2 layouts' bench failed in every case that reads the registers, for example ``register CHUNKS_BAD
  reads 000b, expected 0000``: the bench of ECO 2's copy built the expected values with function calls inside
  an assignment pattern, which the sign-off command's simulator (Verilator 5.046) reads as 0. A 15-line bench
  reproduced it. Commit 0f18980 takes the values into variables first; ``--only lock,design,bench`` then passed
  on both ECO 2 configurations (16 of 16 bench items each). The run was stopped.

The run
-------

The second start ran on commit 0f18980 in the working tree, with all layouts built by the first.
It took 3,553 s (59 minutes): the layouts and the released builds were up to date, so the steps before the
sign-off command took two minutes, and the sign-off runs 1,636 to 1,749 s each, two at a time. The run recorded
14 figures of each of the four configurations in ``runs/signoff.csv`` and wrote the ECO 2 DEFs' MD5s, which
equal the ones committed in ``runs/eco2.md5`` before the run (the stage had not changed since).

Result lines::

    SIGNOFF PASS lze-spare-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-eco2-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-spare-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-eco2-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: 3553 s, PASS

Every step passed on both revisions: the six released DEFs' MD5s (release 1.0 base 3b9fddb1..., drop
bc141ce6...; release 1.1 base ca7d7fc9..., drop 3b667e44...; release 1.2 base 8350c51f..., drop 6874d9a2...),
the spare layouts' MD5s (base 5329f33e..., drop 10c9d19e...), the ECO files derived again, and on each of the
four layouts the flow results, clocks, SLVT share, floorplan and spares, scan through 16 chains, equivalence
with the RTL of its copy, the four-state reset check and the status block's wrap. Own checks' lines (chain lines
left out)::

    base spare-floorplan: spare field 75 groups, 862 cells, 72.93 um2 ... (budget 80), farthest logic cell 23.37 um from a group (hold33425; limit 25)
    base spare-floorplan: utilization at start 57.95%, 24 SRAMs, 432 pins, 15261 scan registers; PASS
    drop spare-floorplan: spare field 75 groups, 862 cells, 72.93 um2 ... (budget 80), farthest logic cell 23.37 um from a group (hold31815; limit 25)
    drop spare-floorplan: listed miss floorplan-drop-utilization: 59.06%, target 62.0% within a point; PASS
    base spare-clocks: core_clk slow 15129 24 289.2 336.9 47.7 pass; 12 spare flops, arrivals 292.4 to 326.9 ps
    base eco2-clocks:  core_clk slow 15129 24 289.3 337.0 47.6 pass; 12 spare flops, arrivals 292.5 to 327.0 ps
    drop spare-clocks: core_clk slow 15417 24 301.9 340.7 38.8 pass; 12 spare flops, arrivals 302.9 to 319.5 ps
    drop eco2-clocks:  core_clk slow 15417 24 301.9 340.7 38.9 pass; 12 spare flops, arrivals 302.9 to 319.5 ps
    base vt: SLVT 7.75% of 87565 cells (spare and ECO 2)    drop vt: SLVT 8.08% of 90269 cells (spare and ECO 2)
    scan-check: PASS (16 chains, 1208 cycles) on all four layouts
    equiv: PASS on all four layouts; XCHECK PASS and STATUS-WRAP PASS on the spare (ECO 1) and ECO 2 copies

ECO files (``scripts/eco2_design.py``): 104 spares taken in each revision, base 8 AND2, 7 AOI22, 6 BUF, 19 INV,
12 NAND2, 17 NOR2, 7 OAI22, 27 OR2 and 1 XOR2, drop 7 AND2, 8 AOI22, 8 BUF, 17 INV, 13 NAND2, 15 NOR2, 7
OAI22, 28 OR2 and 1 XOR2; the farthest spare 77.3 um (base) and 98.0 um (drop) from the greedy place of its gate,
30 and 49 beyond 25 um.

Sign-off figures and worst paths (slack items of each ``report.json``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS (func)
     - Worst setup path
     - Hold at FF
     - Worst hold path
   * - spare base
     - +33.0 ps
     - out_tready to u_packer.u_out_skid.out_valid
     - +9.3 ps (func and shift)
     - u_west_bus_far.g_regs.stage[0][111] to g_lane[3].u_lane.u_raw_ram.u_macro/wd_in[111]
   * - spare drop
     - +30.2 ps
     - out_tready to u_packer.u_out_skid.skid_valid
     - +14.5 ps (func and shift)
     - g_lane[7].u_lane.u_prob.write_select[3] to write_select[1]/SI (a scan link)
   * - ECO 2 base
     - +27.2 ps
     - u_ingress.bad_dest to u_status.protocol_errors[15]
     - +9.3 ps
     - as the spare base
   * - ECO 2 drop
     - +21.3 ps
     - u_core_reset.rst_pipe[1] to u_status.chunks_bad[1]
     - +14.5 ps
     - as the spare drop

Shift mode setup at SS: +552 ps (base layouts) and +610 ps (drop layouts). The frozen check: 4 of 4 items with
0 changes on the spare layouts against release 1.1's finished base, 8 of 8 on the ECO 2 layouts against their
spare layout (base_layers, ports, pins, pin_order, outline, M8, V8, M9). Faults: credit_reset_lost and
fallback_saturates caught on the spare layouts, credit_reset_lost, eco2_fallback_saturates and eco2_bad_wraps on
the ECO 2 layouts. IR drop at the grade's power: 0.380% and 0.344% (base layouts), 0.375% and 0.378% (drop
layouts) on VDD and VSS. Power at TT: 210.7 mW (base layouts) and 210.4 mW (drop layouts).
