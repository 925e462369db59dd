Release run of release 1.4, the low-power layouts
=================================================

Run r17 is ``make signoff`` run once, as one command, on a fresh clone of commit 4d1f6ec with ``build/`` a link to
an empty folder. For each revision, side by side: releases 1.0 and 1.1 rebuilt at four threads and compared with
``eco/start.md5`` and ``eco/finished.md5``, then release 1.2's fast grade and ``runs/fast.md5``; beside them the
low-power layout's whole flow at four threads and its DEF against ``runs/lp.md5``, then release 1.3's spare
layout, ECO file and ECO 2 stage against ``runs/spare.md5`` and ``runs/eco2.md5`` beside the low-power layout's
views and own checks, and ``signoff run --release`` at seven cores. It took 3,041 s (51 minutes): 399 and 367 s
for the low-power flows, 579 and 573 s for each revision's releases 1.0 and 1.1, 284 and 301 s for release 1.2,
342 and 407 s for the spare layouts and about 2.5 minutes for each ECO 2 file and stage, under two minutes of
views and own checks for each low-power layout, and 2,045 and 2,102 s for the two sign-off runs side by side.
No other run shared the machine.

Commit 4d1f6ec is commit b39619c (the code of the release) with documents and run records added, and nothing
else that a build reads. The code is r16's commit 486a818 with the access check and its two faults added
(b39619c); the layouts are the same, as the MD5s show.

Two starts came before it. One on a clone of fbf70e9 was stopped after two minutes, to add the access check and
its faults. One on a clone of b39619c, in a folder without the locked files beside it, ended in SIGNOFF PASS for
both (2,837 s), but with the lock check not applicable, so the run was made again beside them. Its figures and
DEF MD5s equal this run's.

Result lines
------------

::

    SIGNOFF PASS lze-lp-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-lp-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 3041 s, PASS

Every step line of both revisions reads PASS: release-1.1-flow, release-1.0-md5, release-1.1-md5,
release-1.2-flow, release-1.2-md5, release-1.3-spare-flow, release-1.3-spare-md5, release-1.3-eco2-file,
release-1.3-eco2-flow, release-1.3-eco2-md5, lp-flow, lp-md5, and for the low-power layout views, flow-results,
clocks, vt, floorplan, scan, equiv, reset-x, status-wrap, access, config and signoff.

MD5 lines::

    release 1.0 base 3b9fddb1fcb301988f17f0a781b070b1, drop bc141ce68f2e18e86a13a91319e8ea72 (eco/start.md5)
    release 1.1 base ca7d7fc9a5afc5efaf07634df10dd227, drop 3b667e4454abf8d33294399580ffec40 (eco/finished.md5)
    release 1.2 base 8350c51f42f7fa1e7905fd226aac1b2b, drop 6874d9a2bf26587e2cbdc6ae76810aeb (runs/fast.md5)
    spare layout base 5329f33eee52a0db189318c7ab1b014e, drop 10c9d19eb1782e888c72a579e3cb1570 (runs/spare.md5)
    ECO 2 layout base e4bcdf1aa4b7d0172e297571bc7ee502, drop 36e0f55151cd2bf900f9e8667d6a998e (runs/eco2.md5)
    low-power layout base 596791562c85ee298b28e0fa080ed2ed, drop 490c4981ea08dd46d3b4e97eec664f61 (runs/lp.md5)
    eco2-file: PASS (eco/eco2_base.eco derives again from the spare layout), and the same for the drop

The record check compared each configuration's 16 figures with r16's rows and found every one equal.

Own checks
----------

The chain and spare-list lines are left out; the figures equal r16's::

    base floorplan: spare field 75 groups, 862 cells, 72.93 um2 ... (budget 80), farthest logic cell 23.43 um from a group (limit 25)
    base floorplan: utilization at start 57.71%, 24 SRAMs, 432 pins, 15261 scan registers; PASS
    drop floorplan: spare field 75 groups, 862 cells, 72.93 um2 ... (budget 80), farthest logic cell 23.37 um from a group (limit 25)
    drop floorplan: listed miss floorplan-drop-utilization: 58.78%, target 62.0% within a point; PASS
    base clocks: core_clk slow 15129 24 299.6 337.9 38.3 pass
    drop clocks: core_clk slow 15417 24 299.5 351.7 52.2 pass
    clocks: 12 spare flops among core_clk's registers in both layouts
    vt: SLVT 9.89% of 88618 cells (base), 9.11% of 89441 cells (drop)
    access: raw 8448 accesses and 8448 clock edges a lane (0.1098 a cycle), coded 512 and 512 (0.0067); ACCESS PASS, both
    scan-check: PASS (16 chains, 1208 cycles base, 1227 drop); equiv: PASS; XCHECK PASS; STATUS-WRAP PASS, both
    check_flow: PASS (0 unlisted misses), both

