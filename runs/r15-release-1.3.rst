Release run of release 1.3, the spare and ECO 2 layouts
=======================================================

Run r15 is ``make signoff`` run once, as one command, on a fresh clone of commit 1fb8a23 with ``build/`` a link
to an empty folder. For each revision, side by side: releases 1.0 and 1.1 rebuilt at four threads and compared
with ``eco/start.md5`` and ``eco/finished.md5``, then release 1.2's fast grade and ``runs/fast.md5``; beside them
the spare layout's whole flow at four threads and its DEF against ``runs/spare.md5``, the ECO file derived again
from it and compared with ``eco/eco2_VARIANT.eco``, the ECO 2 stage and its DEF against ``runs/eco2.md5``, the
views and own checks of both layouts, and ``signoff run --release`` on the spare and then the ECO 2 layout at
seven cores. It took 3,714 s (62 minutes): 253 and 300 s for the spare flows, 104 and 105 s for the ECO 2 stage
with its GDS and picture, 404 s for each revision's releases 1.0 and 1.1, 255 and 278 s for release 1.2, about
two minutes of views and own checks for each layout, and 1,482 to 1,617 s for each sign-off run, two at a time.
No other run shared the machine. All ten finished DEFs equal their records, so the record check compared this
run with the rows that r14 wrote; every sign-off figure equals r14's.

Commit 1fb8a23 is r14's commit 0f18980 with the run records of r14 added (``runs/``), and nothing else.

Result lines
------------

::

    SIGNOFF PASS lze-spare-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-eco2-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-spare-drop: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-eco2-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 3714 s, PASS

Every step line of both revisions reads PASS: release-1.1-flow, release-1.0-md5, release-1.1-md5,
release-1.2-flow, release-1.2-md5, spare-flow, spare-md5, eco2-file, eco2-flow, eco2-md5, and for each of the
two layouts views, flow-results, clocks, vt, floorplan, scan, equiv, reset-x, status-wrap, config and signoff.

MD5 lines::

    release 1.0 base 3b9fddb1fcb301988f17f0a781b070b1, drop bc141ce68f2e18e86a13a91319e8ea72 (eco/start.md5)
    release 1.1 base ca7d7fc9a5afc5efaf07634df10dd227, drop 3b667e4454abf8d33294399580ffec40 (eco/finished.md5)
    release 1.2 base 8350c51f42f7fa1e7905fd226aac1b2b, drop 6874d9a2bf26587e2cbdc6ae76810aeb (runs/fast.md5)
    spare layout base 5329f33eee52a0db189318c7ab1b014e, drop 10c9d19eb1782e888c72a579e3cb1570 (runs/spare.md5)
    ECO 2 layout base e4bcdf1aa4b7d0172e297571bc7ee502, drop 36e0f55151cd2bf900f9e8667d6a998e (runs/eco2.md5)
    eco2-file: PASS (eco/eco2_base.eco derives again from the spare layout), and the same for the drop

ECO 2 stage (``eco2.log`` and ``figures.rpt`` of each revision)::

    base: eco2: 104 spares taken, 104 new nets, 214 nets changed; router violations 0; 15 s
    base: eco2: worst setup slack through the new nets 21.1 ps (slow corner); worst hold 72.4 ps (fast corner)
    base: eco2_figures: 226 nets routed again (104 new), +5203.2 um of wire
    base: eco2_figures: wire change by layer: M2 +60.4 um, M3 +437.3 um, M4 +526.0 um, M5 +967.6 um, M6 +1886.9 um, M7 +1325.0 um
    drop: eco2: 104 spares taken, 104 new nets, 218 nets changed; router violations 0; 14 s
    drop: eco2: worst setup slack through the new nets 18.5 ps (slow corner); worst hold 77.6 ps (fast corner)
    drop: eco2_figures: 231 nets routed again (104 new), +7056.0 um of wire
    drop: eco2_figures: wire change by layer: M2 +98.4 um, M3 +213.2 um, M4 +515.2 um, M5 +831.6 um, M6 +3449.2 um, M7 +1948.3 um
    both: layers and vias whose shapes changed: M1, M2, M3, M4, M5, M6, M7, VIA12, VIA23, VIA34, VIA45, VIA56, VIA67
    both: eco2_figures: supply wiring and pins unchanged; PASS (components, supply wiring and pins as at the start)

Spares taken by type (ECO files): base 8 AND2, 7 AOI22, 6 BUF, 19 INV, 12 NAND2, 17 NOR2, 7 OAI22, 27 OR2,
1 XOR2; drop 7 AND2, 8 AOI22, 8 BUF, 17 INV, 13 NAND2, 15 NOR2, 7 OAI22, 28 OR2, 1 XOR2. Distance from each
spare to the greedy place of its gate: at most 77.3 um (base, 30 beyond 25 um) and 98.0 um (drop, 49 beyond).
M1 changed where taken spares' input pins left their tie nets; M8, V8 and M9 did not change.

