# Ardara-LZE

Ardara-LZE is the LZMA2 chunk encoder of a computational-storage SSD controller, built as one flat hard macro
on ASAP7 at 1.05 GHz. It takes raw bytes and match tokens of 4 KiB chunks from the match finder on its west
edge, range-codes each chunk in one of eight lanes (three 256x128 SRAMs each, 24 in all), and sends a
byte-aligned LZMA2 stream to the DMA engine on its east edge. A register ring on the south edge carries control
and status. Two revisions share one outline and pin map: the base codes literal, match, short-rep and rep0
tokens, and the drop adds rep1 to rep3.

![Routed base layout](doc/layout.png)

The picture is the routed base of release run r09 (SRAMs in green, two tiers of four lanes around the central
channel).

## Release 1.0

Release 1.0 is the commit that adds the record of run r09 to commit e4ac437. The commits since e4ac437 change
only documents, run records and the wording of the pending row, so the release builds what e4ac437 builds. In r09, `make signoff` ran once, as
one command, on a fresh clone of e4ac437 with `build/` empty, both revisions side by side, in 63 minutes. Its
sign-off runs used `--release`, and both ended in SIGNOFF PASS:

    SIGNOFF PASS lze-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS lze-drop: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed on both revisions, the drop's floorplan check with its one listed miss: flow results,
clock insertion and skew, SLVT share, floorplan and pins, scan shift through all 16 chains, equivalence of the
finished netlist with the RTL, the four-state reset check, and the pin comparison of the two revisions.
[runs/r09-release.rst](runs/r09-release.rst) keeps the result lines, the worst paths of each revision and what
moved against r06. The hand-off views of both revisions came from the same run, and the
[integration notes](doc/integration.rst) list them.

CI (`.ci/run`, which runs `make test`) passed from a fresh clone of e4ac437 with an empty HOME: 21 passed,
0 failed, in 28 minutes.

What stays open, listed in [signoff/pending](signoff/pending):

- The drop is not signed off in its start utilization. It starts placement at 58.14% in the frozen outline,
  against about 62% in the requirements. The 62% came from an estimate of 8% more logic, and the measured rep1
  to rep3 logic adds 2.46% of cells (2.09% of area), which gives 58.4% (see the plan's Revisions section). No
  logic may be added to reach a size.

Thin margins, and what the checks leave out:

- Hold at FF is +12.2 ps (base) and +12.7 ps (drop), on scan links inside a lane, where a flop's scan output
  goes straight to the next flop's scan input across two leaf clusters of the same clock gate.
- The DRC deck runs on a fifth of the die's 10 um windows, as the sign-off command samples large dies, and the
  kit has no device-level LVS deck, so LVS traces metal and vias to the cell pins.
- The SRAMs are black boxes with a typical-only view, so paths through them, the power and the IR drop are
  estimates.

## Targets and results

Setup, hold, IR drop and power are the sign-off command's figures of run r09 (the same as in
[runs/signoff.csv](runs/signoff.csv)), at SS for setup and FF for hold, with extracted parasitics. Clock, threshold,
utilization and size figures come from the project's own scripts on the same layouts, built from commit e4ac437.

| Target | Limit | Base | Drop |
| --- | --- | --- | --- |
| core_clk 1.05 GHz, func, setup at SS | no negative slack | +39.3 ps | +43.0 ps |
| Hold at FF, every mode | no negative slack | +12.2 ps | +12.7 ps |
| ring_clk 200 MHz, scan shift 100 MHz | no negative slack | met, +686 ps worst shift setup | met, +598 ps |
| core_clk insertion delay at SS | at most 380 ps | 331.1 ps | 332.4 ps |
| core_clk skew over registers and SRAM clock pins | at most 60 ps | 50.6 ps | 40.1 ps |
| SLVT share of cells in the finished netlist | at most 25% | 11.6% | 9.5% |
| Utilization at placement start | 57% base, about 62% drop | 56.98% | 58.14% (listed miss) |
| Outline, 3:2, fixed at RTL freeze | die at most 55,270 um2 | 286.686 x 192.780 um, 55,267 um2 | same, no pin moved |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | same |
| Global route overflow, router violations, DRC markers beyond stock | none | 0, 0, 0 | 0, 0, 0 |
| Static IR drop per rail, 4 mW per SRAM | at most 3% | 0.42% (estimate) | 0.39% (estimate) |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 |
| Placed instances N, scan in, no taps or fill | about 80,000 | 75,802 | 77,962 |
| SRAMs | 24 | 24 | 24 |

RTL freeze: commit 09bdc6f. The outline was frozen there from the base's measured area, and both revisions are
built in it.

## Using it

The project needs the machine's `signoff` command, Python 3 with pytest, KLayout, OpenROAD, and the tools that
[tools/README.rst](tools/README.rst) names for synthesis, layout, simulation and equivalence, with the ASAP7
platform under `$FLOW_HOME`. Build outputs go to `build/`.

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, the four-state reset check, bench, coverage and mutants of both revisions, the flow of both revisions through routing and GDS, the early sign-off, and the flow, clock, threshold, floorplan, scan, equivalence and pin checks. Prints one line a check and `N passed, N failed`. |
| `make VARIANT=base finish` | Synthesis, floorplan, placement, clock tree, routing, fill and GDS of one revision (`base` or `drop`). |
| `make VARIANT=base views` | Hand-off views in `build/base/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and the SDC of each mode (see the [integration notes](doc/integration.rst)). |
| `make signoff` | Both revisions side by side from a clean build: flow, views, the project's own checks and `signoff run --release` for each (7 cores each, `SIGNOFF_THREADS`), then the pin comparison. Logs go to `build/release/`. 63 minutes in run r09. |
| `python3 -m pytest -q tests/test_model.py` | The reference model's tests alone. |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The specification ([plan](doc/plan.rst), [interface](doc/interface.rst)), the [design review](doc/design_review.rst) and the [integration notes](doc/integration.rst) |
| `rtl/` | SystemVerilog, one module per file; `rtl/base` and `rtl/drop` hold the revision package |
| `tb/` | The self-checking testbench, the reset and scan benches, and simulation models |
| `model/` | The Python reference model, match finder and vector generator |
| `tests/` | Model tests, generated vectors in `tests/cases/`, and planted faults |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Layout stages in OpenROAD Tcl and the floorplan and pin scripts |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools |
| `scripts/` | The project's own checks and CI |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `designs/` | Design files of the two revisions |
| `runs/` | The table of runs and a record of each run that decided something |