Sign-off report excerpts
------------------------

Slack items of ``report.json``::

    lze-lp-base  setup/func/SS 0.04024 ns, g_lane[2].u_lane.u_prob.out_probability[3]$_DFFE_PP_/QN to g_lane[2].u_lane.u_rc.bound[20]$_DFFE_PP_/D
                 hold/func/FF  0.013882 ns, g_lane[2].u_lane.u_rc.range[31]$_DFFE_PP_/QN to g_lane[2].u_lane.u_rc.range[29]$_DFFE_PP_/SI
                 setup/shift/SS 0.62464 ns
    lze-lp-drop  setup/func/SS 0.037639 ns, g_lane[1].u_lane.u_prob.u_ram.u_macro/rd_out[16] to g_lane[1].u_lane.u_prob.u_ram.u_macro/wd_in[65]
                 hold/func/FF  0.011168 ns, tok_tdata[33] to u_ingress.u_tok_skid.out_data[33]$_DFF_P_/D
                 setup/shift/SS 0.56421 ns

Power, IR drop, clocks and electrical::

    lze-lp-base  power total 164 mW on the run test=workload, mode func, corner TT; annotated 100% of 360974 pins
                 goals power_mw 163.98 (at most 170)
                 ir drop/VDD 0.37%, drop/VSS 0.36543%
                 port_skew/func/SS/core_clk 0.015371 ns (at most 0.04345); tree/func 15297 clock pins
                 port_buffers 0 ports meet logic with no buffer or pad between
    lze-lp-drop  power total 163.8 mW; goals power_mw 163.78 (at most 170)
                 ir drop/VDD 0.41657%, drop/VSS 0.33671%
                 port_skew/func/SS/core_clk 0.018373 ns (at most 0.04345); tree/func 15585 clock pins
                 port_buffers 0 ports meet logic with no buffer or pad between

Faults, both configurations: credit_reset_lost (XCHECK FAIL), eco2_fallback_saturates and eco2_bad_wraps
(STATUS-WRAP FAIL), lp_raw_gate_open and lp_raw_read_stuck (ACCESS FAIL), each caught with exit 2. Frozen: 0
changes of ports, pins, pin order and outline against release 1.1's finished base.

The worst gating path, on the flow's extraction of the same layouts (the sign-off command's setup items include
the gates' enables among their endpoints): +73.4 ps at g_lane[2]'s raw RAM gate (base), +104.0 ps at the token
skid's output gate (drop).

Power by part, the area ledger and the thin margins are in r16's record; this run's figures equal r16's.

Tree stage log of the base (``build/lp/base/cts/cts.log``, the same in r16)::

    cts: 13 register clock gates, 16 SRAM clock gates
    cts: 4 gates of group sram0 on clock_sram0_buffer
    cts: 4 gates of group bank on clock_bank_buffer
    cts: spine drives 18 clock gates and tap buffers
    cts: g_lane\[0\].u_lane.u_raw_ram.u_macro behind its own gate through 4 buffers (BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL)
    cts: g_lane\[0\].u_lane.u_raw_ram.u_macro/clk arrives at 336.6 ps, its lane's registers at 336.7 ps on average
    cts: g_lane\[1\].u_lane.u_raw_ram.u_macro/clk arrives at 356.1 ps, its lane's registers at 353.7 ps on average

What this run did not do
------------------------

It did not sign off releases 1.0 to 1.3 again; it rebuilt their ten DEFs and compared them with their records.
``make signoff-1.3`` is release 1.3's own run. The lever shares of the power were not measured on layouts that
differ by one lever alone (r16's record).
