# Ardara-LZE

Ardara-LZE is the LZMA2 chunk encoder of a computational-storage SSD controller, built as one flat hard macro
on ASAP7 at 1.05 GHz. It takes raw bytes and match tokens of 4 KiB chunks from the match finder on its west
edge, range-codes each chunk in one of eight lanes (three 256x128 SRAMs each, 24 in all), and sends a
byte-aligned LZMA2 stream to the DMA engine on its east edge. A register ring on the south edge carries control
and status. Two revisions share one outline and pin map: the base codes literal, match, short-rep and rep0
tokens, and the drop adds rep1 to rep3.

![Finished 1.25 GHz base layout with its clock gates marked](doc/g125_layout.png)

The picture is the finished 1.25 GHz base of release 1.6 (recording run r21): SRAMs in green, two tiers of four
lanes around the central channel, the 344 bank clock gates in yellow, the 16 SRAM clock gates in cyan and the
lane, packer and skid gates in red, all in the channel. `make doc/g125_layout.png` draws it. Release
1.5's narrow base is [doc/narrow_layout.png](doc/narrow_layout.png), release 1.4's low-power base
[doc/lp_layout.png](doc/lp_layout.png), release 1.3's finished spare base with its spare groups marked
[doc/spare_layout.png](doc/spare_layout.png), and release 1.2's routed fast grade base
[doc/layout.png](doc/layout.png).

## Release 1.6: the narrow low-power design at 1.25 GHz

Release 1.6 runs release 1.5's narrow low-power design at core_clk 1.25 GHz (0.800 ns) for the controller's
premium part, which keeps release 1.5's die and engine row and allows each engine at most 170 mW on the workload
run. Both revisions keep release 1.5's function (firmware sees release 1.3's registers, ECO reads 2), its SRAM,
skid and bank clock gates, its spare field and map, and its outline, ports, pins and pin order (`make G125=1
VARIANT=base|drop finish`, in `build/g125/VARIANT/`, sign-off configurations lze-g125-base and lze-g125-drop,
held to the finished narrow base with the outline kept). `G125=1` is off by default, so releases 1.0 to 1.5
keep building their recorded DEFs. No RTL changed. The [plan](doc/plan.rst)'s section "A 1.25 GHz grade" gives
release 1.5's sign-off endpoints that fail at 0.800 ns by class and revision (118 base, 232 drop), the hold
cells on each class's worst path, the levers and the hold repair rule, and the
[design review](doc/design_review.rst) cases G1 to G4 name their tests.

- Hold repair rule (`g125/stage.tcl`, in the tree, routing and timing ECO stages): a hold cell goes only on a net
  with at least 50 ps of setup slack at SS before it goes in. Cells on nets under that are taken out, those nets
  are kept from the released hold repair, and each end that still misses gets a BUFx2 at the last pin of its
  path over the floor, on the short branch before it meets the long path. Release 1.5's base RAM path carried
  two hold cells (79.1 ps) and now carries none; the drop's out_tready path went from two (59.5 ps) to one.
- Setup repair at 0.800 ns with every threshold flavor closes the bound, update and sequencer classes. The base
  is synthesized at 0.869 ns, the same netlist as release 1.5's, so that it starts placement at 56.99%; its
  netlist of 0.800 ns started at 58.06%. The drop is synthesized at 0.800 ns.
- The tree stage is release 1.5's. It also turns a scan chain that would end on a synchronizer's first stage.

