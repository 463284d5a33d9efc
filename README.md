# FRC block

The FRC block is the pixel-clock regenerator and frame-rate converter of a KVM
capture bridge. It samples analog computer video from the chip's triple 8-bit
ADC at up to 165 Msample/s, regenerates the source pixel clock through an
external PLL (divider, 32-step phase search), triple-buffers frames in DRAM
over a 64-bit AXI4 master, and rescales every source mode to a fixed
1920 x 1080 raster with a 4-tap vertical and a 3-tap horizontal filter, one
pixel per core clock. It is a flat block in IHP SG13G2 with 16 SRAM macros,
closed at 7.50 ns (CVT reduced-blanking v2 raster) and raised to 7.22 ns by a
timing ECO round on the routed base database. Both revisions pass the sign-off
command, but the block is not signed off in full: the project's cell-count
check misses (see below).

![Routed layout of run r30](doc/images/frc_layout.png)

## Targets and results

The table gives the specification's targets against the results of the base
layout r30 and the raised revision's round 1, both built from commit 456358a
and signed off by `signoff run signoff/frc.toml` and `signoff run
signoff/frc_raised.toml` (SIGNOFF PASS for both), recorded in
[runs/signoff_r30.rst](runs/signoff_r30.rst) and
[runs/raised_round_1.rst](runs/raised_round_1.rst), unless the row names
another source.

| Target | Specification | Base, 7.50 ns (r30) | Raised, 7.22 ns (round 1) | Source |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | >= 0 | +0.696 ns, TNS 0 | +0.918 ns, TNS 0 | sign-off |
| Hold, every mode and corner | >= 0 | +0.056 ns (fast) | +0.057 ns (fast) | sign-off |
| Setup, shift at 40 ns | >= 0 | +1.674 ns | +1.674 ns | sign-off |
| Static IR drop per rail | <= 3% | 0.07% (0.84 mV) | 0.07% (0.88 mV) | sign-off, fed at all TopMetal1 pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | sign-off (main rules) |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations | sign-off |
| Frozen design, instances moved | RTL, floorplan, pins, tree frozen; <= 3% moved | | 0 changes; 39 added, 0 moved | sign-off `frozen`, `goals` |
| Round equal to frozen netlist | proved | | equivalent, register by register | `make raised-equivalence` |
| Utilization, core less keep-out | about 54% | 54.0% (sign-off figure 49.3%) | 54.0% | `make check-floorplan` |
| Outline | near 1.3:1 | 2525 x 1945 um (1.298:1) | same | `make check-floorplan` |
| Keep-out, south-west | about a tenth, empty | 700 x 635 um (9.1%), empty | same | `make check-floorplan` |
| Clock skew, macro pins included | | core_clk 0.267 ns, cap_clk 0.095 ns (slow) | same | `make check-clocks` |
| Size | about 30,000 cells | 38,045 logic cells (HTAPS 3), open | same netlist | `make check-cells` |
| Output pixels per cycle | >= 1.0 | 1.000 | 1.000 | testbench workload |
| Dropped capture samples | 0 | 0 | 0 | testbench workload |
| Coverage | 90% of lines and branches | 99.6% and 98.7% | same | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 15 of 20 | same | sign-off |
| Scan | full scan, 8 chains | 7 x 1,093-1,094 (core_clk), 1 x 699 (cap_clk) | same | `make scan-check` |
| Power, workload | | 41.4 mW | 42.4 mW | sign-off |

Timed at 7.22 ns, the base layout already has +0.416 ns of setup slack on a
line-buffer address path; round 1 buffers that path and raises the margin to
+0.918 ns, with 39 cells added and none moved.

`make signoff` gives SIGNOFF PASS for both revisions, and every project check
passes but one: the cell count, 27% over the planned 30,000, stands in
`signoff/pending`, so the block is **not signed off** in full. A frame of a taller new mode at an unchanged line rate can
still be published once before its own measurement shows the change
(design review R12). The IR drop is fed at the block's TopMetal1 pins rather
than at real bump positions, and the kit's extra DRC rules and density rules
were not run.

## RTL freeze

The RTL was frozen at commit 81d7f78. The second design review then found
that resets crossed between the clock domains asynchronously (R16), and the
RTL changed at commit 2775298 to fix it, with no change of ports, macros or
floorplan. An RTL change needs a reason from a report, a review or a failing
test, named in its commit. At freeze the placed cells took 0.961 mm2 and the
macros 1.412 mm2. At 54% utilization of the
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
| `make raised` | The raised revision's timing rounds on the base routed database, to GDS in `build/frc_raised/final/` |
| `make signoff` | Both revisions, the full sign-off command on each and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/frc/handoff/` |
| `make raised-handoff` | The same views of the raised revision, constrained at 7.22 ns, in `build/frc_raised/handoff/` |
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
| `eco/` | Timing rounds of the raised revision and their margins |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and pending list |
| `doc/` | Specification, interface, design review, slot protocol, integration notes |
| `runs/` | Run table, run records and sign-off excerpts |
| `tools/` | Tool commands, synthesis script and tool versions |

The block is flat, so there is no timing across a hierarchy to run.
