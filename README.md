# FRC block

The FRC block is the pixel-clock regenerator and frame-rate converter of a KVM
capture bridge. It samples analog computer video from the chip's triple 8-bit
ADC at up to 165 Msample/s, regenerates the source pixel clock through an
external PLL (divider, 32-step phase search), triple-buffers frames in DRAM
over a 64-bit AXI4 master, and rescales every source mode to a fixed
1920 x 1080 raster with a 4-tap vertical and a 3-tap horizontal filter, one
pixel per core clock. It is a flat block in IHP SG13G2 with 16 SRAM macros,
closed at 7.50 ns (CVT reduced-blanking v2 raster) and raised to 7.22 ns by a
timing ECO round on the routed base database.

Release 1.4 holds both revisions, judged in a release run at commit
3ce0d90: the base layout r40 and its raised revision. r39 is release
1.3's routed base database r38 with 627 spare cells in its free sites,
and r40 is a metal-only ECO on r39 that holds a width-checked frame's
close word until an hsync width in the window confirms it (design review
W2), wired from 25 of the spares with no cell added, removed, moved or
resized. The raised revision's timing round keeps r40's clock wiring as
it is. `rtl/` holds release 1.4's RTL. Each revision gives SIGNOFF PASS
in a release run of the sign-off command, and every project check passes
on both.

![Routed base layout r40 of release 1.4](doc/images/frc_layout.png)

The spare cells of r40 are marked in
[doc/images/frc_spares_r40.png](doc/images/frc_spares_r40.png), idle in
blue and joined by the ECO in red, and the cells that release 1.3's ECO
added to r37 in [doc/images/frc_eco_p3.png](doc/images/frc_eco_p3.png).

## Targets and results

The table gives the specification's targets against the results of the base
layout r40 and of the raised revision's round 1 on it. Both were built by
`make signoff` in a clean clone and judged by `signoff run
signoff/frc.toml` and `signoff run signoff/frc_raised.toml`, with
`--record` at commits 72b97a5 (base) and 80e8179 (raised) and with
`--release` at commit 3ce0d90 (each DEF byte for byte the same in record
and release), recorded in [runs/signoff_r40.rst](runs/signoff_r40.rst),
unless the row names another source. Release 1.3's figures (r38) are given in brackets where they
moved.