Figures of r21 (sign-off command at SS for setup and FF for hold, with extracted parasitics; clock, threshold,
floorplan and gate figures from the project's scripts on the same layouts), beside release 1.5's:

| Target | Limit | 1.25 GHz base | 1.25 GHz drop | Release 1.5 base | Release 1.5 drop |
| --- | --- | --- | --- | --- | --- |
| core_clk period, functional mode | 0.800 ns (release 1.5: 0.869 ns) | 0.800 ns | 0.800 ns | 0.869 ns | 0.869 ns |
| Power at TT, workload run | at most 170 mW (release 1.5: 160) | 157.59 mW | 158.87 mW | 153.54 mW | 154.67 mW |
| Setup at SS, func | no negative slack | +14.1 ps | +20.2 ps | +46.0 ps | +26.9 ps |
| Hold at FF, every mode | no negative slack | +5.0 ps | +6.6 ps | +9.6 ps | +13.9 ps |
| Scan shift setup at SS | no negative slack | +490 ps | +551 ps | +510 ps | +589 ps |
| Static IR drop, VDD (VSS) | at most 3% | 0.492% (0.497%) | 0.613% (0.485%) | 0.489% (0.384%) | 0.484% (0.358%) |
| Worst bank gate enable setup at SS, hold at FF (flow's extraction) | no negative slack | +92.7, +79.7 ps | +79.0, +74.8 ps | +128.9, +71.0 ps | +119.8, +65.4 ps |
| core_clk insertion at SS, every gated flop, SRAM pin and spare flop among the sinks | at most 380 ps | 358.7 ps | 356.8 ps | 362.8 ps | 356.0 ps |
| core_clk skew at SS | at most 60 ps | 66.9 ps (listed miss) | 50.6 ps | 56.1 ps | 52.0 ps |
| SLVT share of cells | at most 25% | 12.75% | 14.60% | 13.27% | 13.47% |
| Utilization at placement start, spares included | 57% base (one point), about 62% drop | 56.99% | 58.69% (listed miss) | 56.99% | 58.02% (listed miss) |
| Spare field, coverage | at most 80 um2, 25 um | 76.54 um2, 23.16 um | 76.54 um2, 23.19 um | 76.54 um2, 23.18 um | 76.54 um2, 23.08 um |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 | 74,296 | 74,296 |
| Die, ports, pins, pin order | the finished narrow base, outline kept | 53,789 um2, frozen: 0 changes | 0 changes | 53,789 um2 | (against release 1.4's base) |

Release 1.5's IR drop figures are from run r20, which ran the sign-off command's drop and power checks on
release 1.5's layouts (the same DEFs as `runs/narrow.md5`).

SLVT cells by unit (`scripts/vt_by_unit.py`): release 1.5's base went from 9.89% to 13.27% against release 1.4
because the clock tree took 1,030 more SLVT cells (the 344 bank gates and their buffers), the range coder 528
and the packer 490, while the bank gates took 9,173 cells out, few of them SLVT. The 1.25 GHz base has 9,977
SLVT cells of 78,263 (12.75%): the range coder 2,713 (24.5% of its cells), the probability unit 1,393, the
clock tree 1,794, the packer 994, each lane's other units less. The drop has 11,846 of 81,120 (14.60%).

Power by part (mW, `scripts/power_table.py` on the power check's instance figures):

| Part | 1.25 GHz base | 1.25 GHz drop | Release 1.5 base | Release 1.5 drop |
| --- | --- | --- | --- | --- |
| SRAMs, fixed (4 mW each, added by the check) | 96.00 | 96.00 | 96.00 | 96.00 |
| SRAMs, dynamic | 30.41 | 30.36 | 27.97 | 27.90 |
| Flops | 10.82 | 11.24 | 9.94 | 10.36 |
| Clock tree | 9.08 | 9.55 | 8.96 | 9.76 |
| Logic | 7.94 | 8.36 | 7.32 | 7.30 |
| Leakage | 3.34 | 3.36 | 3.35 | 3.35 |
| Total | 157.59 | 158.87 | 153.54 | 154.67 |

The workload run takes 61.67 us at 0.800 ns against 67.01 us at 0.869 ns, so the SRAMs' access energy, the
flops and the logic draw about 8.7% more power for the same work; sizing and repair at the shorter period add
the rest of the logic row. Leakage is nearly unchanged, since the base's SLVT share fell.

What stays open:

- The base's core_clk skew is 66.9 ps against 60 ps on the project's clock check, listed in
  [signoff/pending](signoff/pending) after three attempts at the tree stage (run record r20); sign-off's own
  clock items pass. Lane 4's unit tree starts at about 292 ps and lane 0's leveled bank branches end at about
  359 ps, and the figure moved between 62.2 and 66.9 ps in builds that differed only in a scan chain's end.
- The drop's utilization miss stands as listed: 58.69% in the 1.25 GHz drop.
- The thinnest margins: base setup +14.1 ps (the bound) and hold +5.0 ps (the token check), with out_tready's
  hold at +6.5 ps; drop setup +20.2 ps and hold +6.6 ps. Sign-off now times the ports from a packer register
  (302.7 ps at SS) rather than a lane register (319.0 ps in release 1.5), and the port holds moved with it:
  out_tready +6.5, raw_tdata +20.5 and tok_tdata +22.7 ps at FF in the base (release 1.5: +9.6, +14.2, +16.8).
- The hold rule is a floor before a cell goes in, so cells that went in on nets with 50 ps or more take their
  own delay out of it: the drop's worst RAM path carries one BUFx2 (54.4 ps) at +21.1 ps, and its out_tready
  path one BUFx4 (40.4 ps) at +20.5 ps (flow's extraction).
- The base and the drop are synthesized at different periods (0.869 and 0.800 ns), as above.

The recording run r21 ([record](runs/r21-release-1.6-recording.rst)) is `make signoff SIGNOFF_FLAGS=--record` on
da8d728 in the working checkout, 2,362 s:

    SIGNOFF PASS lze-g125-base: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS lze-g125-drop: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: 2362 s, PASS

Releases 1.0 to 1.5 built to their fourteen recorded DEFs in it, and every own check passed on both layouts,
the base's clock check as its listed skew miss.

### Release run of release 1.6

Run r22 ([record](runs/r22-release-1.6.rst)) is `make signoff` once from a fresh clone of d075ddb with `build/`
empty, 3,875 s. Releases 1.0 to 1.5 rebuilt to their fourteen recorded DEFs, the 1.25 GHz layouts to r21's
(`runs/g125.md5`), every own check passed on both layouts (the base's clock check as its listed miss), and:

    SIGNOFF PASS lze-g125-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-g125-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 3875 s, PASS

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of d075ddb with an empty HOME: 125 passed, 0
failed, in 1,359 s, beside the release run on the same machine. Release 1.6 is the commit that carries this
README; its layouts build from d075ddb, and the later commits change documents and run records only.

## Release 1.5: bank clock gates and a narrower outline

Release 1.5 builds the low-power grade again for the controller's next revision, which adds a block to the
engines' row in the same die and power budget: at most 160 mW on the workload run and a die of at most
54,500 um2 at the row's height of 192.780 um. Both revisions keep release 1.4's function (firmware sees release
1.3's registers, ECO reads 2), its SRAM and skid gates and release 1.3's spare field, at core_clk 0.869 ns
(`make NARROW=1 VARIANT=base|drop finish`, in `build/narrow/VARIANT/`, sign-off configurations lze-narrow-base and
lze-narrow-drop). The sources are the low-power copy with `narrow/rtl.patch` on top, the tree stage is release
1.4's with `narrow/cts.patch` applied, and the outline is set in `narrow/settings.tcl`. `NARROW=1` is off by
default, so releases 1.0 to 1.4 keep building their recorded DEFs. The [plan](doc/plan.rst)'s section "Clock
gating and a narrower outline" gives the bank census of release 1.4's netlist, the per-bank ledger, the power
estimate, the reset and tree plans and the pin contract, and the [design review](doc/design_review.rst) cases N1
to N4 name their tests.

- Bank clock gates: 344 ICG cells, 43 a lane, on the token queue's entries, the lane FIFOs' entries, the byte
  unit's word bytes and run byte, and the sequencer's and token check's token fields (6,696 bits), written in
  the RTL through the clock gate wrapper. Each takes its lane's ungated clock and ANDs the lane gate's enable
  into its own, so no clock path passes two gates. The payload registers behind them no longer reset, and each
  lane and the packer take their resets from a register of their own, a cycle after the core.
- The packer's wide banks and each lane's pack_data (2,602 bits) keep their multiplexers: their registers
  spread over both tiers, and a trial tree brought them to 375 to 448 ps against the 380 ps insertion limit.
- The tree stage hangs the bank and SRAM gates on their lane pair's gate buffer at the spine tap under a
  tool-built tree, so the spine keeps its 18 pins, and levels each bank branch behind its gate.
- The outline is 279.018 x 192.780 um, its width set by the base's 57% at placement start. West pins and
  core_clk keep their places, east pins their heights and order, and the south pins their order
  ([integration notes](doc/integration.rst), section "Narrow layouts (release 1.5)").

Figures of r18 (sign-off command at SS for setup and FF for hold, with extracted parasitics; clock, threshold,
floorplan and gate figures from the project's scripts on the same layouts), beside release 1.4's:

| Target | Limit | Narrow base | Narrow drop | Release 1.4 base | Release 1.4 drop |
| --- | --- | --- | --- | --- | --- |
| Power at TT, workload run | at most 160 mW | 153.54 mW | 154.67 mW | 163.98 mW | 163.78 mW |
| Die area at a height of 192.780 um | at most 54,500 um2 | 53,789 um2 (279.018 um wide) | 53,789 um2 | 55,267 um2 | 55,267 um2 |
| core_clk, func, setup at SS | no negative slack at 0.869 ns | +46.0 ps | +26.9 ps | +40.2 ps | +37.6 ps |
| Hold at FF, every mode | no negative slack | +9.6 ps | +13.9 ps | +13.9 ps | +11.2 ps |
| Scan shift setup at SS | no negative slack | +510 ps | +589 ps | +625 ps | +564 ps |
| Worst bank gate enable setup at SS, hold at FF (flow's extraction) | no negative slack | +128.9, +71.0 ps | +119.8, +65.4 ps | no bank gates | no bank gates |
| core_clk insertion at SS, every gated flop, SRAM pin and spare flop among the sinks | at most 380 ps | 362.8 ps | 356.0 ps | 337.9 ps | 351.7 ps |
| core_clk skew at SS | at most 60 ps | 56.1 ps | 52.0 ps | 38.3 ps | 52.2 ps |
| SLVT share of cells | at most 25% | 13.27% | 13.47% | 9.89% | 9.11% |
| Utilization at placement start, spares included | 57% base (one point), about 62% drop | 56.99% | 58.02% (listed miss) | 57.71% | 58.78% (listed miss) |
| Static IR drop, VDD (VSS), run r20 | at most 3% | 0.489% (0.384%) | 0.484% (0.358%) | not recorded | not recorded |
| Spare field, coverage | at most 80 um2, 25 um | 76.54 um2, 23.18 um | 76.54 um2, 23.08 um | 72.93 um2, 23.43 um | 72.93 um2, 23.37 um |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 | 74,296 | 74,296 |
| Ports, pin order, pins that stay | the finished low-power base | frozen: 0 changes | 0 changes | (release 1.1's) | (release 1.1's) |

Power by part (mW, `scripts/power_table.py` on the power check's instance figures):

| Part | Narrow base | Narrow drop | Release 1.4 base | Release 1.4 drop |
| --- | --- | --- | --- | --- |
| SRAMs, fixed (4 mW each, added by the check) | 96.00 | 96.00 | 96.00 | 96.00 |
| SRAMs, dynamic | 27.97 | 27.90 | 27.94 | 27.91 |
| Flops | 9.94 | 10.36 | 18.54 | 18.98 |
| Clock tree | 8.96 | 9.76 | 10.89 | 10.49 |
| Logic | 7.32 | 7.30 | 7.36 | 7.15 |
| Leakage | 3.35 | 3.35 | 3.26 | 3.26 |
| Total | 153.54 | 154.67 | 163.98 | 163.78 |

The clock tree row includes what the bank gates cost in every cycle: their own clock pins (0.29 mW) and the 40
buffers above them (1.00 mW, base). The bank gates' area share was measured on two synthesis builds that differ
by `narrow/rtl.patch` alone: -957 um2 at placement start. Their power share was not measured on layouts that
differ by them alone, since the outline changed with them.

What stays open:

- The drop's utilization miss stands as listed in [signoff/pending](signoff/pending): 58.02% in the narrow drop.
- The base's skew is 56.1 ps of the 60 ps allowed (release 1.4: 38.3 ps) and its insertion 362.8 ps; the drop's
  skew went from 52.2 to 52.0 ps. The base's thinnest hold is now +9.6 ps, out_tready into the packer's output
  skid; the drop's +11.2 ps hold into the token skid went to +13.9 ps (its worst is now a token queue entry
  into the token check).
- Mutants: the survivors of the locked bench and the tests outside it that kill them are listed in the run
  record. The gate check kills the two new survivors that hold a lane gate open.

Release 1.5 is the commit that carries this README, and its figures are from runs r18 and r19, whose code is
fb1d3c0 (r18 ran 4c25027, which differs only in checks outside the layouts: the mutant tests, CI and the release
script's order); the release run
r19 below rebuilt r18's layouts and signed them off.

### Release run of release 1.5

Run r19 ([record](runs/r19-release-1.5.rst)) is `make signoff` once from a fresh clone of fb1d3c0 with `build/`
empty, 2,643 s. Releases 1.0 to 1.4 rebuilt to their twelve recorded DEFs, the narrow layouts to r18's
(`runs/narrow.md5`), every own check passed on both layouts, and:

    SIGNOFF PASS lze-narrow-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-narrow-drop: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: 2643 s, PASS

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of 91e9073 with an empty HOME: 112 passed, 0
failed, in 866 s, with the narrow base's flow and checks beside the older flows. An earlier run on 7a9db41 had
failed the narrow floorplan check because the narrow and spare flow groups shared a name and neither ran (fixed
in 48c634e), and one on 48c634e stopped when the disk filled.

The recording run r18 ([record](runs/r18-release-1.5-recording.rst)) wrote the rows of `runs/signoff.csv`; its
own verdict was FAIL only because its floorplan check ran before release 1.4's base, which the pin contract
reads, was built. That check passed when run again, and the release run runs it in order.

## Release 1.4: the fast grade's next base layers at lower power

Release 1.4 builds both revisions again for the controller's next part, whose budget gives each engine at most
170 mW on the workload run: core_clk at 0.869 ns in release 1.1's outline and pin map, ECO 2's function built
into the logic (firmware sees release 1.3's registers, ECO reads 2), release 1.3's spare field, and the power cut
by clock gates (`make LP=1 VARIANT=base|drop finish`, in `build/lp/VARIANT/`, sign-off configurations lze-lp-base
and lze-lp-drop). The sources are ECO 2's patched copy with `power/rtl.patch` on top; the tree and timing ECO
stages are copies of the released scripts with `power/cts.patch` and `power/route_eco.patch` applied, and
synthesis takes the area goal. `LP=1` is off by default, so releases 1.0 to 1.3 keep building their recorded
DEFs. The [plan](doc/plan.rst)'s section "Power recovery" gives where the power goes, the levers, the one-gate
rule and the area ledger, and the [design review](doc/design_review.rst) cases P1 to P4 name their tests.

- SRAM clock gates: each raw and coded RAM behind a clock gate of its own, open only in the cycles that read or
  write it, with the lane gate's enable ANDed in and the test enable on scan_en. The tree stage tells them from
  the register gates, hangs them on a buffer at their lane pair's spine tap beside the lane gate, and puts the
  lane tree's buffer levels behind each gate, leveled against the lane's registers, so that no clock path passes
  two gates and the delay toggles only on an access. The raw RAM now takes a clock edge in 11.0% of cycles
  (8,448 accesses a lane, two reads per literal and a write per beat, review case P1), the coded RAM in 0.67%.
- Bank gates on the data registers of the two ingress skid buffers (430 bits, no reset), which also remove their
  load-enable multiplexers: -51.8 um2, which keeps the base at 57.71% at placement start.
- The probability RAM keeps its lane's clock (it is accessed in 96% of cycles), the match row is still read for
  every literal (about 1.4 mW, not taken), and the raw RAMs' write data is not held.

Release 1.4 is commit aa44de1; the release run r17 below rebuilt r16's layouts and signed
them off.

Figures of r16 (sign-off command at SS for setup and FF for hold, with extracted parasitics; clock, threshold,
floorplan and access figures from the project's scripts on the same layouts), beside release 1.3's ECO 2
layouts, which the controller takes today:

| Target | Limit | Low-power base | Low-power drop | Release 1.3 ECO 2 base | Release 1.3 ECO 2 drop |
| --- | --- | --- | --- | --- | --- |
| Power at TT, workload run | at most 170 mW | 163.98 mW | 163.78 mW | 210.7 mW | 210.4 mW |
| core_clk, func, setup at SS | no negative slack at 0.869 ns | +40.2 ps | +37.6 ps | +27.2 ps | +21.3 ps |
| Hold at FF, every mode | no negative slack | +13.9 ps | +11.2 ps | +9.3 ps | +14.5 ps |
| Scan shift setup at SS | no negative slack | +625 ps | +564 ps | +552 ps | +610 ps |
| core_clk insertion at SS, SRAM pins and spare flops among the sinks | at most 380 ps | 337.9 ps | 351.7 ps | 337.0 ps | 340.7 ps |
| core_clk skew at SS | at most 60 ps | 38.3 ps | 52.2 ps | 47.6 ps | 38.9 ps |
| SLVT share of cells | at most 25% | 9.89% | 9.11% | 7.75% | 8.08% |
| Utilization at placement start, spares included | 57% base (one point), about 62% drop | 57.71% | 58.78% (listed miss) | 57.95% | 59.06% (listed miss) |
| Spare field, coverage | at most 80 um2, 25 um | 72.93 um2, 23.43 um | 72.93 um2, 23.37 um | 72.93 um2, 23.37 um | same |
| Static IR drop per rail | at most 3% | 0.37%, 0.37% | 0.42%, 0.34% | 0.38%, 0.34% | 0.38%, 0.38% |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 | 74,296 | 74,296 |
| Outline, ports, pins, pin order | release 1.1's finished base | frozen: 0 changes | 0 changes | 0 changes | 0 changes |

Power by part (mW, the power check's instance figures split by `scripts/power_table.py`):

| Part | Low-power base | Low-power drop | Release 1.3 base (r14) | Release 1.3 drop (r14) |
| --- | --- | --- | --- | --- |
| SRAMs, fixed (4 mW each, added by the check) | 96.00 | 96.00 | 96.00 | 96.00 |
| SRAMs, dynamic | 27.94 | 27.91 | 73.43 | 73.47 |
| Flops | 18.54 | 18.98 | 19.09 | 19.48 |
| Clock tree | 10.89 | 10.49 | 11.65 | 10.93 |
| Logic | 7.36 | 7.15 | 7.28 | 7.29 |
| Leakage | 3.26 | 3.26 | 3.23 | 3.23 |
| Total | 163.98 | 163.78 | 210.68 | 210.41 |

The RAM gates' share is the SRAM row's 45.5 mW, since the SRAMs' power follows their clock alone; the skid bank
gates' share is 0.59 mW, read on the skid flops. Neither was measured on layouts that differ by that lever
alone, so the clock tree's -0.76 mW and logic's +0.08 mW (base) are not assigned to a lever.

Worst paths at sign-off (r16): setup from g_lane[2]'s probability output into its range coder's bound (base) and
through g_lane[1]'s probability RAM (drop); hold on a scan link in g_lane[2]'s range coder (base, +13.9 ps) and
from tok_tdata[33] into the token skid's output entry (drop, +11.2 ps), which the new bank gate clocks. The
worst gating setup, on the flow's extraction, is +73.4 ps at g_lane[2]'s raw RAM gate (base) and +104.0 ps at the
token skid's output gate (drop). Release 1.3's thin spots moved: hold from the west bus into the raw RAM's write
data is +22.6 ps (base) and +21.9 ps (drop) on the flow's extraction, against +9.3 ps at release 1.3's sign-off,
and setup into the saturating counters, now in synthesized logic, is +154.1 and +106.8 ps there, against +27.2
and +21.3 ps through ECO 2's spares.

What stays open:

- The drop's utilization miss stands as listed in [signoff/pending](signoff/pending): 58.78% in the low-power
  drop.
- The drop's skew is 52.2 ps of the 60 ps allowed (release 1.3: 38.9 ps), between g_lane[3]'s gated coded RAM
  (299.5 ps) and g_lane[5]'s probability RAM (351.7 ps), which stays on its lane gate. The drop's thinnest hold,
  +11.2 ps, is a west port into the token skid's output entry, which its bank gate now clocks.
- The lever shares were not measured on layouts that differ by one lever alone (see above).
- Mutants: the sequencer's raw_read stuck at 1 survives the locked bench, because it changes only how often the
  raw RAM is read; the project's access check (`make LP=1 access-check`) catches it, and it is one of the low-power
  configurations' faults. load_done stuck at 0 in load_write survives in the drop, and the byte FIFO constant bit
  in the base, beside the two survivors of release 1.3 (recording run r16).
- As in release 1.3: the DRC deck runs on a fifth of the die's windows, the kit has no device-level LVS deck, the
  SRAMs are black boxes with a typical-only view (so power and IR drop are estimates, and the 96 mW that the check
  adds for them is not the design's to change), and saturation at 0xFFFF is tested on the status unit's bench and
  in the model tests, not at block level.

### Release run of release 1.4

In r17, `make signoff` ran once, as one command, on a fresh clone of 4d1f6ec with `build/` empty, in 51
minutes: for each revision side by side it rebuilt releases 1.0 to 1.3 and compared their ten DEFs with their
records (all equal, and the ECO 2 files derived again equal to the committed ones), built the low-power layout
at four threads and compared its DEF with the recording run r16's (`runs/lp.md5`, equal), ran the own checks and
signed off with `--release`:

    SIGNOFF PASS lze-lp-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-lp-drop: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on both layouts: flow results, clock insertion and skew with the 24 SRAM clock pins and the
12 spare flops among the sinks, SLVT share, floorplan with the spare figures, scan shift through all 16 chains,
equivalence with the RTL of the low-power copy, the four-state reset check, the status block's wrap with ECO 2's
saturation, and the SRAM access check. The faults check caught ECO 2's faults, the reset fault and the power
change's own two faults (the raw RAM gate open with its lane gate, raw_read stuck at 1) on both layouts. 4d1f6ec
is the code of b39619c with documents added; the commits since change only documents, run records and
`tools/log_excerpts.rst`, so the release builds what 4d1f6ec builds. [runs/r17-release-1.4.rst](runs/r17-release-1.4.rst)
keeps the result lines and excerpts of the sign-off reports, and
[runs/r16-release-1.4-recording.rst](runs/r16-release-1.4-recording.rst) the recording run, the tree stage's
tries, the power table, the area ledger and the own checks' runs on bad inputs.

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of a6d657c with an empty HOME: 90 passed, 0
failed, in 1,081 s (18 minutes), with the machine otherwise idle. It adds to release 1.3's checks the low-power
copy, its status bench, reset check and access check, lock, design and bench of both low-power revisions, and
the low-power base's whole flow at four threads with its MD5 against `runs/lp.md5`, flow results, clocks, SLVT,
floorplan, scan and equivalence. The low-power drop's flow runs in the release run only, as the spare and fast
drops do.

## Release 1.3: spare cells in the base layers, and ECO 2 in metal only

Release 1.3 readies the fast grade for late changes made in metal alone, and makes the first one. The fast grade
of both revisions is built again with a field of spare cells in its base layers (`make GRADE=fast SPARES=1
VARIANT=base|drop finish`, in `build/spare/VARIANT/`, sign-off configurations lze-spare-base and
lze-spare-drop), and ECO 2 is then made on each finished spare layout by rewiring spares in metal only (`make
GRADE=fast ECO2=1 VARIANT=base|drop finish`, in `build/eco2/VARIANT/`, lze-eco2-base and lze-eco2-drop). The
controller takes the ECO 2 layouts. ECO 2 is a request of the controller's firmware: CHUNKS_BAD and
PROTOCOL_ERRORS saturate at 0xFFFF instead of wrapping, and ECO reads 2 (see the [integration
notes](doc/integration.rst) for what firmware sees). The spare field is a setting, off by default, so releases
1.0, 1.1 and 1.2 still build their recorded DEFs; the [plan](doc/plan.rst)'s section "Spare cells and ECO 2"
fixes the field's rule, mix and placement and ECO 2's gate design, and the [design review](doc/design_review.rst)
cases S1 to S5 name their tests.

- The spare field: 75 groups, 862 cells, 72.93 um2 as the floorplan check counts it (budget 80 um2), 12 spare
  flops on core_clk; every logic cell outside the SRAMs within 23.37 um of a group (limit 25 um). Each group has
  its own tie cells; combinational spares are dont_touch with inputs tied, spare flops are not, and the scan
  swap and stitch skip them, so the 16 chains keep release 1.2's make-up.
- ECO 2: `eco/eco2.patch` on top of ECO 1's patched copy (RTL, model, benches, cases and the interface
  document); the gate-level change is `eco/eco2_VARIANT.eco`, generated from the finished spare layout by
  `scripts/eco2_design.py` and applied by `flow/eco2.tcl`, which frees and rewires 104 spares in each revision,
  routes only the changed nets and refuses any changed cell. The sign-off command's frozen check found 0 changes
  in the base layers, ports, pins, pin order, outline and M8, V8 and M9 of each ECO 2 layout against its spare
  layout, and equivalence with the patched RTL passed.

Release 1.3 is commit 3c3c21b; the commits since 1fb8a23 change only documents, run
records and `tools/log_excerpts.rst`, so the release builds what 1fb8a23 builds. In r15, `make signoff` ran once,
as one command, on a fresh clone of 1fb8a23 with `build/` empty, in 62 minutes: for each revision side by side it
rebuilt releases 1.0, 1.1 and 1.2 and compared their six DEFs with their records (all equal), built the spare
layout at four threads and compared its DEF with the recording run r14's (`runs/spare.md5`, equal), derived the
ECO file again (equal to the committed one), ran the ECO 2 stage and compared its DEF with `runs/eco2.md5`
(equal), ran the own checks on both layouts and signed off with `--release`:

    SIGNOFF PASS lze-spare-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-eco2-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-spare-drop: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-eco2-drop: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on all four layouts: flow results, clock insertion and skew with the 12 spare flops among
the sinks, SLVT share, floorplan with the spare figures, scan shift through all 16 chains, equivalence with the
RTL of its copy, the four-state reset check and the status block's wrap. The faults check caught ECO 2's own
faults (CHUNKS_FALLBACK saturating, CHUNKS_BAD wrapping) and the reset fault on both ECO 2 layouts.
[runs/r15-release-1.3.rst](runs/r15-release-1.3.rst) keeps the result lines and excerpts of the sign-off reports,
[runs/r14-release-1.3-recording.rst](runs/r14-release-1.3-recording.rst) the recording run, the ECO 2 mapping
tries and the new checks' runs on bad inputs.

Figures of r15 (sign-off command at SS for setup and FF for hold, with extracted parasitics; clock, threshold and
floorplan figures from the project's scripts on the same layouts; all equal to r14's):

| Target | Limit | Spare base | ECO 2 base | Spare drop | ECO 2 drop |
| --- | --- | --- | --- | --- | --- |
| core_clk, func, setup at SS | no negative slack at 0.869 ns | +33.0 ps | +27.2 ps | +30.2 ps | +21.3 ps |
| Hold at FF, every mode | no negative slack | +9.3 ps | +9.3 ps | +14.5 ps | +14.5 ps |
| Scan shift setup at SS | no negative slack | +552 ps | +552 ps | +611 ps | +610 ps |
| core_clk insertion at SS, spare flops among the sinks | at most 380 ps | 336.9 ps | 337.0 ps | 340.7 ps | 340.7 ps |
| core_clk skew at SS, SRAM clock pins included | at most 60 ps | 47.7 ps | 47.6 ps | 38.8 ps | 38.9 ps |
| SLVT share of cells | at most 25% | 7.75% | 7.75% | 8.08% | 8.08% |
| Utilization at placement start, spares included | 57% base (one point), about 62% drop | 57.95% | 57.95% | 59.06% (listed miss) | 59.06% (listed miss) |
| Spare area, coverage | at most 80 um2, 25 um | 72.93 um2, 23.37 um | same | 72.93 um2, 23.37 um | same |
| Static IR drop per rail at the grade's power | at most 3% | 0.38%, 0.34% | 0.38%, 0.34% | 0.38%, 0.38% | 0.38%, 0.38% |
| Power at TT, workload run | | 210.7 mW | 210.7 mW | 210.4 mW | 210.4 mW |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 | 74,296 | 74,296 |
| Outline, pins, base layers | release 1.1's; the spare layout's | frozen: 0 changes | 0 changes, M8 and M9 too | 0 changes | 0 changes, M8 and M9 too |

ECO 2 figures (the stage's own report and extracted timing, r15):

| | Base | Drop |
| --- | --- | --- |
| Spares taken | 104: 27 OR2, 19 INV, 17 NOR2, 12 NAND2, 8 AND2, 7 AOI22, 7 OAI22, 6 BUF, 1 XOR2 | 104: 28 OR2, 17 INV, 15 NOR2, 13 NAND2, 7 AND2, 8 AOI22, 7 OAI22, 8 BUF, 1 XOR2 |
| Farthest spare from its gate's greedy place | 77.3 um (30 beyond 25 um) | 98.0 um (49 beyond 25 um) |
| Nets routed again (new) | 226 (104) | 231 (104) |
| Wire added | +5,203 um (M6 +1,887, M7 +1,325, M5 +968) | +7,056 um (M6 +3,449, M7 +1,948, M5 +832) |
| Layers whose shapes changed | M1 to M7, VIA12 to VIA67; not M8, V8, M9 | same |
| Worst setup, hold through the new nets (stage) | +21.1 ps SS, +72.4 ps FF | +18.5 ps SS, +77.6 ps FF |
| Router violations, cells changed | 0, 0 | 0, 0 |

Worst paths at sign-off (r15): setup from out_tready into the output skid buffer in both spare layouts (as in
release 1.2), and through the new logic in the ECO 2 layouts (u_ingress.bad_dest to protocol_errors[15] in the
base, u_core_reset.rst_pipe[1] to chunks_bad[1] in the drop); hold at FF from the west bus into
g_lane[3]'s raw RAM write data in the base layouts (+9.3 ps) and on a scan link in g_lane[7]'s probability
unit in the drop layouts (+14.5 ps). The drop's raw_tvalid path to the raw skid buffer's valid flop, its worst
hold path in release 1.2 at +10.0 ps, is no longer the worst in the spare drop, so it has at least +14.5 ps at
sign-off; no branch delay was added for it, the spare layout's own placement and hold repair gave it.

Thin margins, and what stays open:

- Hold in the base layouts is +9.3 ps at FF (release 1.2: +13.7 ps), on a path from the west bus's far stage
  into an SRAM's write data; setup in the ECO 2 drop is +21.3 ps through the new saturation logic. The record
  check holds later builds within 2% of r14's figures, and the DEF MD5s in `runs/spare.md5` and
  `runs/eco2.md5` to the same layouts.
- The status counters' neighbourhood has few spares left after ECO 2 (the nearest four or five groups are
  mostly taken), and ECO 2's spares lie up to 77 um (base) and 98 um (drop) from the place their gate was
  sought; a later change there needs its paths checked as ECO 2's were (integration notes, The spare map).
- The drop's utilization miss stands as listed in [signoff/pending](signoff/pending) (59.06% in the spare and
  ECO 2 drops, run r14).
- As in release 1.2: the DRC deck runs on a fifth of the die's 10 um windows, the kit has no device-level LVS
  deck, the SRAMs are black boxes with a typical-only view, and the bench applies core_clk at 0.87 ns.
- ECO 2's saturation cases (0xFFFE + 1, 0xFFFD + 3, 0xFFFF + 1, three protocol events in a cycle, clear on a
  core reset, the other counters' wrap, the stored-chunk relation) run on the status unit's own bench
  (`make GRADE=fast ECO2=1 status-wrap`) and in the model tests, not at block level: reaching 0xFFFF there
  takes about two million core cycles, far past the bench's run budget (design review case E4). The top-level
  bench of both ECO 2 revisions checks ECO = 2 and the counters against saturating expectations.

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of 2fa72d2 with an empty HOME: 74 passed, 0
failed, in 774 s, with the machine otherwise idle. It adds to release 1.2's checks ECO 2's copy, model tests,
status bench, reset check, and lock, design and bench of both ECO 2 revisions, and the spare base's whole flow at
four threads with its MD5, flow results, clocks and floorplan, the ECO file derived again, the ECO 2 stage with
its MD5 against `runs/eco2.md5`, and the ECO 2 base's flow results, clocks, SLVT, floorplan, scan and
equivalence. The spare drop's flow and the ECO 2 drop run in the release run only, as the fast drop does.

## Release 1.2: the fast grade

The fast grade is release 1.1 (ECO 1 included, both revisions) laid out anew at core_clk 1.15 GHz (0.869 ns), in
release 1.1's outline and pin map, with every other target unchanged. `make GRADE=fast VARIANT=base|drop finish`
builds it in `build/fast/VARIANT/` at four threads: synthesis of the patched copy at the grade's period, the
whole layout flow with the grade's settings (`flow/grade_fast.tcl`), and a timing ECO stage on the routed
database. The period is one variable (`CORE_PERIOD_NS`, default 0.952 ns) that reaches synthesis, every layout
stage, the views and the sign-off configurations through `constraints/lze_period.sdc`. The
[plan](doc/plan.rst)'s Fast grade section gives the budgets and the means, and the
[design review](doc/design_review.rst) cases F1 to F4.

Release 1.2 is commit c37eb6a. The commits from 77cb205 to c37eb6a change only documents, run records
and the make rule that draws the README's picture, so the release builds what 77cb205 builds. In r13, `make
signoff` ran once, as one command, on a fresh clone of 77cb205 with `build/` empty, in 78 minutes: for each
revision side by side it rebuilt releases 1.0 and 1.1 and compared their four DEFs with `eco/start.md5` and
`eco/finished.md5` (all equal), built the grade at four threads and compared its DEF with the recording run r12's
in `runs/fast.md5` (equal, so the record check judged the same layouts), ran the own checks and signed off with
`--release`:

    SIGNOFF PASS lze-fast-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-fast-drop: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on both grade layouts: flow results, clock insertion and skew, SLVT share, floorplan and
pins, the class report, scan shift through all 16 chains, equivalence with the patched RTL, the four-state reset
check and the status block's wrap. [runs/r13-release-1.2.rst](runs/r13-release-1.2.rst) keeps the result lines
and excerpts of the sign-off reports, [runs/r12-fast-grade-recording.rst](runs/r12-fast-grade-recording.rst) the
recording run (whose first try failed on six open scan inputs of the new scan reorder, mended in be45d18), and the
[integration notes](doc/integration.rst) the views, clock arrivals, port budgets and power.

Figures of r13 (sign-off command at SS for setup and FF for hold, with extracted parasitics; clock, threshold and
floorplan figures from the project's scripts on the same layouts):

| Target | Limit | Fast base | Fast drop | Release 1.1 (r11) base, drop |
| --- | --- | --- | --- | --- |
| core_clk, func, setup at SS | no negative slack at 0.869 ns | +18.8 ps | +40.1 ps | +32.3, +43.0 ps at 0.952 ns |
| Hold at FF, every mode | no negative slack | +13.7 ps | +10.0 ps | +12.8, +12.7 ps |
| ring_clk 200 MHz, scan shift 100 MHz | no negative slack | met, +548 ps worst shift setup | met, +605 ps | +409, +435 ps |
| core_clk insertion at SS | at most 380 ps | 345.3 ps | 343.5 ps | 332.2, 333.1 ps |
| core_clk skew at SS, SRAM clock pins included | at most 60 ps | 44.1 ps | 43.3 ps | 51.0, 38.0 ps |
| SLVT share of cells | at most 25% | 10.12% | 10.79% | 11.6%, 9.6% |
| Utilization at placement start | 57% base (one point), about 62% drop | 57.58% | 58.68% (listed miss) | 56.98%, 58.14% |
| Static IR drop per rail at the grade's power | at most 3% | 0.42% (estimate) | 0.40% (estimate) | 0.42%, 0.39% |
| Power at TT, workload run | | 209.3 mW | 210.1 mW | 200.7, 202.0 mW |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 | 74,296 |
| Cells of the finished layout, no taps or fill | | 87,621 | 88,599 | 87,730, 89,328 |
| Outline, pins | release 1.1's | frozen check: 0 changes | 0 changes | |

What the grade changed, physical means only (no RTL change was needed):

- Synthesis at 0.869 ns took the fallback counter, the sequencer's row split, the packer's record path and the
  range coder's bound past the period with 0.2% more synthesized area than at 0.952 ns.
- Hold delay from the stream input ports goes on the branches that need it: nets that lead on to more than
  four registers are kept from hold repair, so out_tready and raw_tvalid no longer carry hold buffers on their
  trunks (out_tready's worst path -58.8 ps on release 1.1's layout read at 0.869 ns, +12.5 ps in the flow's own
  timing on the grade base and +18.8 ps at sign-off, where it is the base's worst path).
- Scan chains are reordered by clock leaf once the tree stands (links crossing leaves from 7,549 to 720 in the
  base and from 7,968 to 781 in the drop, in r13), each chain is traced again from its port, and the links that
  still cross get 15 ps more hold margin in repair.
- A timing ECO on the routed database clears what routing leaves (one slew miss on the drop's raw RAM write bus,
  268 nets routed again; nothing in the base).

Thin margins, and what stays open:

- The base's setup margin is +18.8 ps and the drop's hold margin +10.0 ps, both at sign-off. The record check
  holds later builds within 2% of r12's figures, and the DEF MD5s in `runs/fast.md5` to the same layouts.
- The drop's utilization miss stands as listed in [signoff/pending](signoff/pending) (58.68% in the grade).
- The DRC deck runs on a fifth of the die's 10 um windows, the kit has no device-level LVS deck, and the SRAMs
  are black boxes with a typical-only view, as in release 1.1.
- The bench applies core_clk at 0.87 ns, its clock's resolution, against the grade's 0.869 ns.
- The grade keeps release 1.1's RTL and bench, so the mutants that survive are release 1.0's (90% killed in
  both grade revisions' sign-off runs).

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of 77cb205 with an empty HOME: 52 passed, 0
failed, in 1,698 s, while r13 ran beside it. It adds to release 1.1's checks the MD5 test, the MD5 of every
released DEF it builds, lock, design and bench of both grade revisions, and the grade base's whole flow with its
MD5 against `runs/fast.md5` and its own checks.

The layout scripts keep to OpenROAD's commands: the three commands of the router's own that they need (the clock
trunks' layer range, placement's trial route and the finished layout's wiring check) stand behind procedures in
`tools/layout_hooks.tcl`, which [tools/README.rst](tools/README.rst) describes. Releases 1.0, 1.1 and the grade
built with the hooks in r13 are byte for byte the recorded layouts.

## Release 1.1

Release 1.1 is ECO 1: a register CHUNKS_FALLBACK (0x0D) that counts the chunks that fell back to the stored
form, apart from STORE_ALL and bad chunks, and a register ECO (0x06) that reads 1, so firmware can tell release
1.1 from 1.0 without a change to REVISION. The [interface document](doc/interface.rst) gives both. Release 1.0
had gone to chip assembly, so the change was made as an ECO on its routed databases, not by a new layout:
release 1.0's RTL and layout scripts are unchanged, the change is a patch in `eco/` that make applies to a copy,
and the ECO stage patches the new logic into each revision's routed database, with every release 1.0 cell left
where it was. The [plan](doc/plan.rst)'s ECO 1 section describes the stage.

Release 1.1 is commit ec96acd. The commits from bf23453 to it change only documents, run records, tool notes,
the pending row's wording and the make rule that draws the README's picture, so the release builds what bf23453
builds. In r11, `make signoff` (since then `make signoff-1.1`) ran once, as one command, on a fresh
clone of bf23453 with `build/` empty: it built release 1.0's databases at four threads, checked their hashes,
ran the ECO stages and signed off both ECO revisions with `--release`, side by side, in 63 minutes:

    SIGNOFF PASS lze-eco-base: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS lze-eco-drop: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check of each ECO revision held release 1.0's ports, pins, pin order, outline, placement and clock
tree, with the 52 new registers on the tree and the swept gates as its listed exceptions: 741 cells added, 137
removed, none resized or moved in the base, and 705, 139, 0 and 0 in the drop. Every own check passed on both
ECO layouts: flow results, clock insertion and skew, SLVT share, floorplan and pins, scan shift through all 16
chains, equivalence with the patched RTL, the four-state reset check and the status block's 16-bit wrap.
[runs/r11-release-1.1.rst](runs/r11-release-1.1.rst) keeps the result lines and what moved against release 1.0,
and [runs/r10-eco1-stage.rst](runs/r10-eco1-stage.rst) how the ECO stage was made. The hand-off views of both ECO
revisions came from the same run, and the [integration notes](doc/integration.rst) list them.

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of commit 68dd874, which builds what bf23453
builds, with an empty HOME: 36 passed, 0 failed, in 25 minutes. It now also applies the patch, runs lock, design
and bench of both ECO revisions, the wrap bench and the ECO stage of the base with its own checks, and the
drop's frozen pin check.

What changed from release 1.0, besides the two registers:

- The lane's STORE_ALL bit now reaches the packer's chunk record, as bit 29 of the pack status and bit 71 of the
  record, both at the top, so that no released register changed its name.
- The drop's sign-off holds its ports, pins, pin order and outline to the base's finished layout with the
  sign-off command's frozen check, and each ECO revision's to its release 1.0 layout, so the project's own pin
  comparison was retired.
- The [design review](doc/design_review.rst) gains the five cases of this change (E1 to E5).

What stays open, listed in [signoff/pending](signoff/pending):

- The drop is not signed off in its start utilization. It starts placement at 58.14% in the frozen outline,
  against about 62% in the requirements. The 62% came from an estimate of 8% more logic, and the measured rep1
  to rep3 logic adds 2.46% of cells (2.09% of area), which gives 58.4% (see the plan's Revisions section). No
  logic may be added to reach a size. The ECO changes no utilization at placement start.

Thin margins, and what the checks leave out:

- Hold at FF is +12.8 ps (base) and +12.7 ps (drop), on scan links of release 1.0 that the ECO left as they
  were. Base setup fell from +39.3 to +32.3 ps, to a new path through one of the ECO's load buffers.
- The wrap of CHUNKS_FALLBACK needs 65,536 chunks, far beyond the top-level runs, so it is tested on the status
  block alone (`make ECO=1 status-wrap`).
- The ECO stage finds the changed registers by simulating both netlists on random patterns. A change that the
  patterns miss would be caught by the equivalence checks, which passed.
- The DRC deck runs on a fifth of the die's 10 um windows, as the sign-off command samples large dies, and the
  kit has no device-level LVS deck, so LVS traces metal and vias to the cell pins.
- The SRAMs are black boxes with a typical-only view, so paths through them, the power and the IR drop are
  estimates.
- The mutants that survive are release 1.0's: the probability-init interlock (both revisions) and a FIFO
  entry's written constant (drop).
- The ECO bench has 12 runs, the most that the sign-off command takes, so the tokens-first case now runs inside
  the streams run to make room for the fallback run.

## Release 1.0

Release 1.0 is commit 8d18665, signed off in run r09 ([runs/r09-release.rst](runs/r09-release.rst)): SIGNOFF
PASS for lze-base and lze-drop with `--release`. Its databases are the start of the ECO stage, which builds them
again at four threads and checks the MD5 of their DEFs against `eco/start.md5`.

## Targets and results

At 1.05 GHz, the figures are those of the ECO 1 revisions in release run r11 (release 1.1); the fast grade's are
under Release 1.2 above. Setup, hold, IR drop and power are the sign-off
command's (the same as in [runs/signoff.csv](runs/signoff.csv)), at SS for setup and FF for hold, with extracted
parasitics. Clock, threshold and size figures come from the project's own scripts on the same layouts.
Release 1.0's figures (r09) are in brackets where they differ.

| Target | Limit | ECO base | ECO drop |
| --- | --- | --- | --- |
| core_clk 1.05 GHz, func, setup at SS | no negative slack | +32.3 ps (+39.3) | +43.0 ps |
| Hold at FF, every mode | no negative slack | +12.8 ps (+12.2) | +12.7 ps |
| ring_clk 200 MHz, scan shift 100 MHz | no negative slack | met, +409 ps worst shift setup (+686) | met, +435 ps (+598) |
| core_clk insertion delay at SS | at most 380 ps | 332.2 ps (331.1) | 333.1 ps (332.4) |
| core_clk skew over registers and SRAM clock pins | at most 60 ps | 51.0 ps (50.6) | 38.0 ps (40.1) |
| SLVT share of cells in the finished netlist | at most 25% | 11.6% | 9.6% (9.5%) |
| Utilization at placement start (release 1.0's placement) | 57% base, about 62% drop | 56.98% | 58.14% (listed miss) |
| Outline, 3:2, fixed at RTL freeze | die at most 55,270 um2 | 286.686 x 192.780 um, 55,267 um2 | same, no pin moved |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | same |
| Global route overflow, router violations, DRC markers beyond stock | none | 0, 0, 0 | 0, 0, 0 |
| Static IR drop per rail, 4 mW per SRAM | at most 3% | 0.42% (estimate) | 0.39% (estimate) |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 |
| Placed instances N at placement start, scan in, no taps or fill | about 80,000 | 75,802 | 77,962 |
| Cells of the finished layout, no taps or fill | | 87,730 (87,126) | 89,328 (88,762) |
| SRAMs | 24 | 24 | 24 |

RTL freeze: commit 09bdc6f. The outline was frozen there from the base's measured area, and both revisions are
built in it. The ECO adds 741 and 705 cells to the finished layouts and removes 137 and 139.

## Using it

The project needs the machine's `signoff` command, Python 3 with pytest, KLayout, OpenROAD, and the tools that
[tools/README.rst](tools/README.rst) names for synthesis, layout, simulation and equivalence, with the ASAP7
platform under `$FLOW_HOME`. Build outputs go to `build/`.

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, the four-state reset check, bench, coverage and mutants of both release 1.0 revisions, the flow of both through routing and GDS, the early sign-off, their flow, clock, threshold, floorplan, scan and equivalence checks, the drop's frozen pin check against the base; for ECO 1 the patched copy, its model tests, the wrap bench, the reset check, lock, design and bench of both ECO revisions, and the ECO stage of the base with its own checks; MD5 checks of every released DEF it builds; for the fast grade, lock, design and bench of both revisions and the base's whole flow with its checks; for release 1.3, ECO 2's copy, model tests, status bench, reset check, lock, design and bench of both ECO 2 revisions, and the spare base's flow with its ECO 2 stage, MD5s and checks; for release 1.4, the low-power copy, its status bench, reset check, access check, gate check, mutant tests and proofs, lock, design and bench of both revisions, and the low-power base's flow with its MD5 and checks; for release 1.5, the narrow copy, its status bench, reset check, access check, gate check, mutant tests and load_done proof, lock, design and bench of both revisions, and the narrow base's flow with its MD5 and checks; for release 1.6, the lane power-up bench and its fault, lock, design and bench of both 1.25 GHz revisions, and the 1.25 GHz base's flow with its MD5 and checks. Prints one line a check and `N passed, N failed`. |
| `make VARIANT=base finish` | Release 1.0: synthesis, floorplan, placement, clock tree, routing, fill and GDS of one revision (`base` or `drop`). |
| `make ECO=1 VARIANT=base finish` | ECO 1: the patched copy and its synthesis, release 1.0's database at four threads with its hash checked, the ECO stage, fill and GDS, in `build/eco/VARIANT/`. |
| `make ECO=1 VARIANT=base views` | Hand-off views of an ECO revision in `build/eco/VARIANT/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each mode (see the [integration notes](doc/integration.rst)). Without `ECO=1`, release 1.0's. |
| `make signoff` | Release 1.6: both revisions side by side from a clean build, each rebuilding releases 1.0 to 1.5 and comparing their fourteen DEFs with `eco/start.md5`, `eco/finished.md5`, `runs/fast.md5`, `runs/spare.md5`, `runs/eco2.md5`, `runs/lp.md5` and `runs/narrow.md5`, the 1.25 GHz layout's flow at four threads and its DEF against `runs/g125.md5`, its views and own checks, and `signoff run --release` on it (7 cores each, `SIGNOFF_THREADS`). `SIGNOFF_FLAGS=--record` makes it the recording run. Logs go to `build/release/`. |
| `make signoff-1.5` | Release 1.5's run of the narrow layouts (2,643 s in run r19). |
| `make signoff-1.4` | Release 1.4's run of the low-power layouts (51 minutes in run r17). |
| `make signoff-1.3` | Release 1.3's run of the spare and ECO 2 layouts (62 minutes in run r15). |
| `make signoff-1.2` | Release 1.2's run of the fast grade (78 minutes in run r13). |
| `make signoff-1.1` | Release 1.1's sign-off of both ECO revisions (63 minutes in run r11). |
| `make GRADE=fast VARIANT=base finish` | The fast grade of a revision in `build/fast/VARIANT/`; `views`, `check`, `clocks`, `vt`, `scan-check`, `equiv`, `xcheck`, `status-wrap`, `grade-config` and `class-report` take `GRADE=fast` too. |
| `make GRADE=fast SPARES=1 VARIANT=base finish` | The spare layout of a revision in `build/spare/VARIANT/`; the same checks take `GRADE=fast SPARES=1`. |
| `make GRADE=fast ECO2=1 VARIANT=base finish` | ECO 2 on the finished spare layout (built at four threads and checked by MD5 first) in `build/eco2/VARIANT/`; `eco2-file` derives the ECO file again and compares it with the committed one; the checks take `GRADE=fast ECO2=1`. |
| `make LP=1 VARIANT=base finish` | The low-power layout of a revision in `build/lp/VARIANT/`; `views`, `check`, `clocks`, `vt`, `scan-check`, `equiv`, `xcheck`, `status-wrap`, `access-check` and `grade-config` take `LP=1` too. |
| `make NARROW=1 VARIANT=base finish` | The narrow layout of a revision in `build/narrow/VARIANT/`; `views`, `check`, `clocks`, `vt`, `scan-check`, `equiv`, `xcheck`, `status-wrap`, `access-check`, `gate-check`, `gate-report`, `mutant-tests`, `load-done-proof` and `grade-config` take `NARROW=1` too. |
| `make G125=1 VARIANT=base finish` | The 1.25 GHz layout of a revision in `build/g125/VARIANT/`; the narrow layout's checks take `G125=1` too. |
| `python3 scripts/slack_classes.py --run build/signoff/NAME --target-ns 0.800`, `make G125=1 class-paths` | Sign-off's setup endpoints by timing class judged at another period, with the port holds; the worst path of each class with its hold cells (`flow/class_paths.tcl`). |
| `python3 scripts/bank_census.py --netlist ... --activity ...`, `python3 scripts/area_by_unit.py --before DEF --after DEF` | The bank census of a synthesized netlist, and the area ledger by unit between two layouts. |
| `python3 scripts/power_table.py --run build/signoff/lze-lp-base --def build/lp/base/final/lze.def` | Power by part from a sign-off run's instance figures; several `--run`, `--def` and `--label` give columns side by side. |
| `python3 -m pytest -q tests/test_model.py` | The reference model's tests alone. |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The specification ([plan](doc/plan.rst), [interface](doc/interface.rst)), the [design review](doc/design_review.rst) and the [integration notes](doc/integration.rst) |
| `rtl/` | SystemVerilog, one module per file; `rtl/base` and `rtl/drop` hold the revision package |
| `tb/` | The self-checking testbench, the reset and scan benches, and simulation models |
| `model/` | The Python reference model, match finder and vector generator |
| `tests/` | Model tests, generated vectors in `tests/cases/`, planted faults, and the benches and proofs of the mutants that survive the locked bench (`tests/benches/`, `tests/checks.mk`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Layout stages in OpenROAD Tcl, the ECO 1 stage with its netlist patch script, the spare field and its map, the ECO 2 stage, and the floorplan and pin scripts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and CI |
| `signoff/` | Sign-off configuration of release 1.0, the templates of the ECO revisions, the fast grade, the spare, ECO 2, low-power and narrow layouts, the locked limits and the pending list |
| `power/` | Release 1.4's patches: the power change on ECO 2's copy, and the tree and timing ECO stages of the low-power layouts; the SRAM access bench |
| `narrow/` | Release 1.5: the bank gates and reset change on the low-power copy, the tree stage's patch, the outline's settings and spare map, the gate check bench, and the bank census of release 1.4 |
| `designs/` | Design files of the two revisions |
| `eco/` | The ECO 1 and ECO 2 patches of the sources, ECO 2's ECO files of both revisions, and the recorded MD5s of release 1.0's and release 1.1's finished DEFs |
| `runs/` | The table of runs, a record of each run that decided something, the recorded sign-off figures and the DEF MD5s of the fast grade, the spare layouts, the ECO 2 layouts, the low-power layouts and the narrow layouts |
