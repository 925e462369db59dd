# Ardara-LZE

Ardara-LZE is the LZMA2 chunk encoder of a computational-storage SSD controller, one flat hard macro on ASAP7. It
takes raw bytes and match tokens of 4 KiB chunks from the match finder on its west edge, range-codes each chunk in
one of eight lanes (three 256x128 SRAMs each, 24 in all), and sends a byte-aligned LZMA2 stream to the DMA engine
on its east edge. A register ring on the south edge carries control and status. Two revisions share one outline
and pin map: the base codes literal, match, short-rep and rep0 tokens, and the drop adds rep1 to rep3. The
specification is the [plan](doc/plan.rst) with the [interface](doc/interface.rst); the
[design review](doc/design_review.rst) lists the cases found in each plan and their tests, and the
[integration notes](doc/integration.rst) give what a chip team needs to place the block.

![Finished release 1.9 base layout with its clock gates marked](doc/r19_layout.png)

The picture is the finished base of release 1.9 (recording run r28): SRAMs in green, two tiers of four lanes around
the central channel, the 344 bank clock gates in yellow, the 16 SRAM clock gates in cyan and the lane, packer and
skid gates in red. `make doc/r19_layout.png` draws it. Earlier releases' pictures are in `doc/`.

## Release 1.9

Release 1.9 is release 1.8's design with one change in the lane, laid out again from synthesis at core_clk 1.25 GHz
(0.800 ns) in release 1.7's outline, ports, pins, pin order, spare field and map, with release 1.7's tree stage and
release 1.8's constraints. Once a chunk has ended (bad at its first bad token, after tok_tlast, or at a good token
without tok_tlast that fills it), the lane discards that chunk's later tokens as they reach the head of its queue,
while it still holds the chunk, so they never hold its token slots until the packer has sent it. A match finder
with one token queue for all lanes, which holds its head token until its copy of that lane's ready is high, does
not stall behind a bad chunk's tokens (the interface, sections Token rules and Chunk numbers; the integration
notes, section Match finder). `make R19=1 VARIANT=base|drop finish` builds it in `build/r19/VARIANT/`; its sign-off
configurations are lze-r19-base and lze-r19-drop, which include the locked 1.25 GHz limits unchanged. The plan's
section "Tokens of an ended chunk" gives the change and its test, and review cases T5 and T6 their tests. Registers,
port budgets and the rest of the function are release 1.8's.

Release 1.9's figures, from its recording run r28 and checked again by its release run r29 from a fresh clone
([r28](runs/r28-release-1.9-recording.rst), [r29](runs/r29-release-1.9.rst)). Setup, hold, IR drop and power are
the sign-off command's, at SS for setup and FF for hold, with extracted parasitics; clock, threshold, floorplan and
spare figures are the project's own checks on the same layouts. Setup and hold over all paths take in paths through
the SRAM, whose view is typical only, so they are estimates, as are power and IR drop. The gate enable and scan_en
figures come from the working checkout's build, whose DEFs equal r28's. Release 1.8's are in brackets.

| Target | Limit | Base | Drop |
| --- | --- | --- | --- |
| core_clk 1.25 GHz (0.800 ns), setup at SS, func (estimate) | no negative slack | +22.7 ps (+15.8) | +14.6 ps (+9.7) |
| Clock gate enables at the gate, worst setup at SS and hold at FF (flow's extraction, `make R19=1 gate-report`; sign-off has no gating item of its own) | no negative slack | bank +99.7, +65.2 ps; skid +60.6, +68.2 ps | bank +88.2, +68.6 ps; skid +76.2, +80.5 ps |
| Hold at FF, every mode (estimate) | no negative slack | +5.3 ps (+5.3) | +5.3 ps (+6.5) |
| Scan shift (10 ns) setup at SS; ring_clk (5 ns) | no negative slack | +507 ps (+521); met | +537 ps (+549); met |
| scan_en in shift, setup at SS and hold at FF (`make R19=1 scan-enable-report`) | no negative slack | +7,602 ps, +31.2 ps (+7,581, +25.2) | +7,591 ps, +38.4 ps (+7,596, +33.3) |
| core_clk skew at SS over every register, SRAM clock pin and spare flop (extracted) | at most 60 ps, aim 50 ps | 32.0 ps (44.6) | 39.2 ps (36.8) |
| core_clk insertion at SS | at most 380 ps | 370.8 ps (377.8) | 360.6 ps (378.4) |
| core_clk insertion and skew at FF | recorded | 244.9, 24.9 ps (246.7, 27.4) | 233.3, 26.7 ps (246.9, 25.6) |
| Port holds at FF, both modes: out_tready, raw_tdata, tok_tdata | no negative slack | +13.6, +28.7, +27.0 ps (+11.4, +18.0, +18.6) | +5.3, +18.5, +18.5 ps (+8.0, +17.4, +15.7) |
| Power at TT, workload run (estimate) | at most 170 mW | 159.96 mW (160.44) | 160.64 mW (160.43) |
| Static IR drop, worst rail (estimate) | at most 3% | 0.422% (0.614%) | 0.498% (0.628%) |
| SLVT share of cells | at most 25% | 16.20% (13.72%) | 16.25% (17.27%) |
| Signal layers | M1 to M7 | met (sign-off) | met |
| Die, outline, ports, pins, pin order | 53,789 um2, release 1.7's | frozen: 0 changes | 0 changes |
| Utilization at placement start | 57% within a point (base), about 62% (drop) | 57.14% (57.08%) | 58.57% (listed miss) |
| Spare field, farthest logic cell | at most 80 um2, 25 um | 76.54 um2, 23.44 um | 76.54 um2, 23.32 um |
| Coverage (lines, branches); mutants caught (all, control) | 90%, 90%; 26 of 30, 14 of 20 | 97.97%, 95.47%; 26, 18 | 99.90%, 98.92%; 26, 18 |
| Lane chunk cycles, workload run; SRAMs | at most 74,400; 24 | 74,296; 24 | 74,296; 24 |

The project's own checks pass on both layouts: equivalence, scan shift through 16 chains, the four-state reset
check, the status wrap, the SRAM access check, the gate check (373 gates), clocks, SLVT, the floorplan check with
the spare figures and the pin contract, and the leveling's two bad inputs, which the tree stage refuses. The bench's
run `one_queue` (a match finder with one token queue) stalls with release 1.8's lane planted, and run `bad` with
release 1.7's walk (`make R19=1 FAULT=tests/faults/r19_ended_chunk_holds.patch bench-one-queue` and
`FAULT=tests/faults/r19_bad_chunk_waits.patch bench-bad`, both in CI).