| Target | Specification | Base, 7.50 ns (r40) | Raised, 7.22 ns (round 1) | Source |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | >= 0, release 1.4: >= +0.10 ns | +0.556 ns, TNS 0 (r38 +0.562) | +0.443 ns, TNS 0 (+0.426) | sign-off |
| Setup, func, typical and fast | >= 0 | +1.743 ns, +2.237 ns | +1.614 ns, +2.111 ns | sign-off |
| Hold, func, slow, typical and fast | >= 0, release 1.4: >= +0.030 ns fast | +0.259, +0.170, +0.076 ns (r38 fast +0.077) | +0.259, +0.172, +0.077 ns (+0.077) | sign-off |
| Setup and hold, shift at 40 ns | >= 0 | +1.206 ns, +0.076 ns (fast) | +1.206 ns, +0.077 ns (fast) | sign-off |
| Timing on the hand-off views | >= 0, release 1.4: setup >= +0.10 ns slow, hold >= +0.030 ns fast | setup +0.415, +1.737, +2.222 ns (r38 slow +0.421); hold +0.236, +0.139, +0.050 ns (+0.051) | setup +0.293, +1.609, +2.096 ns (+0.263); hold +0.237, +0.140, +0.051 ns (+0.051) | `make handoff-check`, `make raised-handoff-check` |
| Power, workload, typical | release 1.4: within 3% of release 1.3 (21.56 and 21.30 mW) | 21.59 mW (+0.1%) | 21.33 mW (+0.2%) | sign-off |
| Power by group: clock, sequential, combinational, macros, leakage | | 7.73, 9.25, 2.30, 2.31, 0.016 mW | 7.90, 9.21, 2.17, 2.05, 0.016 mW | sign-off |
| Static IR drop per rail | <= 3% | 0.06% (0.74 mV) | 0.06% (0.76 mV) | sign-off, fed at all TopMetal1 pins |
| DRC and LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | sign-off (main rules) |
| DRC, the kit's extra rules | clean | 0 markers, 862 rules (3,518 s) | 0 markers (3,873 s) | `signoff/frc_drc_extra.toml`, [runs/signoff_r40.rst](runs/signoff_r40.rst) |
| Signal layers | Metal1 to Metal5 | 0 router violations | 0 router violations | sign-off |
| Frozen design against its start | release 1.4: r39 against r38 in placement and clock tree, r40 against r39 in base layers (metal only); raised: <= 3% moved | r39 kept: 627 spares added, 0 removed, resized or moved; r40 kept: 0 added, removed, resized or moved, 75 nets rerouted on Metal1 to Metal5 and Via1 to Via4 | r40 kept: 510 added (499 setup, 11 hold), 0 resized, 0 moved (goal 1,680; 493 on r38), 1,211 nets rerouted, r40's clock wiring unchanged | sign-off `frozen`, `goals`, [runs/metal_eco_1_4.rst](runs/metal_eco_1_4.rst), [runs/spares_r39.rst](runs/spares_r39.rst) |
| Layout netlist against the new RTL and its synthesized netlist | equal | `equiv` and `rtl` pass | pass | sign-off |
| Round equal to its start's netlist | proved | | equivalent, register by register | `make raised-equivalence` |
| Release 1.4 RTL, widths never written, against release 1.3 | no output changed from reset on | proved through release 1.2: whole block 135 s (1.2 against 1.4) and 134 s (1.2 against 1.3); timing controller 11 s and frame buffer 2 s against 1.3 directly; the direct block proof undecided at 2,320 s | same RTL | `make p4-proof`, [runs/p4_proof.rst](runs/p4_proof.rst) |
| Release 1.3 RTL, widths never written, against release 1.2 | no output changed from reset on | proved: whole block 160 s, timing controller 34 s, configuration port 86 s | same RTL | `make p3-proof`, [runs/p3_proof.rst](runs/p3_proof.rst) |
| Clock gating of release 1.2 against release 1.1 | no output changed from reset on | 4 units and the 9 groups of S2 proved; S3 proved on its module with free inputs, the descriptor copy under the frame buffer's take; S1 undecided but for its sample stage; the macro enables differ at macro pins, as intended | same RTL | `make gating-proof`, `make module-proof`, [runs/module_proof_1_3.rst](runs/module_proof_1_3.rst) |
| Cells without a load | none, idle spares excepted by name and tie nets | 0 (602 idle spares; 132 unused macro output bits, listed) | 0 (the same) | `make check-loads`, `make check-loads-raised` |
| Utilization, core less keep-out | 54% (1 point) | 54.8% of the design's cells, 55.0% with the spares (sign-off figure 50.2%) | same | `make check-floorplan` |
| Outline | near 1.3:1 | 2525 x 1945 um (1.298:1) | same | `make check-floorplan` |
| Keep-out, south-west | about a tenth, empty | 700 x 635 um (9.1%), empty on every layer | same | `make check-floorplan`, LEF and GDS read back |
| Clock skew, macro pins included | project target 0.375 ns (base), 0.361 ns (raised) | core_clk 0.352 ns (r38 0.347), cap_clk 0.114 ns (slow) | core_clk 0.353 ns (r38's round: 0.347 ns; 0.368 ns in the first release run of 1.4, whose round moved clock wiring); cap_clk 0.112 ns | `make check-clocks`, `make check-clocks-raised` |
| Spare cells | 1 to 2% of the logic cells | 627 in 33 clusters (462 logic cells, 1.2%, and 165 tie cells), 25 joined by the ECO | same | [runs/spares_r39.rst](runs/spares_r39.rst), [runs/metal_eco_1_4.rst](runs/metal_eco_1_4.rst) |
| Clock gates, ungated flops | | 206 gates, 1,118 of 8,572 flops ungated | same | synthesized netlist |
| Size | see below | 38,495 logic cells, 8,572 flops | same netlist | `make check-cells`, `make unit-cells` |
| Output pixels per cycle | >= 1.0 | 1.000 | 1.000 | testbench workload, cap_clk 12.12 ns in the counted window |
| Dropped capture samples | 0 | 0 (FIFO backlog at most 238 of 256 words) | 0 | testbench workload |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | same | sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93%), 17 of 20 control (85%) | same | sign-off |
| Planted faults caught | every one | 7 of 7 (the width confirmation removed among them) | | sign-off `faults` |
| Scan | full scan, 8 chains | 7 x 1,125-1,128 (core_clk), 1 x 689 (cap_clk); 30 idle spare flops off the chains | same | `make scan-check` |

