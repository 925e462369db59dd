# Ardara-LZE

Ardara-LZE is the LZMA2 chunk encoder of a computational-storage SSD controller, one flat hard macro on ASAP7. It
takes raw bytes and match tokens of 4 KiB chunks from the match finder on its west edge, range-codes each chunk in
one of eight lanes (three 256x128 SRAMs each, 24 in all), and sends a byte-aligned LZMA2 stream to the DMA engine
on its east edge. A register ring on the south edge carries control and status. Two revisions share one outline
and pin map: the base codes literal, match, short-rep and rep0 tokens, and the drop adds rep1 to rep3. The
specification is the [plan](doc/plan.rst) with the [interface](doc/interface.rst); the
[design review](doc/design_review.rst) lists the cases found in each plan and their tests, and the
[integration notes](doc/integration.rst) give what a chip team needs to place the block.

![Finished release 1.7 base layout with its clock gates marked](doc/g125b_layout.png)

The picture is the finished base of release 1.7 (recording run r24): SRAMs in green, two tiers of four lanes around
the central channel, the 344 bank clock gates in yellow, the 16 SRAM clock gates in cyan and the lane, packer and
skid gates in red. `make doc/g125b_layout.png` draws it. Earlier releases' pictures are in `doc/`.

## Release 1.7

Release 1.7 is release 1.6's design at core_clk 1.25 GHz (0.800 ns) with its clock tree leveled again, so that the
base meets the 60 ps skew limit of the project's clock check, which release 1.6 missed (66.9 ps, listed). It keeps
release 1.6's netlists, function (ECO 2 in the logic; firmware sees release 1.3's registers), SRAM, skid and bank
clock gates, spare field and map, floorplan and placement, outline, ports, pins and pin order. `make G125B=1
VARIANT=base|drop finish` builds it in `build/g125b/VARIANT/` from release 1.6's placed database; its sign-off
configurations are lze-g125b-base and lze-g125b-drop, which include the locked 1.25 GHz limits unchanged. The
plan's section "Lane tree leveling at 1.25 GHz" gives the cause and the leveling, and review cases L1 to L3 their
tests. In short: the tree stage (`g125b/level.tcl`) levels every branch kind to one target per revision on
estimates that follow the extraction rules, trying no step, a BUFx2, a BUFx4 and both at each root and keeping no
option that ends over 8 ps late; three far bank branches of the base's lane 0 get their part of the tree rebuilt;
the stage stops on a floor over 42 ps and refuses out_tready hold under +5 ps. No RTL changed.

Release 1.7's figures, from its recording run r24 and checked again by its release run r25 from a fresh clone
([r24](runs/r24-release-1.7-recording.rst), [r25](runs/r25-release-1.7.rst)). Setup, hold, IR drop and power are
the sign-off command's, at SS for setup and FF for hold, with extracted parasitics; clock, threshold, floorplan and
spare figures are the project's own checks on the same layouts. Release 1.6's are in brackets.