The recording run r28 is `make signoff SIGNOFF_FLAGS=--record` once from a fresh clone of 7e3a7b5 (2,707 s). The
release run r29 is `make signoff` once from a fresh clone of bf1649a with `build/` empty (2,530 s): SIGNOFF PASS
with `--release` for lze-r19-base and lze-r19-drop (31 passed each), both layouts equal to r28's
(`runs/r19.md5`). CI (`.ci/run`, which runs `make test`) passed from a fresh clone of f043e95 with an empty HOME,
after the release run: 26 passed, 0 failed, in about 830 s. Release 1.9 is the commit that carries this README;
its layouts build from 7e3a7b5, and the later commits change records, the pending list's text, documents and the
picture only.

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
| 1.7 | Release 1.6 with its clock tree leveled again: skew 36.0 / 34.1 ps | 7b40c9f | r25 | SIGNOFF PASS lze-g125b-base, lze-g125b-drop |
| 1.8 | Release 1.7 with a bad chunk that no longer stalls the block, the SRAM's checks derated and scan_en timed in shift, laid out again | 4319e70 | r27 | SIGNOFF PASS lze-r18-base, lze-r18-drop |
| 1.9 | Release 1.8 with a lane that discards its ended chunk's later tokens, so they do not stall a match finder with one token queue, laid out again | the commit of this README | r29 | SIGNOFF PASS lze-r19-base, lze-r19-drop |

Each release's section, with its figures and runs, is in the [release history](doc/history.rst); the table of
runs is [runs/runs.rst](runs/runs.rst) and the sign-off figures of each recording and release run are in
[runs/signoff.csv](runs/signoff.csv).

## Open

- Setup and hold margins are thin: setup at SS +22.7 ps in the base (out_tready into the output skid) and +14.6 ps
  in the drop (a probability register into the range coder's bound); hold at FF +5.3 ps in both (a token check
  scan link in the base, out_tready into the output skid in the drop). All rest on the SRAM's typical view.
- The skid gates' worst enable setup in the base fell to +60.6 ps, from +92.1 ps in release 1.8.
- The leveling's 8 ps acceptance is not met on every root, as in releases 1.7 and 1.8; the stage reports them and
  goes on.
- The drop's utilization miss stands as listed: 58.57% against its target (`signoff/pending`). The base and the
  drop are synthesized at different periods (0.869 and 0.800 ns), as in releases 1.6 to 1.8.
- A chunk whose tokens stop short of its end without tok_tlast still waits for the rest or for its lane's next
  chunk's first token, and a token overrun, a chunk over 256 beats or a missed core reset can still stall or
  corrupt later chunks. These break the match finder's rules and are written down in the interface and the
  integration notes, not repaired.
- The bench's run `one_queue` does not catch a discard that also reaches into the idle state (review case T6);
  runs basic, stored, bad, streams and fallback do. It follows run `bad` in one simulation, since the sign-off
  command takes at most twelve bench runs.
