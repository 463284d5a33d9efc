.. ==========================================================================
.. eco_p3.rst  Functional ECO of the hsync width check on r37
.. ==========================================================================

Functional ECO of release 1.3 on r37
====================================

1 Run
-----

The hsync width check of the mode table (design review P3, interface
specification sections 4.3 and 4.4) was put into the released base
database r37 by ``make final`` (stages ``build/p3/14_eco`` and
``build/p3/15_repair``, 8 threads) at commit c6e5b54. r37 itself is
rebuilt first from the frozen RTL in ``rtl/``, and its DEF is the start of
the frozen comparison. A build at 6 threads gave the same DEF byte for
byte.

The changed endpoints came from the register comparison of the two
synthesized netlists (``tools/changed_points.sh``): five runs, each naming
the next points that differ, until the rest was proved equal. It found 51
points: the read word of the configuration port (bits 27:16), the
matcher's result and window registers and ``outside_window`` of the
controller. With 192 registers and 9 clock gates that r37 lacks, 50
endpoint pins of r37 take new cones.

2 Figures
---------

The ECO stage writes ``build/p3/14_eco.figures.rpt``; the cells added are
counted against r37's DEF below.

==========================================  ==========
Figure                                      Value
==========================================  ==========
Cells added                                 1,679
  cone cells copied from the new netlist    1,010 (1,237 copied, 227 taken out by repairs)
  registers (scan flops)                    192
  clock gates, new and copies of old ones   9 and 4
  clock buffers                             48
  buffers and gates of the repairs          ~420
Cells of r37 removed (swept, dead)          492
Cells of r37 resized or moved               0 and 0
Endpoints of r37 reconnected                50
Nets routed again                           2,423
Placed instances, fill aside                56,026 (r37: 54,835)
==========================================  ==========

New flops are shared out over the seven ``core_clk`` chains, 28 each and
24 on chain 6, so the chains hold 1,123 to 1,127 flops (1,098 to 1,099 in
r37); chain 7 on ``cap_clk`` keeps 689. The new cells lie within a region
of about 470 x 295 um around the timing controller and the configuration
port (10% to 90% of them, x 789 to 1,259 um, y 287 to 582 um), as
``doc/images/frc_eco_p3.png`` shows in red. 205 clock joins were made, at a
median 29 um and at most 148 um from the leaf's driver.

3 Timing on the way
-------------------

The first complete run copied cones onto nets that random patterns
judged equal, and sign-off's ``equiv`` failed on 95 registers: a rarely
true entry decode had been paired with another entry's, and repairs of
r37 had left some net names on the other polarity of an inverter pair.
A net of r37 now enters a cone only where its structure equals the new
netlist's and its patterns in r37 agree, and ``equiv`` and ``rtl`` pass.

The copied cones are gates as synthesis mapped them, and the first routed
run read -2.98 ns at a 12-bit compare whose cells the legalizer had spread
through the dense region. A repair of the new cells on placed wires and a
second on extracted wires brought the flow's slack to +0.42 ns. The
clock check then failed at 0.891 ns of skew: the new registers' leaves
hung below existing leaves and gates far from them. New gates now hang at
the depth of the old gates, registers far from their old gate get a copy
of it, and after the first route each new leaf is moved up or delayed into
the old registers' range. An early version let the repairs buffer old
nets on placement estimates (675 buffers across the die); all old cells
and nets that no new cell reaches are now held.

=========================================  ================  ================
Figure (flow's own extraction)             r37               ECO, release 1.3
=========================================  ================  ================
Setup, slow, after the routed round        +0.61 ns          +0.42 ns
Hold, after the routed round               +0.07 ns          +0.05 ns
Routed round: cells added                  0                 4 (hold)
core_clk insertion, slow (clock check)     1.723-2.047 ns    1.730-2.078 ns
core_clk skew, slow (bound 0.375 ns)       0.324 ns          0.347 ns
=========================================  ================  ================

The raised revision's round 1 on the ECO's database added 493 cells (446
on r37), 0 resized, 0 moved, and gave +0.70 ns of setup and +0.08 ns of
hold in the flow's extraction at 7.22 ns.

4 Not done
----------

The placement of the new cells is the legalizer's: with every r37 cell
locked, it takes the free sites nearest each cell's start, which are
scattered. No region was set aside for the new logic, and no old cell was
moved to open one. The port buffers of ``cfg_req_data`` now also drive
the new width registers; their timing is in sign-off's.
