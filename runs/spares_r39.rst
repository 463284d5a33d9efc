.. ==========================================================================
.. spares_r39.rst  Spare cells placed into r38: base layout r39
.. ==========================================================================

Spare cells in r38
==================

1 Placement
-----------

``make spares`` runs ``eco/p4/spares.tcl`` on r38, the routed base
database of release 1.3, at 8 threads in 54 s. Every r38 cell is locked,
the fill is taken out, the spare clusters of specification section 6.6 are
created at their sites and legalized into the nearest free sites, the fill
is put back and the tie nets are routed. The figures of the stage
(``build/p4/16_spares.figures.rpt``) are listed below.

==================================  ======
Figure                              Value
==================================  ======
Clusters on the 300 um grid         25
Clusters by the control units       8
Cells added                         627
Cells of r38 moved or resized       0
Cells of r38 removed                0
Nets added (tie nets)               165
Router violations                   0
Antenna violations                  0
==================================  ======

Each cluster's cells lie within 7 to 62 um of its site, 41.8 um at most on
the grid and 61.7 um at one grid point by the configuration port, where
the free sites lie farther apart. The spares add 0.17 points of
utilization (54.8% of the core less the keep-out for the design's cells,
55.0% with the spares, ``make check-floorplan``).

2 Sign-off
----------

r39 is judged by ``signoff/frc_spares.toml`` with release 1.3's RTL and
netlist, frozen against r38 in ports, pins, pin order, outline, placement
and clock tree. The first run of the working build failed only the clock
tree item: the check listed each of the 33 spare flops as an added
register, although its clock pin is tied low and no clock net reaches it.
They are excepted by their name with that reason. With the exception the
frozen check passes. The figures against r38 are listed below; the
record and release runs of the clean checkout gave the same
(``signoff_r40.rst``).

==============================  =====================  =====================
Figure                          r38                    r39
==============================  =====================  =====================
Setup, func, slow (ns)          +0.562                 +0.560
Setup, func, typical, fast      +1.743, +2.237         +1.743, +2.237
Hold, func, slow, typ, fast     +0.259, +0.172,        +0.259, +0.172,
                                +0.077                 +0.077
Power, workload, typical (mW)   21.56                  21.56
Static IR drop (mV)             0.74                   0.74
core_clk skew (ns)              0.347                  0.347
Nets rerouted against r38                              370
==============================  =====================  =====================

The spares' inputs are tied and their outputs open, so they add leakage
alone (within the rounding of the power figure) and no load to any signal
net. The 370 nets rerouted are the 165 new tie nets and 205 neighbours
that the router moved to reach the spares' pins, which is allowed for
r39 since its frozen check holds placement and not wiring. The idle spare
flops are not on the clock tree or the scan chains. The project's load,
scan and floorplan checks know idle spares by their name and tie nets
(``scripts/spares.py``), and each rejects its bad case: a joined spare
without a load, and a spare flop taken off its tie net but on no chain.
