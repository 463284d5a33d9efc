.. ==========================================================================
.. raised_round_1.rst  Raised revision, timing round 1 and its sign-off
.. ==========================================================================

Raised revision, timing round 1
===============================

1 Start
-------

The round starts from the routed database of r30, the base layout of
record (``signoff_r30.rst``), constrained at 7.22 ns with the setup
uncertainty kept at 0.225 ns. At that period the base layout binds on the
address path of a line-buffer macro, the one that binds at 7.50 ns too::

    Startpoint: u_vertical_scaler.u_line_port_3_green.use_held$_DFF_PP0_
    Endpoint:   u_vertical_scaler.u_line_buffer_3_green.u_macro (A_ADDR[2])

The flow's own extraction gave +0.53 ns setup and +0.06 ns hold at
7.22 ns, both corners loaded. Sign-off's slack check on r30 with the
raised configuration gave +0.416 ns setup at the slow corner on that
path, so the base layout already meets 7.22 ns. The round raises the
margin, which is thinnest on a path that sign-off's maximum RC reads
slower than the flow does.

2 Round
-------

``eco/round.tcl`` with the margins of round 1 in ``eco/settings.tcl``
(0.60 ns setup, 0 ns hold, at most 1% of hold buffers) locked every placed
cell, repaired on the extracted wires, legalized the new cells and routed
again the nets they touched. Setup repair found one endpoint under the
margin and inserted 35 buffers on the address nets, and hold repair
padded 4 endpoints that met hold narrowly::

    round 1: 39 cells added, resized or moved, 58 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

An earlier setting on the same database, 0.30 ns setup and 0.10 ns hold
margin, found no endpoint under the setup margin and inserted 1,080 hold
buffers for 48 endpoints, to raise the fast-corner hold slack from 0.06
to 0.13 ns on the flow's extraction. It was dropped, because sign-off
hold passes without that margin and a round should change as little as
it can.

3 Sign-off
----------

``signoff run signoff/frc_raised.toml --record -j 6`` passed every check,
with the frozen logic, ports, pins, pin order, outline and clock tree
unchanged against r30::

    PASS  frozen       6 of 6 items passed, 590 s
    PASS  slack        39 of 39 items passed
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS frc_raised: 30 passed; not applicable: rebuilt, levels, faults, record

The table below gives the figures of the base layout timed at 7.22 ns
(``signoff --only slack`` on r30 with the raised configuration) and of the
round's layout.

================================  ==============  ==============
Figure                            r30 at 7.22 ns  Round 1
================================  ==============  ==============
Setup, func, slow                 +0.416 ns       +0.918 ns
Setup, func, fast                 +2.336 ns       +2.336 ns
Hold, func, fast                  +0.057 ns       +0.057 ns
Cells added / resized / moved                     39 / 0 / 0
Nets routed again                                 72
Router violations, antenna        0, 0            0, 0
Power (workload at 7.22 ns)                       42.4 mW
Static IR drop                                    0.88 mV (0.07%)
================================  ==============  ==============

The worst setup path of round 1 is an SRAM read into its register
(line buffer 2 red to ``read_word[9]``), which no repair of the round can
shorten. The round netlist is equal to the base netlist register by
register in every mode (``make raised-equivalence``, 2.5 s). The goal of
at most 1,621 moved instances holds with none moved.

4 Not checked
-------------

As for the base layout, the IR drop is fed at the TopMetal1 pins and the
kit's extra and density DRC rules were not run.
