# Ardara-LZE

Ardara-LZE is the LZMA2 chunk encoder of a computational-storage SSD controller, built as one flat hard macro
on ASAP7 at 1.05 GHz. It takes raw bytes and match tokens of 4 KiB chunks from the match finder on its west
edge, range-codes each chunk in one of eight lanes (three 256x128 SRAMs each, 24 in all), and sends a
byte-aligned LZMA2 stream to the DMA engine on its east edge. A register ring on the south edge carries control
and status. Two revisions share one outline and pin map: the base codes literal, match, short-rep and rep0
tokens, and the drop adds rep1 to rep3.

![Routed base layout](doc/layout.png)

The picture is the routed base of run r06 (SRAMs in green, two tiers of four lanes around the central channel).

## Targets and results

Figures are from run r06 (commit 4cc42f2, see [runs/runs.rst](runs/runs.rst)) at the SS corner
for setup and FF for hold, with extracted parasitics. Timing and clock figures come from the flow's own reports
and scripts; the sign-off command's figures for the same layouts are in [runs/signoff.csv](runs/signoff.csv) and
[runs/r06-signoff.rst](runs/r06-signoff.rst). Power and IR drop rest on the SRAM's typical-only view and the
4 mW per SRAM of the specification, so they are estimates.

| Target | Limit | Base | Drop |
| --- | --- | --- | --- |
| core_clk 1.05 GHz, func, setup | no negative slack | +39.1 ps | +24.3 ps |
| Hold at FF | no negative slack | +6.9 ps | +12.9 ps |
| ring_clk 200 MHz, scan shift 100 MHz | no negative slack | met (sign-off slack check) | met |
| core_clk insertion delay | at most 380 ps | 377.2 ps | 369.8 ps |
| core_clk skew over registers and SRAM clock pins | at most 60 ps | 48.6 ps | 50.0 ps |
| SLVT share of cells in the finished netlist | at most 25% | 10.6% | 4.8% |
| Utilization at placement start | 57% base, about 62% drop | 56.98% | 58.14% (listed miss) |
| Outline, 3:2, fixed at RTL freeze | one outline | die 286.686 x 192.780 um | same, no pin moved |
| Signal layers, supply layers | M1 to M7, M8 and M9 | M2 to M7, M1 to M9 | same |
| Global route overflow, router violations | none | 0, 0 | 0, 0 |
| Static IR drop per rail, 4 mW per SRAM | at most 3% | 0.37% (estimate) | 0.39% (estimate) |
| Lane chunk cycles, workload run | at most 74,400 | 74,296 | 74,296 |
| Placed instances N, scan in, no taps or fill | about 80,000 | 75,802 | 77,962 |
| SRAMs | 24 | 24 | 24 |

## Status

Both revisions are signed off: in run r06, `signoff run` printed SIGNOFF PASS for `lze-base` and `lze-drop`
(29 checks passed each; frozen, antenna, rebuilt, levels and record not applicable) on layouts built by make
from commit 4cc42f2, and the project's own checks (clock insertion and skew, threshold share, floorplan and
pins, flow results, scan shift, equivalence, four-state reset check and the pin comparison) passed in a CI run
from a fresh clone of commit 6524b1a, whose design files are the same. `make signoff` was not run as one
command from a clean checkout; its steps were run as listed here. The sign-off DRC samples 116 of the
die's 580 windows, the kit has no device-level LVS deck, and the SRAMs have a typical-only view, as
[runs/r06-signoff.rst](runs/r06-signoff.rst) says.

Open, and listed in [signoff/pending](signoff/pending):

- The drop starts placement at 58.14% in the frozen outline, against about 62% in the requirements. Its rep1 to
  rep3 logic adds 2.5% of cells rather than the estimated 8%, and no logic may be added to reach a size.
- The locked limits give a planned size of 160,000 cells, twice the specification's 80,000 placed instances.
  The limits file is kept as locked.

Thin margins: core_clk insertion on the base is 377.2 ps against 380 ps, and hold at FF is +6.2 ps at
sign-off.

RTL freeze: commit 09bdc6f. The outline was frozen there from the base's measured area, and both revisions
are built in it.

## Using it

The project needs the machine's `signoff` command, Python 3 with pytest, KLayout, OpenROAD, and the tools that
[tools/README.rst](tools/README.rst) names for synthesis, layout, simulation and equivalence, with the ASAP7
platform under `$FLOW_HOME`. Build outputs go to `build/`.

| Command | What it does |
| --- | --- |
| `make test` | The test command: model tests, the four-state reset check, bench, coverage and mutants of both revisions, the flow of both revisions through routing and GDS, the early sign-off, and the flow, clock, threshold, floorplan, scan, equivalence and pin checks. Prints one line a check and `N passed, N failed`. |
| `make VARIANT=base finish` | Synthesis, floorplan, placement, clock tree, routing, fill and GDS of one revision (`base` or `drop`). |
| `make VARIANT=base views` | Hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC. |
| `make signoff` | Both revisions from a clean build, the full `signoff run`, and the project's own checks. |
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