- Scan enable's paths into the ring node's flops are bounded to one shift period as a crossing, with no hold check.
- Release 1.8's layout and release run (`make R18=1`, `make signoff-1.8`, `runs/r18.md5`) stay in the tree outside
  `make signoff` and CI; they build as released at commit 4319e70 and were not run again here. Releases 1.0 to 1.7,
  their ECO stages (`flow/eco.tcl`, `flow/eco2.tcl`, the ECO 2 file and its generator) and their release runs
  (`make signoff-1.7` to `make signoff-1.1`) build to their records at commit 7b40c9f, since release 1.8's
  constraints changed beneath them.
- As before: DRC is sampled by sign-off, there is no device-level LVS deck, and the SRAMs are typical-only black
  boxes, so timing, power and IR figures through them are estimates.

## Build, test and sign off

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS counts as signed
off), Python 3 with pytest, KLayout, OpenROAD, and the tools that [tools/README.rst](tools/README.rst)
names for synthesis, layout, simulation and equivalence, with the ASAP7 platform under `$FLOW_HOME`. Build outputs
go to `build/`; make `build` a link to a folder outside the checkout if you like, since nothing in it is kept.

| Command | What it does |
| --- | --- |
| `make test` | The test command, which CI (`.ci/run`) runs: the model tests of release 1.9's copy, the reset, status wrap, SRAM access and gate checks, the mutant benches and the load_done proof, three planted faults that must fail (a lane gate without its reset, release 1.7's walk in run bad, release 1.8's lane in run one_queue), lock, design, bench, coverage and mutants of lze-r19-base and lze-r19-drop, and release 1.9's base through the whole flow against `runs/r19.md5` with its own checks and the sign-off command's early checks on its placement. One line a check, then `N passed, N failed`. |
| `make signoff` | Release 1.9's release run: both revisions side by side from a clean build, each with its flow at four threads against `runs/r19.md5`, its views and own checks, and `signoff run --release`. `SIGNOFF_FLAGS=--record` makes it the recording run. Logs in `build/release/`. |
| `make signoff-1.8` | Release 1.8's release run, as released at commit 4319e70. |
| `make signoff-1.7` ... `make signoff-1.1` | The release runs of earlier releases, which build to their records at commit 7b40c9f. |
| `make R19=1 VARIANT=base finish` | Release 1.9's layout of a revision; `views`, `check`, `clocks`, `vt`, `scan-check`, `equiv`, `xcheck`, `status-wrap`, `access-check`, `gate-check`, `bench-bad`, `bench-one-queue`, `bench-test BENCH_TEST=NAME`, `level-faults`, `gate-report`, `scan-enable-report` and `grade-config` take `R19=1` too, and `R18=1` gives release 1.8's. |
| `make G125B=1`, `G125=1`, `NARROW=1`, `LP=1`, `GRADE=fast ECO2=1`, `GRADE=fast SPARES=1`, `GRADE=fast`, `ECO=1`, none | The layouts of releases 1.7 to 1.0, in `build/g125b`, `build/g125`, `build/narrow`, `build/lp`, `build/eco2`, `build/spare`, `build/fast`, `build/eco` and `build/VARIANT`; they equal their records at 7b40c9f. |
| `python3 scripts/clock_report.py build/r19/base/final/clock_latency.txt --groups` | The project's clock check with the earliest and latest sinks and the median of each lane, the packer and the ingress. |
| `python3 scripts/level_summary.py build/r19/base/cts/cts.log` | The tree stage's leveling: floor, target, rebuilt branches, choices and errors. |
| `python3 scripts/slack_classes.py --run build/signoff/lze-r19-base --target-ns 0.800` | Sign-off's setup endpoints by timing class, with the port holds. |

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | Plan, interface, design review, integration notes, release history, pictures |
| `rtl/`, `tb/`, `model/` | SystemVerilog (the revision packages in `rtl/base` and `rtl/drop`), the locked testbench and models, the Python reference model |
| `tests/` | Model tests, vectors, planted faults, the benches and proofs beside the locked bench, the leveling's bad inputs |
| `constraints/`, `flow/` | SDC of the functional and shift modes; layout stages in OpenROAD Tcl |
| `eco/`, `power/`, `narrow/`, `g125/`, `g125b/`, `r18/`, `r19/` | Each release's patches and stage scripts: ECO 1 and 2, the low-power change, the bank gates and narrow outline, the 1.25 GHz hold rule, release 1.7's leveling, release 1.8's token check repair with its bench cases and the outline and pins that releases 1.8 and 1.9 are held to, release 1.9's discard of an ended chunk's tokens with the bench's run one_queue |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions and which runs each step ([tools/README.rst](tools/README.rst)) |
| `scripts/` | The project's own checks, reports, release scripts and CI |
| `signoff/` | Sign-off configurations and templates, the locked limits, and the pending list of listed misses |
| `designs/`, `runs/` | Design files; run records, the runs table, the sign-off figures and the recorded DEF MD5s |
