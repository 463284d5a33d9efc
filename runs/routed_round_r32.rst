.. ==========================================================================
.. routed_round_r32.rst  Hold on the hand-off views and the routed round
.. ==========================================================================

Hold on the hand-off views, and the timing round on the routed block (r32)
==========================================================================

1 Symptom
---------

Timed from its hand-off views (netlist, the router's SPEF, SDC), the base
layout r31 had +0.008 ns of hold at the fast corner, where sign-off gave
+0.023 ns. The raised revision read +0.053 and +0.076 ns. Both bind at
SRAM data inputs (``u_vertical_scaler.write_data[40]`` to
``u_line_buffer_3_blue`` ``A_DIN[40]``, and the capture FIFO's ``A_DIN``).
The flow's own report after routing gave +0.04 ns.

2 Cause
-------

Each pair of cell views and parasitics was timed on the r31 netlist in a
session of its own, at the fast corner, in the functional mode, with the
views' SDC. "Kit" is the kit's cell Liberty (revision 0.1.4), which the
flow and the views use; "platform" is the flow platform's copy (revision
0.1.3), which sign-off reads. The SRAM views are the same in both.

==============================  ==================  =====================
Cells / parasitics              Views' SPEF (ns)    Sign-off's SPEF (ns)
==============================  ==================  =====================
Kit                             +0.0080             +0.0066
Platform                        +0.0249             +0.0235
==============================  ==================  =====================

Sign-off's own figure (+0.023) is reproduced by the platform cells on its
own SPEF, and the views' (+0.008) by the kit cells on theirs. The two
extractions are worth 1.4 ps of hold; the two cell revisions 15 to 17 ps.

``scripts/compare_parasitics.py`` compared the extractions net by net on
the 191 nets of the worst 20 hold paths (views' session, sorted by
slack). The views' extraction, the router's own, has more and shorter
pieces of metal (929,246 pieces against sign-off's 370,083 segments) and
keeps coupling down to smaller values. On these nets it gives::

    clock nets (C in fF, R in ohm)      3484.308   3570.747     2.5    54327.7    54213.9    -0.2
    data nets (C in fF, R in ohm)       1207.181   1216.359     0.8    12616.9    12599.0    -0.1
    all nets (C in fF, R in ohm)        4691.489   4787.106     2.0    66944.6    66813.0    -0.2

(columns: sign-off, views and difference in percent, for capacitance and
resistance). The clock nets carry most of the difference, and the data
nets' extra capacitance slows the data a little more than the clock, hence
the 1.4 ps in the views' favour.

On the worst path the kit cells move the launch clock 16.5 ps earlier at
the flop and the capture clock 15.3 ps later at the macro pin, mostly
through the clock buffers and the clock gate, and the clock reconvergence
credit grows by 18.8 ps; the data path is 3 ps faster. The net effect is
15.6 ps less hold::

                                     Kit, views' SPEF    Platform, sign-off's SPEF
    launch clock at write_data[40]   0.6608              0.6773
    data arrival at A_DIN[40]        1.1549              1.1744
    capture clock at A_CLK           0.7808              0.7655
    clock reconvergence pessimism    -0.0579             -0.0391
    library hold time                0.3740              0.3744
    slack                            +0.0080             +0.0235

The flow's own figure was further off because its repairs judged the
fast corner on global routes at nominal capacitance (sign-off takes 0.88
of it at the fast corner), with hold repaired to 0.1 ns on those
estimates. Of the kit's endpoints, 2 lay under 0.03 ns, 15 under 0.08 ns
and 101 under 0.10 ns; sign-off's view had 2, 3 and 9.

3 Fix
-----

A margin in the route stage would have been judged on the same global
routes that missed by 30 ps, so the fix is a timing round on the routed,
extracted block, stage 13 of the base flow (``flow/repair_routed.tcl``),
ahead of the final views, the hand-off views and the raised revision:

- The routed block is extracted and its capacitance scaled for each corner
  as sign-off scales it (``write_corner_parasitics`` in ``flow/load.tcl``,
  which the views now share).
- Three corners are timed: slow with sign-off's cells, slow with the
  kit's cells, and fast with the kit's cells, which read hold 15 ps thinner.
- Delay cells on paths under 1.15 ns at sign-off's slow corner become
  buffers.
- Capacitance and slew limits are repaired on the extracted wires, with
  5% in hand for the difference between the two extractions. A full
  sign-off run of r32 before this step failed its electrical check on one
  net, ``rebuffer3723/X`` at 301.9 fF against 300 fF at the slow corner,
  which the route stage had met on global routes at nominal capacitance.
- Setup is repaired in the functional mode to 1.02 ns on every corner,
  with the nets of the SRAM pins left untouched.
- A path still under 1.15 ns at sign-off's slow corner has the driver of
  its slowest stage relieved of its far loads by strong buffers beside it.
- Hold is repaired to 0.05 ns at the ends under it: 0.03 ns for the views
  and 0.02 ns for the round's own routing.
- New and resized cells are legalized, the others stay locked, and the
  nets they touch are routed again.

The two setup margins keep every path within 0.05 ns of the released
layout r31, which had 1.189 ns at sign-off and 1.065 ns on its views. The
raised revision's round 1 then runs on this database with its margins
unchanged.

4 Rebuild
---------

Removing the unloaded scan-output buffers at the scan stitch (section 6)
changed 15 cells ahead of the clock tree, and the repairs after the tree
then took a different course: the layout is a new draw, r32. Its route
stage came out at +0.91 ns setup (r31: +1.17) on the flow's own view.
Two variants of the route stage were tried first and stopped at global
route, each with one gcell edge over capacity at the east mouth of the
second channel pair: a hold margin of 0.05 ns ahead of routing (r33), and
the mouth blockages one gcell longer at each end (r34).

The rounds below were run on r32's routed database, each judged by
``signoff run --only slack`` on the base configuration where a figure is
given, and otherwise on the round's own report.

======================================================  ==========  =========  ============================================
Round on r32                                            Setup (ns)  Hold (ns)  Note
======================================================  ==========  =========  ============================================
hold to 0.05 ns, the tool's default padding             not run     not run    500 buffers, the cap, for 3 ends
hold to 0.05 ns, only the ends under it                 +0.918      +0.068     3 hold buffers
and setup to 1.07 ns on the kit's cells, scan_en free   not run     not run    665 buffers, the worst end a scan enable pin
and setup to 1.07 ns on the kit's cells                 +1.003      +0.068     427 buffers
and delay cells on late paths swapped                   +1.092      +0.068     512 buffers, inverter pairs on an SRAM read
same, a few cells a step                                +1.097      +0.068     no setup change made
setup on sign-off's cells at 1.15 ns                    +1.098      +0.068     the AR input path left at +1.098
same, cells free to move in the repair                  not run     not run    +1.08 on the round's own view
same, a buffer on the late branch of the slowest stage  not run     not run    +0.79 on the round's own view
same, its other loads behind a buffer                   not run     not run    +0.98 on the round's own view
same, far loads behind two buffers                      +1.169      +0.068     kit's cells: +0.916 on the views
and setup to 1.02 ns on the kit's cells too             +1.083      +0.068     490 buffers, one on an SRAM read
same, sizing only                                       not run     not run    +0.92 on the kit's cells, no gain
same, SRAM pins' nets untouched                         +1.168      +0.068     478 buffers; +1.124 on the views
and capacitance and slew limits repaired (kept)         +1.166      +0.068     2 buffers more; +1.122 on the views
======================================================  ==========  =========  ============================================

Judged with the kit's cells, the multiplier paths of the vertical filters
read 0.92 to 1.15 ns, where sign-off has them above 1.19 ns: the two cell
revisions differ most in the AND-OR and NOR cells. A setup repair judged
on the kit's cells alone spent hundreds of buffers, and those it put on an
SRAM read and on the AR input made them slower at sign-off. The kept
round judges setup on both cell revisions and leaves the SRAM pins' nets
alone. Its setup repair still inserted 478 buffers, most of them
``sg13g2_buf_1`` on the multipliers' fanout nets, for 6 ends under
1.02 ns; sizing alone gained nothing there.

5 Result
--------

Sign-off's slack check (``signoff run CONFIG --only slack``) on r32 and
its raised round, against release 1.0 (ns):

=======================  ===========  ==========  ============  ==========
Figure                   Base, r31    Base, r32   Raised, r31   Raised, r32
=======================  ===========  ==========  ============  ==========
Setup, func, slow        +1.189       +1.166      +0.909        +0.886
Setup, func, typ         +1.992       +2.097      +1.866        +1.971
Setup, func, fast        +2.406       +2.474      +2.280        +2.348
Setup, shift, slow       +1.373       +1.620      +1.373        +1.620
Hold, fast, func/shift   +0.023       +0.068      +0.076        +0.068
=======================  ===========  ==========  ============  ==========

The same layouts timed from their hand-off views (``make handoff-check``,
``make raised-handoff-check``), against the views of release 1.0
(``handoff_r31.rst``), in ns:

======================  =========  =========  ===========  ===========
Figure                  Base, r31  Base, r32  Raised, r31  Raised, r32
======================  =========  =========  ===========  ===========
Setup, func, slow       +1.065     +1.122     +0.785       +0.842
Setup, func, typ        +1.951     +2.041     +1.825       +1.915
Setup, func, fast       +2.372     +2.441     +2.246       +2.315
Setup, shift, slow      +1.136     +1.391     +1.136       +1.391
Hold, fast, func/shift  +0.008     +0.052     +0.053       +0.052
======================  =========  =========  ===========  ===========

The round on r32 added 489 cells (478 setup buffers, 2 buffers for the
one net over its capacitance limit, 2 buffers relieving the AR input's
NAND gate, 7 hold buffers) and made two delay cells buffers. The raised revision's round 1 added 5 cells (hold) and moved
none. The worst setup path of both revisions is again a line-buffer read
(``u_line_buffer_0_green`` ``A_DOUT[56]`` to ``read_word[56]``), and the
worst hold path the capture FIFO's ``A_DIN[2]``.

6 Cells without a load
----------------------

``scripts/check_loads.py`` reads a routed netlist with the cells' LEF
views. It fails on a standard cell none of whose outputs reaches a load,
and lists the unused macro outputs by pin group (``make check-loads``,
``make check-loads-raised``; ``make check-loads-case`` sees it reject a
netlist with a buffer that drives nothing).

==============================  ===========  ===========  ===========  ===========
Kind                            r31 base     r31 raised   r32 base     r32 raised
==============================  ===========  ===========  ===========  ===========
Buffers                         8            8            0            0
Other logic                     0            0            0            0
Unused macro output bits        132          132          132          132
==============================  ===========  ===========  ===========  ===========

The eight buffers (``sg13g2_buf_1`` ``_64515_`` to ``_64522_``) drove the
scan outputs from the tie-low net, as synthesis leaves the RTL's tied
ports. The scan stitch reconnected each ``scan_out`` port to its chain's
last flop and left the buffer driving nothing; two inverters that the
first placement had put on the tie net fed only them. The stitch now
removes any cell that it leaves without a load, back along its inputs:
the eight buffers and the two inverters. The 140 drivers without a load
that the hand-off check counted on r31 were these eight buffers and the
132 macro bits, which are listed with their reasons in the integration
notes (section 6).
