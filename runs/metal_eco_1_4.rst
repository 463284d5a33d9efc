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
``sg13g2_inv_2``      2 of 8              3 of 6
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
