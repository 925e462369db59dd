# Ardara-LZE

Ardara-LZE is the LZMA2 chunk encoder of a computational-storage SSD controller, built as one flat hard macro
on ASAP7 at 1.05 GHz. It takes raw bytes and match tokens of 4 KiB chunks from the match finder on its west
edge, range-codes each chunk in one of eight lanes (three 256x128 SRAMs each, 24 in all), and sends a
byte-aligned LZMA2 stream to the DMA engine on its east edge. A register ring on the south edge carries control
and status. Two revisions share one outline and pin map: the base codes literal, match, short-rep and rep0
tokens, and the drop adds rep1 to rep3.

![Routed base layout](doc/layout.png)

The picture is the routed base of run r05 (SRAMs in green, two tiers of four lanes around the central channel).

## Targets and results

Figures are from run r05 (commit given in [runs/runs.rst](runs/runs.rst)), at the SS corner with extracted
parasitics unless a row says otherwise. The sign-off command's own figures are in
[runs/signoff.csv](runs/signoff.csv) and its report excerpts in [runs/](runs/).

| Target | Limit | Base | Drop |
| --- | --- | --- | --- |
| core_clk period, func | 952 ps | met, setup WNS +40.7 ps (flow), hold WNS +4.3 ps (FF) | met, +19.3 ps, hold +11.4 ps |
| ring_clk period, func | 5,000 ps | met | met |
| core_clk insertion delay | at most 380 ps | 368.8 ps | 357.9 ps |
| core_clk skew, registers and SRAM clock pins | at most 60 ps | 43.0 ps | 38.3 ps |
| SLVT share of cells (finished netlist) | at most 25% | 9.8% | 9.6% |
| Utilization at placement start | 57% base, about 62% drop | 56.98% | 58.14% |
| Outline | 3:2, fixed at RTL freeze | die 286.686 x 192.780 um | same |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Router violations, overflow | 0 | 0, 0 | 0, 0 |
| Lane chunk cycles (bench) | at most 74,400 | 74,296 | 74,296 |
| Placed instances N (scan, no taps or fill) | about 80,000 | 75,754 | 77,833 |
| Static IR drop per rail, 4 mW per SRAM | at most 3% | see sign-off | see sign-off |

## Status

Closed on both revisions: function (bench, coverage, mutants), timing in the flow at both corners, the clock
targets, routing without violations, the floorplan and pin targets, and the pin comparison between the
revisions. What the full sign-off runs leave open is listed in [signoff/pending](signoff/pending) with its
figure and cause, and summarized in the run records. The design is not signed off until `signoff run` prints
SIGNOFF PASS for both revisions.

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