| Target | Limit | Base | Drop |
| --- | --- | --- | --- |
| core_clk 1.25 GHz (0.800 ns), setup at SS, func | no negative slack | +21.5 ps (+14.1) | +28.5 ps (+20.2) |
| Clock gate enables at the gate, worst setup at SS and hold at FF (flow's extraction, `make G125B=1 gate-report`; sign-off has no gating item of its own) | no negative slack | bank +98.2, +65.5 ps; skid +83.9, +78.6 ps | bank +100.5, +69.7 ps; skid +48.8, +70.8 ps |
| Hold at FF, every mode | no negative slack | +5.7 ps (+5.0) | +4.4 ps (+6.6) |
| Scan shift (10 ns) setup at SS; ring_clk (5 ns) | no negative slack | +484 ps (+490); met | +551 ps (+551); met |
| core_clk skew at SS over every register, SRAM clock pin and spare flop (extracted) | at most 60 ps, aim 50 ps | 36.0 ps (66.9, listed miss) | 34.1 ps (50.6) |
| core_clk insertion at SS | at most 380 ps | 355.1 ps (358.7) | 357.8 ps (356.8) |
| core_clk insertion and skew at FF | recorded | 234.6, 30.1 ps (235.2, 39.4) | 235.2, 23.6 ps (236.5, 33.1) |
| Port holds at FF, both modes: out_tready, raw_tdata, tok_tdata | no negative slack | +5.7, +16.4, +15.2 ps (+6.5, +20.5, +22.7) | +10.2, +16.6, +15.0 ps (+9.6, +20.7, +19.4) |
| Power at TT, workload run | at most 170 mW | 158.58 mW (157.59) | 159.96 mW (158.87) |
| Static IR drop, worst rail | at most 3% | 0.580% (0.497%) | 0.581% (0.613%) |
| SLVT share of cells | at most 25% | 14.48% (12.75%) | 13.83% (14.60%) |
| Signal layers | M1 to M7 | met (sign-off) | met |
| Die, outline, ports, pins, pin order | 53,789 um2, the finished narrow base's | frozen: 0 changes | 0 changes |
| Utilization at placement start | 57% within a point (base), about 62% (drop) | 56.99% | 58.69% (listed miss) |
| Spare field, farthest logic cell | at most 80 um2, 25 um | 76.54 um2, 23.14 um | 76.54 um2, 23.25 um |
| Lane chunk cycles, workload run; SRAMs | at most 74,400; 24 | 74,296; 24 | 74,296; 24 |

The project's own checks pass on both layouts: equivalence, scan shift through 16 chains, the four-state reset
check, the status wrap, the SRAM access check, the gate check (373 gates), clocks, SLVT, the floorplan check with
the spare figures and the pin contract, and the leveling's two bad inputs, which the tree stage refuses.

The recording run r24 is `make signoff SIGNOFF_FLAGS=--record` on e98b007 in the working checkout (2,199 s). The
release run r25 is `make signoff` once from a fresh clone of d015f65 with `build/` empty (3,297 s): SIGNOFF PASS
with `--release` for lze-g125b-base and lze-g125b-drop (31 passed each), releases 1.0 to 1.6 rebuilt to their
sixteen recorded DEFs and release 1.7's layouts to r24's (`runs/g125b.md5`). CI (`.ci/run`, which runs
`make test`) passed from a fresh clone of dc7bac8 with an empty HOME, after the release run: 126 passed, 0 failed,
in 949 s. Release 1.7 is the commit that carries this README; its layouts build from e98b007, and the later
commits change records, documents and the picture's make rule only.

## Releases

| Release | What it is | Commit | Release run | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | Both revisions at core_clk 1.05 GHz in a 3:2 outline of 55,267 um2 | 8d18665 | r09 | SIGNOFF PASS lze-base, lze-drop |
| 1.1 | ECO 1: the CHUNKS_FALLBACK register, by an ECO stage on release 1.0's databases | ec96acd | r11 | SIGNOFF PASS lze-eco-base, lze-eco-drop |
| 1.2 | The fast grade: core_clk 1.15 GHz (0.869 ns) in release 1.1's outline and pins | c37eb6a | r13 | SIGNOFF PASS lze-fast-base, lze-fast-drop |
| 1.3 | A spare cell field in the base layers, and ECO 2 in metal only on it | 3c3c21b | r15 | SIGNOFF PASS lze-spare-*, lze-eco2-* |
| 1.4 | Low power at 1.15 GHz: SRAM and skid clock gates, 164 mW against a 170 mW goal | aa44de1 | r17 | SIGNOFF PASS lze-lp-base, lze-lp-drop |
| 1.5 | Bank clock gates and a narrower outline (53,789 um2), 154 mW at 1.15 GHz | 7be8a63 | r19 | SIGNOFF PASS lze-narrow-base, lze-narrow-drop |
| 1.6 | Release 1.5's design at core_clk 1.25 GHz (0.800 ns), at most 170 mW; the base's skew a listed miss (66.9 ps) | 7de5a70 | r22 | SIGNOFF PASS lze-g125-base, lze-g125-drop |
| 1.7 | Release 1.6 with its clock tree leveled again: skew 36.0 / 34.1 ps | the commit of this README | r25 | SIGNOFF PASS lze-g125b-base, lze-g125b-drop |

Each release's section, with its figures and runs, is in the [release history](doc/history.rst); the table of
runs is [runs/runs.rst](runs/runs.rst) and the sign-off figures of each recording and release run are in
[runs/signoff.csv](runs/signoff.csv).

## Open

- Hold margins are thin: the base's worst hold is out_tready into the output skid, +5.7 ps at FF (release 1.6:
  +6.5 ps), whose setup (+21.5 ps) is under the hold repair rule's 50 ps floor, so no hold cell can go on it; the
  drop's worst hold is +4.4 ps on a sequencer register (release 1.6: +6.6 ps).
- The leveling's 8 ps acceptance is not met on every root: 56 of 377 branches (base) and 76 (drop) end outside
  it on the tree stage's estimates, between -16.1 and +14.3 ps. The stage reports them and goes on; the clock
  check on extraction is 36.0 and 34.1 ps.
- The tree stage levels on placement estimates that follow the extraction rules, 15.7 ps over extraction on average
  with a deviation of 2.1 ps on release 1.7's base; the post-route leveling on extracted arrivals that the plan
  allows was not built, since both revisions came in under 50 ps without it.