Own checks (chain lines left out; the spare and ECO 2 layouts of a revision gave the same floorplan, scan and
SLVT lines)::

    base floorplan: spare field 75 groups, 862 cells, 72.93 um2 ... (budget 80), farthest logic cell 23.37 um from a group (limit 25)
    base floorplan: utilization at start 57.95%, 24 SRAMs, 432 pins, 15261 scan registers; PASS
    drop floorplan: spare field 75 groups, 862 cells, 72.93 um2 ... (budget 80), farthest logic cell 23.37 um from a group (limit 25)
    drop floorplan: listed miss floorplan-drop-utilization: 59.06%, target 62.0% within a point; PASS
    base clocks: core_clk slow 15129 24 289.2 336.9 47.7 pass (spare), 289.3 337.0 47.6 pass (ECO 2)
    drop clocks: core_clk slow 15417 24 301.9 340.7 38.8 pass (spare), 38.9 pass (ECO 2)
    clocks: 12 spare flops among core_clk's registers in all four layouts
    vt: SLVT 7.75% of 87565 cells (base layouts), 8.08% of 90269 cells (drop layouts)
    scan-check: PASS (16 chains, 1208 cycles); equiv: PASS; XCHECK PASS; STATUS-WRAP PASS, on all four
    check_flow: PASS (0 unlisted misses), on all four

Sign-off report excerpts
------------------------

Slack items of ``report.json`` (worst setup at SS and hold at FF in the functional mode)::

    lze-spare-base  setup/func/SS 0.033043 ns, out_tready to u_packer.u_out_skid.out_valid$_DFFE_PP_/D
                    hold/func/FF  0.009305 ns, u_west_bus_far.g_regs.stage[0][111]$_DFF_P_/QN to g_lane[3].u_lane.u_raw_ram.u_macro/wd_in[111]
    lze-eco2-base   setup/func/SS 0.027161 ns, u_ingress.bad_dest$_DFF_P_/QN to u_status.protocol_errors[15]$_DFF_P_/D
                    hold/func/FF  0.009346 ns, u_west_bus_far.g_regs.stage[0][111]$_DFF_P_/QN to g_lane[3].u_lane.u_raw_ram.u_macro/wd_in[111]
    lze-spare-drop  setup/func/SS 0.030207 ns, out_tready to u_packer.u_out_skid.skid_valid$_SDFF_PP0_/D
                    hold/func/FF  0.014526 ns, g_lane[7].u_lane.u_prob.write_select[3]$_DFFE_PP_/QN to g_lane[7].u_lane.u_prob.write_select[1]$_DFFE_PP_/SI
    lze-eco2-drop   setup/func/SS 0.021332 ns, u_core_reset.rst_pipe[1]$_DFF_P_/QN to u_status.chunks_bad[1]$_DFF_P_/D
                    hold/func/FF  0.014526 ns, g_lane[7].u_lane.u_prob.write_select[3]$_DFFE_PP_/QN to g_lane[7].u_lane.u_prob.write_select[1]$_DFFE_PP_/SI

Frozen, faults and IR drop items::

    lze-eco2-base/drop  frozen base_layers, ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9: 0 changes each
    lze-spare-base/drop frozen ports, pins, pin_order, outline: 0 changes each (against release 1.1's finished base)
    lze-eco2-*          faults eco2_bad_wraps, eco2_fallback_saturates: the command exited with 2 and printed 'STATUS-WRAP FAIL'
                        faults credit_reset_lost: the command exited with 2 and printed 'XCHECK FAIL'
    lze-spare-*         faults fallback_saturates: 'STATUS-WRAP FAIL'; credit_reset_lost: 'XCHECK FAIL'
    base layouts        ir drop/VDD 0.38 %, drop/VSS 0.344 % (at most 3)
    drop layouts        ir drop/VDD 0.37529 %, drop/VSS 0.37814 % (at most 3)

Figures lines::

    lze-spare-base power_mw=210.68 setup_slack_ns=0.033043 hold_slack_ns=0.009305 cell_area_um2=12593
    lze-eco2-base  power_mw=210.69 setup_slack_ns=0.027161 hold_slack_ns=0.009346 cell_area_um2=12593
    lze-spare-drop power_mw=210.41 setup_slack_ns=0.030207 hold_slack_ns=0.014526 cell_area_um2=12930
    lze-eco2-drop  power_mw=210.41 setup_slack_ns=0.021332 hold_slack_ns=0.014526 cell_area_um2=12930
