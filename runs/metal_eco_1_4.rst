.. ==========================================================================
.. metal_eco_1_4.rst  Release 1.4 change in spare cells of r39
.. ==========================================================================

Release 1.4 change in spare cells
=================================

1 Cell count before the RTL
---------------------------

The change of release 1.4 (design review W2) was mapped by hand onto the
spare types before its RTL was committed, and counted against the idle
spares within 300 um (Manhattan) of the registers that each side joins.
The timing controller's side is centred on ``width_update``,
``outside_window`` and the 12 ``width_upper`` registers (1,080, 593 um),
and the writer's side on the word slice's ``out_valid`` and
``out_data[53]`` (533, 1,550 um). The spare positions are those of r39
(``make spares``).

The count is listed below, per side, as cells needed against spares
within reach.

====================  ==================  ===============
Spare type            Timing controller   Writer
====================  ==================  ===============
``sg13g2_sdfrbpq_1``  1 of 4              2 of 3
``sg13g2_nor2_1``     8 of 10             2 of 9
``sg13g2_nand2_1``    4 of 12             1 of 9
``sg13g2_inv_2``      2 of 8              2 of 6
``sg13g2_buf_4``      2 of 3              0 of 3
``sg13g2_a21oi_1``    0 of 5              1 of 3
Total                 17                  8
====================  ==================  ===============

The timing controller's side holds the width register ``width_checked``,
the in-window pulse ``width_passed`` (an inverter and a NOR gate) with its
drive buffer, and the OR of the 12 complemented ``width_upper`` flops
(six NOR gates, three NAND gates, a NOR gate, an inverter and a NAND gate)
with its drive buffer. The writer's side holds the ``width_held`` register
at the end of the long net, the ``width_confirmed`` register with its next
state (a NAND and two NOR gates), and the gated tag (two inverters and an
AND-OR-invert gate). A first mapping with ``width_held`` unregistered
missed setup by 0.29 ns in the flow's timing of the routed change (the
long net and the OR tree ahead of the writer's seven levels to the word
slice's clock gate), so the RTL registers ``width_held`` at the writer's
end. The window changes only while no frame is captured, so the cycle of
delay does not change what is published.

2 The ECO
---------

``make metal-eco`` (``make final`` runs it after r39) ran the change on
r39 in the working build in three rounds of assignment and routing, at 8
threads. In the first two rounds the router left violations at the pins
of four spares, which were passed over in the next round. A fifth
violation in the first round lay at a spare tie net's pin beside the same
NOR gate. The first release checkout of release 1.4 (commit 48298eb)
took four rounds from the same r39 DEF while two makes ran in its build
folder at once (``signoff_r40.rst``): the second round's violation named
``spare_c32_inv_2_0``, the third's lay at no used spare, and the fourth
routed clean, so that layout (3844a20f...) passes over five spares, puts
``confirmed_n`` on ``spare_c04_inv_2_0`` and routes 74 nets. A clean
clone of commit 72b97a5, built from an empty folder with one make at a
time, took the three rounds below and gave the working build's r40
(4c67ef2d...) byte for byte; that layout is the one released.

==========================  ============================================================
Round                       Spares passed over (router violation at their pins)
==========================  ============================================================
1                           ``spare_c09_nor2_1_2`` (cut short with its cluster's tie
                            net on Via1), ``spare_c26_nor2_1_1`` (Metal2 spacing to a
                            held net), ``spare_c31_a21oi_1_0`` (Metal2 short with a
                            held net over its pin)
2                           ``spare_c32_a21oi_1_0`` (Metal2 short with a held net)
3                           none: 0 violations, 0 antenna violations
==========================  ============================================================

The change took 25 spares and no other cell. Each cell took the idle spare
of its type nearest to the pins that it joins. Its distance to them is
listed in ``build/p4/17_metal_edit.figures.rpt``: 4 to 266 um, the OR of
the window flops farthest, because the P3 ECO left those flops spread
over about 300 um. The spares used and left are listed below by type.