- Clock tree power rose by 0.86 mW (base) and 1.15 mW (drop) with the leveling buffers.
- The drop's utilization miss stands as listed: 58.69% against its target (`signoff/pending`).
- The base and the drop are synthesized at different periods (0.869 and 0.800 ns), as in release 1.6.
- Release 1.6's base flow left CI with release 1.7 (CI builds release 1.7's base, which starts from release
  1.6's placement); the release run still builds release 1.6 and compares its DEFs with `runs/g125.md5`.
- The first recording run (r23) failed the base on a net and a cell of one name in the rebuilt branches; r24 is
  the recording run.
- As before: DRC is sampled by sign-off, there is no device-level LVS deck, and the SRAMs are typical-only black
  boxes, so power and IR figures are estimates.

## Build, test and sign off

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed
off), Python 3 with pytest, KLayout, OpenROAD, and the tools that [tools/README.rst](tools/README.rst)
names for synthesis, layout, simulation and equivalence, with the ASAP7 platform under `$FLOW_HOME`. Build outputs
go to `build/`; make `build` a link to a folder outside the checkout if you like, since nothing in it is kept.

| Command | What it does |
| --- | --- |
| `make test` | The test command, which CI (`.ci/run`) runs: model tests, benches, coverage, mutants, reset, access, gate and wrap checks of every release's sources, lock, design and bench of the sign-off configurations, the flows of release 1.0 (both revisions), ECO 1, the fast grade, the spare and ECO 2 layouts, the low-power and narrow bases and release 1.7's base, each against its recorded DEF MD5 with its own checks. One line a check, then `N passed, N failed`. |
| `make signoff` | Release 1.7's release run: both revisions side by side from a clean build, each rebuilding releases 1.0 to 1.6 and comparing their sixteen DEFs with their records (`eco/*.md5`, `runs/*.md5`), release 1.7's flow at four threads against `runs/g125b.md5`, its views and own checks, and `signoff run --release`. `SIGNOFF_FLAGS=--record` makes it the recording run. Logs in `build/release/`. |
| `make signoff-1.6` ... `make signoff-1.1` | The release runs of earlier releases, as they were released. |
| `make G125B=1 VARIANT=base finish` | Release 1.7's layout of a revision; `views`, `check`, `clocks`, `vt`, `scan-check`, `equiv`, `xcheck`, `status-wrap`, `access-check`, `gate-check`, `level-faults`, `estimate-compare` and `grade-config` take `G125B=1` too. |
| `make G125=1`, `NARROW=1`, `LP=1`, `GRADE=fast ECO2=1`, `GRADE=fast SPARES=1`, `GRADE=fast`, `ECO=1`, none | The layouts of releases 1.6, 1.5, 1.4, 1.3 (ECO 2 and spare), 1.2, 1.1 and 1.0, in `build/g125`, `build/narrow`, `build/lp`, `build/eco2`, `build/spare`, `build/fast`, `build/eco` and `build/VARIANT`. |
| `python3 scripts/clock_report.py build/g125b/base/final/clock_latency.txt --groups` | The project's clock check with the earliest and latest sinks and the median of each lane, the packer and the ingress. |
| `python3 scripts/level_summary.py build/g125b/base/cts/cts.log` | The tree stage's leveling: floor, target, rebuilt branches, choices and errors. |
| `python3 scripts/slack_classes.py --run build/signoff/lze-g125b-base --target-ns 0.800` | Sign-off's setup endpoints by timing class, with the port holds. |

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | Plan, interface, design review, integration notes, release history, pictures |
| `rtl/`, `tb/`, `model/` | SystemVerilog (the revision packages in `rtl/base` and `rtl/drop`), the locked testbench and models, the Python reference model |
| `tests/` | Model tests, vectors, planted faults, the benches and proofs beside the locked bench, the leveling's bad inputs |
| `constraints/`, `flow/` | SDC of the functional and shift modes; layout stages in OpenROAD Tcl |
| `eco/`, `power/`, `narrow/`, `g125/`, `g125b/` | Each release's patches and stage scripts: ECO 1 and 2, the low-power change, the bank gates and narrow outline, the 1.25 GHz hold rule, release 1.7's leveling |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions and which runs each step ([tools/README.rst](tools/README.rst)) |
| `scripts/` | The project's own checks, reports, release scripts and CI |
| `signoff/` | Sign-off configurations and templates, the locked limits, and the pending list of listed misses |
| `designs/`, `runs/` | Design files; run records, the runs table, the sign-off figures and the recorded DEF MD5s |