The size target was first an estimate of about 30,000 cells, made for the
whole block before the RTL existed. The synthesized netlist of release 1.1
held 38,293 logic cells, 28% over it, because the filters, the line-buffer
read words, the sample FIFO and the mode table need more registers than the
estimate counted, and the planned size is that count within 5%. The
synthesized netlist of release 1.4 holds 38,495 logic cells, 0.5% over
it.

The base revision's worst setup path runs from the configuration port's
request register to its read word through the read of `MODE_HPERIOD`, as
in release 1.3, and the raised revision's is a line-buffer write. The base's
worst hold path runs from the frame buffer's read descriptor to the
horizontal scaler's step register at the fast corner. The metal-only
ECO's cells are spares by the timing controller
and the frame buffer's writer; its two long nets run on Metal4 and
Metal5, and its paths keep +0.43 ns and more in the flow's timing
([runs/metal_eco_1_4.rst](runs/metal_eco_1_4.rst)).

## Release history

| Release | Commit | Change |
|---|---|---|
| 1.0 | 249b7e2 | Base layout r31 and its raised revision signed off; design review R12 closed, hand-off views, extra DRC rules |
| 1.1 | af67dc6 | Base layout r32: a timing round on the routed block gives 52 ps of fast-corner hold on the hand-off views (8 ps before), no cell without a load, the GDS read back, the workload counted at 12.12 ns with the FIFO's backlog, the bench 16% shorter (about 22 s idle), design review P4 run, mutant survivor 1 proved, the power broken down by unit |
| 1.2 | 516d9ad | Base layout r37: clock gating of the filter pipelines and quiet registers (197 gates, 1,113 flops left ungated), macro read enables with the memory enable, gates placed among their registers, the routed round sized by the release margins; power 21.4 mW (base) and 21.1 mW (raised) against 43.1 and 43.7 mW, the counted window measured by the flow's power step |
| 1.3 | 762b59d | Base layout r38, a functional ECO of r37: the mode table's hsync width (design review P3), 1,683 cells added and every r37 cell in place, the RTL change held as a patch and proved against release 1.2 with no width written, its review round (W1 to W4), mutant survivor 99 caught, the horizontal filters' gating proved on the scaler alone |
| 1.4 | 3ce0d90 | Base layout r40: 627 spare cells in r38's free sites (r39), and the close word of a width-checked frame held for a width in the window (design review W2) as a metal-only ECO on 25 spares, no cell added, removed, moved or resized; `rtl/` holds the delivered RTL and the older releases' trees are derived and checked against their file hashes; the review round of the change (X1 to X3), the last-line rule kept; the raised revision's round holds the clock wiring and its non-default spacing (first judged at 48298eb, where the raised skew missed the project's target) |

Releases 1.0 to 1.3 stay buildable at their commits.

## Closed and open