====================  ======  =============
Spare type            Used    Left idle
====================  ======  =============
``sg13g2_nor2_1``     10      89
``sg13g2_nand2_1``    5       94
``sg13g2_inv_2``      4       62
``sg13g2_sdfrbpq_1``  3       30
``sg13g2_buf_4``      2       31
``sg13g2_a21oi_1``    1       32
``sg13g2_o21ai_1``    0       33
``sg13g2_xor2_1``     0       33
``sg13g2_mux2_1``     0       33
Tie cells             0       165
Total                 25      602
====================  ======  =============

The three spare flops joined the nearest ungated ``core_clk`` leaf with
room (29 to 60 um from its driver), the synchronized reset tree below
their unit's first register, a scan enable net with room, and the nearest
``core_clk`` scan link. The core chains went from 1,123 to 1,127 flops in
r39 to 1,125 to 1,128 (chain 3 gained one flop and chain 6 two), and
``make scan-check`` shifted every chain with no wrong bit. The only
functional load of the close-word tag register (``out_data[53]``), gate
``_36091_``, moved to the gated tag.

3 Wiring
--------

75 nets lost their wiring and were routed again: the 25 outputs of the
change, the tie nets that the spares left, the register outputs, clock
leaves, reset and scan enable nets that gained a pin, and the scan links
that were cut. Every other net kept its wiring, as the frozen check
confirms. ``eco/p4/layer_changes.py`` counts the changed shapes by layer
against r39.

==============  ========  ========  ======
Layer or via    Removed   Added     Nets
==============  ========  ========  ======
Metal1          55        36        38
Metal2          319       420       75
Metal3          247       418       75
Metal4          103       182       39
Metal5          72        109       23
Via1            135       158       75
Via2            245       274       75
Via3            80        136       39
Via4            66        97        23
==============  ========  ========  ======

TopVia1, TopMetal1, TopVia2 and TopMetal2 did not change. The two nets
that cross from the timing controller to the writer kept to Metal4 and
Metal5 but for their pin access, and the router cured antennas with
bridges alone: ``check_antennas`` found no violation.

4 Timing and power against r39
------------------------------

The flow's own timing of the routed change (``build/p4/17_metal.*.rpt``,
the kit's slow cells) gave setup +0.41 ns and hold +0.05 ns, as on r39.
A first form with ``width_held`` unregistered missed setup by 0.29 ns on
the path from a window flop through the OR, the long net and the
writer's seven levels to the word slice's clock gate, and the RTL then
registered ``width_held`` (section 1). In the sign-off of the working
build the figures against r39 are listed below; the release run's are in
``signoff_r40.rst``.

==============================  ==============  ==============
Figure                          r39             r40
==============================  ==============  ==============
Setup, func, slow (ns)          +0.560          +0.556
Hold, func, fast (ns)           +0.077          +0.076
Power, workload, typical (mW)   21.56           21.59
Static IR drop (mV)             0.74            0.74
core_clk skew (ns)              0.347           0.352
Cells added, removed, resized,  627, 0, 0, 0    0, 0, 0, 0
moved against the start
Nets rerouted                   370             75
==============================  ==============  ==============

The change's own paths keep +0.43 ns (``outside_window`` to
``width_confirmed``) and more at the slow corner in the flow's timing.

5 Weaknesses
------------

``eco/p4/blocked_spares.py`` ended with status 1 where it could not name
a spare at a violation (``sys.exit`` with a message), the status that the
make loop reads as new spares to pass over; in the first release
checkout's third round it therefore ran a fourth round with no new
exclusion. It ends with status 2 there since commit ef1bf39, which stops
the stage, and ``make blocked-spares-case`` (in ``make ci``) shows status
1 on a short at a used spare and status 2 on a short at no used spare
and on a report it cannot read; the old script gave 1 on the second. The
three rounds of the released r40 never reach that case.
