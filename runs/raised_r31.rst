.. ==========================================================================
.. raised_r31.rst  Raised revision on the rebuilt base layout r31
.. ==========================================================================

Raised revision on r31
======================

1 Start
-------

The RTL changed for design review R12 and for the size table, so the base
layout was rebuilt as r31 (``signoff_r31.rst``) and the raised revision's
round 1 ran again on its routed database, with the margins of round 1 in
``eco/settings.tcl`` (0.60 ns setup, 0 ns hold, at most 1% of hold
buffers). Timed at 7.22 ns with the raised configuration, r31 already
meets the period with +0.909 ns of setup slack and +0.023 ns of
hold slack (``signoff run --only slack`` on the r31 layout with the
raised configuration). Its worst setup path is the read of a line-buffer
macro into its register::

    slack  max  setup  0.909  u_vertical_scaler.u_line_port_1_green.read_word[53]/D
                              u_vertical_scaler.u_line_buffer_1_green.u_macro/A_DOUT[53]

2 Round 1
---------

The flow's own extraction gave +0.89 ns setup, over the 0.60 ns margin, so
setup repair found no endpoint to mend. Hold repair padded six endpoints
into the capture FIFO macros::

    [INFO RSZ-0032] Inserted 6 hold buffers.
    round 1: 6 cells added, resized or moved, 10 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

3 A second round, tried and dropped
-----------------------------------

Round 1 on r30 had left +0.918 ns of setup slack, and on r31 it leaves
+0.909 ns, 9 ps less. A round 2 with a setup margin of 1.10 ns was run on
round 1's database to win that back. It inserted 252 buffers on paths
under the margin and routed 468 nets again, and sign-off's slack check
gave the same +0.909 ns on the same path. The path has no cell between
the macro's data output and the register, so with placement and clock
tree frozen no sizing or buffering of a round can shorten it, and its
slack follows the macro's read time and the clock skew between the macro
and the register. Round 2 was dropped, since it changes 252 cells for no
gain. On r30 the same kind of path bound at +0.918 ns, on line buffer 2
red, and the 9 ps between the two layouts come from where the line-port
registers were placed.

4 Sign-off
----------

The sign-off of the raised revision on round 1 is recorded in
``signoff_r31.rst``, section 3, with the figures below.

================================  ==============  ==============
Figure                            r31 at 7.22 ns  Round 1
================================  ==============  ==============
Setup, func, slow                 +0.909 ns       +0.909 ns
Setup, func, fast                 +2.280 ns       +2.280 ns
Hold, func, fast                  +0.023 ns       +0.076 ns
Cells added / resized / moved                     6 / 0 / 0
Nets routed again                                 10
Router violations, antenna                        0, 0
Power (workload at 7.22 ns)                       43.6 mW
Static IR drop                                    0.62 mV (0.05%)
================================  ==============  ==============

The worst hold path of the round is a capture FIFO macro's data input
(``u_capture_fifo.u_memory_high`` A_DIN[17] from the capture word
register) at the fast corner, where the macro's input hold binds.
