# FRC block

The FRC block is the pixel-clock regenerator and frame-rate converter of a KVM
capture bridge. It samples analog computer video from the chip's triple 8-bit
ADC at up to 165 Msample/s, regenerates the source pixel clock through an
external PLL (divider, 32-step phase search), triple-buffers frames in DRAM
over a 64-bit AXI4 master, and rescales every source mode to a fixed
1920 x 1080 raster with a 4-tap vertical and a 3-tap horizontal filter, one
pixel per core clock. It is a flat block in IHP SG13G2 with 16 SRAM macros,
closed at 7.50 ns (CVT reduced-blanking v2 raster) for a later raise to 7.22 ns
by timing ECO rounds.

![Routed layout of run r24](doc/images/frc_layout.png)

## Targets and results

The table gives the specification's targets against the results of layout run
r24 (commit ceac532, RTL frozen at commit 81d7f78), signed off by
`signoff run signoff/frc.toml` and recorded in
[runs/signoff_r24.rst](runs/signoff_r24.rst), unless the row names another
source.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, func, slow corner with 5% OCV | >= 0 at 7.50 ns | +1.132 ns, TNS 0 | sign-off of r24 |
| Hold, every mode and corner | >= 0 | +0.007 ns (fast corner) | sign-off of r24 |
| Setup, shift at 40 ns | >= 0 | +1.827 ns | sign-off of r24 |
| Static IR drop per rail | <= 3% | 0.07% (0.87 mV), fed at all TopMetal1 pins | sign-off of r24 |
| DRC and LVS | clean, no waiver | 0 markers (main rules), LVS pass | sign-off of r24 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | sign-off of r24 |
| Utilization, core less keep-out | about 54% | 54.1% (sign-off figure 49.3%) | `make check-floorplan`, r24 |
| Outline | near 1.3:1 | 2525 x 1945 um (1.298:1) | `make check-floorplan`, r24 |
| Keep-out, south-west | about a tenth, empty | 700 x 635 um (9.1%), empty | `make check-floorplan`, r24 |
| Clock skew, macro pins included | | core_clk 0.237 ns, cap_clk 0.081 ns (slow) | `make check-clocks`, r24 |
| Size | about 30,000 cells | 38,027 logic cells (HTAPS 3), open | `make check-cells` |
| Output pixels per cycle | >= 1.0 | 1.000 | testbench workload, sign-off of r24 |
| Dropped capture samples | 0 | 0 | testbench workload, sign-off of r24 |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | sign-off of r24 |
| Mutants caught | 85% of 30, 70% of 20 control | 80% (24 of 30), open; 70% (14 of 20) | `signoff run --only mutants` on commit 50f98c4 |
| Scan | full scan, 8 chains | 7 x 1,093-1,094 (core_clk), 1 x 697 (cap_clk) | `make scan-check`, r24 |

The block is **not signed off**. The open items stand in `signoff/pending` with
their figures: the mutant bar over all modules and the cell count. The raised
revision (7.22 ns) and its ECO rounds are not started. The IR drop is fed at
the block's TopMetal1 pins rather than at real bump positions, and the kit's
extra DRC rules and density rules were not run.

## RTL freeze

The RTL is frozen at commit 81d7f78. From there an RTL change needs a reason
from a report, a review or a failing test, named in its commit. At freeze the
placed cells take 0.961 mm2 and the macros 1.412 mm2. At 54% utilization of the
core less the keep-out this needs 4.39 mm2 of core less keep-out, so with the
700 x 635 um keep-out (0.44 mm2) and a 10 um core margin the outline at 1.3:1 is
2525 x 1945 um, the outline of r24.

## Building

The tools the project needs are installed on the build machine:

- `signoff`, the sign-off command, which judges every level
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and steps
- OpenROAD and KLayout for pictures, views and the GDS merge
- Python 3 with pytest, and rumur for the slot-protocol models

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, testbench with coverage and mutants, flow through placement with its checks, equivalence, early sign-off, floorplan check |
| `make final` | Synthesis to routed database and GDS in `build/frc/final/` |
| `make signoff` | `make final`, the full sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/frc/handoff/` |
| `make model` | The slot-protocol models, outside CI |
| `make check-cases` | Each of the project's own checks rejecting its bad input |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `frc` |
| `tb/` | Self-checking testbench and the reset and scan checks' benches |
| `model/` | Python reference model, case generator, slot-protocol models |
| `tests/cases/` | Generated test cases and the hand-written bad inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout stages and settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, design review, slot protocol, integration notes |
| `runs/` | Run table, run records and sign-off excerpts |
| `tools/` | Tool commands, synthesis script and tool versions |

The block is flat, so there is no timing across a hierarchy to run.