Closed in release 1.4: design review W2, a change in the last line of a
window that ends there, now held at the close word until a width in the
window confirms the frame (`same_rate` switches 640x480 to 720x480 at
pixel 300 of line 524: it fails on release 1.3's RTL and passes on
release 1.4's, [runs/bench_1_4.rst](runs/bench_1_4.rst); planted fault
`width_confirmation_removed`); the last-line rule for software stays
(review X1), and windows of width-set entries start at line 1 or later
(X2). `rtl/` holds the delivered RTL, and the base layout carries spare
cells for later metal-only fixes. The raised revision's timing round
keeps r40's clock wiring and the tree's non-default spacing, so its
core_clk skew stays at 0.353 ns (0.368 ns in the first release run of
1.4, over the project's 0.361 ns).

Closed in release 1.3: design review P3, a change between two modes of
equal hsync period, line count and polarities (640x480 at 60 Hz and
720x480 at 59.94 Hz), now told apart by the hsync width, with the torn
frame aborted (`same_rate`, planted fault `width_check_removed`); the
review of the change, whose rules for W2 and W4 entered the interface
specification and whose W3 is run (`mode_change`, `same_rate`); mutant
survivor 99, the phase not cleared when a search restarts, caught by
`sync_coincident`; and the gating of the horizontal filters (S3), proved
on the horizontal scaler alone with free inputs
([runs/module_proof_1_3.rst](runs/module_proof_1_3.rst)).

Open, and listed where they are described:

- A change in a window's last line toward a mode whose hsync width lies
  inside the entry's window is published where an entry breaks the
  last-line rule (review X1); the rule stays for software, and a check of
  the next line's period before publication would close it in a later
  release. A backlog at the close word can add one repeat and one skip
  (X3). Two weaknesses found while the bench was written are listed in
  [doc/design_review.rst](doc/design_review.rst) section 5.
- Release 1.4 was first judged at commit 48298eb on an r40 (3844a20f...)
  that a release checkout built while two makes ran in one build folder,
  in four routing rounds where the working build took three, and its
  raised revision's core_clk skew (0.368 ns) missed the project's target.
  The release run at 3ce0d90 judges the r40 that the working build, an
  idle rerun and a clean clone all built (4c67ef2d...), and a round that
  holds the clock wiring ([runs/signoff_r40.rst](runs/signoff_r40.rst)).
- The raised revision's round keeps the clock tree's non-default spacing
  beside its trunk on Metal3 to Metal5 only; at the trunk nets' Metal1
  and Metal2 ends the signal nets it routes keep the layer's own spacing
  ([runs/signoff_r40.rst](runs/signoff_r40.rst) section 2).
- The direct proof of release 1.4 against release 1.3 on the whole block
  stayed undecided at 2,320 s; the block is proved equal through release
  1.2 from both sides ([runs/p4_proof.rst](runs/p4_proof.rst)).
- r39 was judged without the checks that run the testbench, whose W2 step
  fails on release 1.3's RTL by design; release 1.3's sign-off judged that
  RTL ([runs/spares_r39.rst](runs/spares_r39.rst)).

- Modes that agree in period, line count, polarities and hsync width
  within twice the tolerance stay indistinguishable, such as CVT pairs of
  one line rate (1400x1050 and 1680x1050 at 60 Hz, design review W1); a
  vsync width carried in the close word would stop the frames after a
  torn one, and is not part of this release.
- The vertical filter pipelines' gating (S1) is not proved against release
  1.1: the proofs stayed undecided at about 1,680 s on the vertical scaler
  alone, stage by stage and whole, and only the sample stage is proved, on
  the filter alone fed as the read sequence feeds it. The horizontal
  scaler's descriptor copy is proved only under the frame buffer's take,
  read from the RTL and not proved, and the horizontal coefficient read
  changes the scaler's output pixel in cycles that the raster generator
  does not sample; its proof at the sampled pixels stayed undecided
  ([runs/module_proof_1_3.rst](runs/module_proof_1_3.rst)). The read
  enables of the single-port macros rest on the macro's operation table.
- Six mutants of release 1.1 survive in the draw, with their arguments in
  [runs/mutants_r30.rst](runs/mutants_r30.rst) (survivor 1 proved by
  `make mutant-proof`).
- The bench's twelve runs take about 43.5 s by an idle estimate
  ([runs/bench_1_4.rst](runs/bench_1_4.rst)), over the 40 s that
  sign-off notes; the two stopped-sync checks of W3 wait 65,535 core
  cycles each.
- Release 1.3's ECO cells sit in the free sites that the legalizer found
  with every r37 cell locked, scattered over about 470 x 295 um; the
  base's worst setup path fell from +0.744 to +0.562 ns (+0.556 ns in
  r40) and core_clk's skew rose from 0.324 to 0.347 ns (0.352 ns in r40),
  both inside their bounds.
