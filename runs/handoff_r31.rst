.. ==========================================================================
.. handoff_r31.rst  Hand-off views of both revisions, read back
.. ==========================================================================

Hand-off views of r31 and its raised revision
=============================================

1 Run
-----

In the clean checkout of commit c955684, after ``make signoff`` had
built both layouts, the views were written and read back with::

    make handoff raised-handoff handoff-check raised-handoff-check handoff-check-case THREADS=2

Each revision's folder holds the GDS, the LEF abstract, the netlist, a
SPEF for each extraction corner (``frc_slow.spef`` at maximum RC,
``frc_typ.spef`` nominal, ``frc_fast.spef`` at minimum RC), an SDC for
each mode (``frc_func.sdc``, ``frc_shift.sdc``, the raised one at
7.22 ns) and a Liberty model at each corner, each written in a session
with that corner's libraries and SPEF alone. ``scripts/check_handoff.py``
then read each view in a session of its own at each corner. Both checks
passed::

    check_handoff: PASS
    check_handoff: PASS

and the check rejected each of its four planted faults (obstructions over
the keep-out on all eleven layers, TopMetal2 obstructed, a reference pin
that does not exist, a net removed from the slow SPEF).

2 Abstract
----------

The LEF gives the block's L shape as an OVERLAP polygon and two
obstruction rectangles on each layer from Metal1 to TopMetal1. Read back,
nothing covers the keep-out on any layer, and TopVia2 and TopMetal2 are
free::

    abstract: die 2525 x 1945 um, keep-out 700 x 635 um at the south-west corner
      layer        in keep-out                    obstructed outside it (um2)
      OVERLAP      nothing                        4466625
      Metal1       nothing                        4466625
      TopMetal1    nothing                        4466625
      TopVia2      nothing                        0
      TopMetal2    nothing                        0
      pins: 427 signal pins for 427 ports, supplies VDD VSS

``doc/images/frc_abstract.png`` shows the abstract.

3 Timing read back
------------------

The netlist with each corner's SPEF and each mode's SDC gave the slack
below (ns, worst over all endpoints, the timing tool on the views alone).
Every session had no loaded net without parasitics. The 140 drivers
without a load (unused macro outputs and buffers, section 4) have none.

==============  ======  ===============  ===============  ===============
Revision        Mode    Slow setup/hold  Typ setup/hold   Fast setup/hold
==============  ======  ===============  ===============  ===============
Base, 7.50 ns   func    1.065 / 0.155    1.951 / 0.099    2.372 / 0.008
Base            shift   1.136 / 0.155    3.528 / 0.099    4.849 / 0.008
Raised, 7.22    func    0.785 / 0.204    1.825 / 0.129    2.246 / 0.053
Raised          shift   1.136 / 0.204    3.528 / 0.129    4.849 / 0.053
==============  ======  ===============  ===============  ===============

Each Liberty model has 427 pins and the same arcs at every corner (412
clock-to-output, 168 setup and 165 hold arcs), and its port slack lies
within 4 ps of the netlist's on the same port constraints at every corner.

4 Findings
----------

The views' extraction is the router's own, not sign-off's, and reads the
slow corner more pessimistic than sign-off (base setup 1.065 against
1.189 ns) and the fast-corner hold of the base layout thinner (0.008
against sign-off's 0.023 ns). Sign-off's figures are those of record. An
integrator who times the base revision from these views sees 8 ps of hold
at the fast corner inside the block, where sign-off's worst hold path is
an SRAM data input (``write_data`` to a line buffer's ``A_DIN``). The
raised revision, whose round padded such paths, has 53 ps.

The 140 drivers without a load include buffers left by the flow's repair
(eight ``sg13g2_buf_1`` on the layout before r31); they change no
function and were not counted on r31. The GDS is copied from the sign-off
build and was not read back by this check.