- The flow's power step reads 17% under sign-off, where sign-off's timing
  engine adds the clock pin's table without a condition to the
  conditional ones ([runs/power_window_r32.rst](runs/power_window_r32.rst));
  it was not run on r38 or r40.
- The hand-off views read setup 0.14 ns (base) and 0.15 ns (raised) under
  sign-off at the slow corner, because the kit's cell views are slower on
  the vertical filters' paths; both keep over +0.10 ns.
- The IR drop is fed at the block's TopMetal1 pins, not at bump positions,
  and the density rules were not run.
- The overspeed run has no planted fault that it catches at RTL, and
  cannot pass in four states in the team's simulator (it never pulses
  `cap_rst_n`).

## Release 1.4

Integration receives the items below for each revision, each built from a
clean checkout by the make target named.

| Item | Base, 7.50 ns | Raised, 7.22 ns |
|---|---|---|
| Routed database and DEF | `make final`: `build/p4/17_metal.odb` (r37, r38 and r39 first, in `build/frc/`, `build/p3/` and `build/p4/`) | `make raised`: `build/frc_raised/round_1.odb` |
| GDS | `make final`: `build/p4/final/frc.gds` | `make raised`: `build/frc_raised/final/frc.gds` |
| Sign-off results | `make signoff`: `build/signoff/frc/` (r39: `build/signoff/frc_spares/`) | `make signoff`: `build/signoff/frc_raised/` |
| ECO scripts and their figures | `eco/p4/` (spare cells, metal-only ECO and its routing with every other net held), [runs/spares_r39.rst](runs/spares_r39.rst), [runs/metal_eco_1_4.rst](runs/metal_eco_1_4.rst); release 1.3's functional ECO in `eco/p3/`, [runs/eco_p3.rst](runs/eco_p3.rst) | `eco/round.tcl`, `eco/round_route.tcl` (routing with the clock wiring held), `eco/round_final.tcl`, `eco/settings.tcl`, [runs/signoff_r40.rst](runs/signoff_r40.rst) |
| LEF, netlist, SPEF per corner, SDC per mode, Liberty per corner | `make handoff`: `build/frc/handoff/` | `make raised-handoff`: `build/frc_raised/handoff/` |
| Views read back at every corner, GDS included | `make handoff-check` | `make raised-handoff-check` |
| Integration notes | [doc/integration.rst](doc/integration.rst) | same |

Releases 1.0 to 1.3 stay buildable at their commits 249b7e2, af67dc6,
516d9ad and 762b59d.

## RTL freeze

The RTL was frozen at commit 81d7f78. It changed after freeze for four
reasons, each named in its commit and without a change of ports, macros or
floorplan: the reset-domain fix of design review R16 (commit 2775298), the
publication rule of design review R12, the registers that the size
table showed to serve no function, and the clock gating of release 1.2,
each group's commit naming the power report (section and saving) that
gives its reason. An RTL change needs a reason from a report, a review or
a failing test. Release 1.3's change, the mode table's hsync width of
design review P3, was made after sign-off as a functional ECO, and
release 1.4's, the width confirmation of design review W2, as a
metal-only ECO on spare cells. `rtl/` holds release 1.4's RTL. Each
change is kept as a patch (`eco/p3/rtl.patch`, `eco/p4/rtl.patch`), and
make derives release 1.3's and release 1.2's trees from `rtl/` by
reversing them, each checked against its release's file hashes in
`eco/sources/` before it is read, so that `make final` rebuilds r37 from
release 1.2's tree. At freeze the placed cells took
0.961 mm2 and the macros 1.412 mm2. At 54% utilization of the core less the
keep-out this needs 4.39 mm2 of core less keep-out, so with the 700 x 635 um
keep-out (0.44 mm2) and a 10 um core margin the outline at 1.3:1 is
2525 x 1945 um, the locked outline.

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
| `make final` | r37 from release 1.2's derived tree (synthesis to routed database and the timing round on it), the functional ECO of release 1.3 on it (r38), the spare cells (r39) and the metal-only ECO of release 1.4 (r40), each to GDS in its `final/` folder |
| `make raised` | The raised revision's timing rounds on the base routed database, to GDS in `build/frc_raised/final/` |
| `make release-sources` | Each older release's RTL tree derived from `rtl/` and checked against its file hashes; `make release-sources-case` for its bad inputs |
| `make spares`, `make metal-eco`, `make spare-picture` | r39 and r40 alone, and the picture of r40's spares |
| `make p3-proof` | Release 1.3's RTL with no mode width written, proved to change no output from reset on against release 1.2; `make p3-proof-case` for its bad input |
| `make p4-proof` | Release 1.4's RTL with no mode width written, proved against release 1.3 (the block through release 1.2); `make p4-proof-case` for its bad inputs |
| `make frozen-except`, `make eco-picture` | The base sign-off's frozen exceptions from the ECO's figures, and the picture of the cells that the ECO added |
| `make signoff` | Both revisions and r39, the sign-off command on each side by side and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes through |
| `signoff run signoff/frc_drc_extra.toml --only drc` | DRC with the kit's extra rules on the base (`-D revision=frc_raised` for the raised one), about 50 minutes |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC per mode in `build/frc/handoff/` |
| `make raised-handoff` | The same views of the raised revision, constrained at 7.22 ns, in `build/frc_raised/handoff/` |
| `make handoff-check`, `make raised-handoff-check` | Every view read back at every corner, and `make handoff-check-case` for its bad inputs |
| `make unit-cells` | Logic cells and flops of each unit, for the specification's size table |
| `make model` | The slot-protocol models, outside CI |
| `make check-cases` | Each of the project's own checks rejecting its bad input |
| `make mutant-proof` | Proof that each mutant survivor listed in the Makefile changes no output from reset on |
| `make check-loads`, `make check-loads-raised` | Every standard cell of the routed netlist drives a load; unused macro outputs listed |
| `make power-units POWER_SIGNOFF=... POWER_NETLIST=...` | Sign-off's power by group, unit, ungated register and clock gate |
| `make gating-proof` | Each unit's RTL in the last release's tree, proved to change no output from reset on; `make gating-proof-case` for its bad input |
| `make module-proof` | The changed scaler modules, one change group at a time, proved alone against the last release with free inputs; `make module-proof-case` for its bad input |
| `make power-window` | Power of a routed layout from the workload on its own netlist, over the whole run and over the counted window, by group, unit and part of the clock tree; `make power-window-case` for its bad input |
| `make bench-sim` | The testbench's twelve runs in the team's simulator |
| `make bench-fast` | The workload at the fast grade's 6.734 ns in the team's simulator, judged on the clock that ran, pixels per cycle, dropped samples and FIFO backlog ([runs/bench_1_5.rst](runs/bench_1_5.rst)); `make bench-fast-case` for its bad inputs |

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
| `eco/` | The functional ECO of release 1.3 (`eco/p3/`), the spare cells and metal-only ECO of release 1.4 (`eco/p4/`), the releases' file hashes (`eco/sources/`), and the raised revision's timing rounds and their margins |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, design review, slot protocol, integration notes |
| `runs/` | Run table, run records and sign-off excerpts |
| `tools/` | Tool commands, synthesis script and tool versions |

The block is flat, so there is no timing across a hierarchy to run.
