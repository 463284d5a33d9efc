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
build and was not read back by this check in the run of section 1
(section 5 reads it back).

5 GDS read back
---------------

The check was then extended to read the GDS back with KLayout's Python
module. It takes the outline layer (189/4, the DIEAREA of the stream map
that the merge reads), the pin layers (datatype 2) and the label layers
(datatype 25) from that map, and the kit's layers from the PDK's KLayout
layer table. It was run on the r31 views of both revisions, those of the
release build, whose DEF files are byte for byte those of the release
run::

    make handoff-check handoff-check-case THREADS=3
    python3 scripts/check_handoff.py RAISED_HANDOFF --def RAISED_FINAL/frc.def --out OUT

Here ``RAISED_HANDOFF`` and ``RAISED_FINAL`` are the release build's
``frc_raised/handoff`` and ``frc_raised/final``. Both checks passed, and
both GDS files read back alike::

    gds: top cell frc, read in 3 s
      outline 2525 x 1945 um at (0, 0) on 189/4; DEF die 2525 x 1945 um at (0, 0), LEF size 2525 x 1945 um
      layers: 34 in use, 0 not in the kit's layer table, 0 of TopVia2 or TopMetal2
      labels: 429 on 429 names, LEF 429 pins, DEF 429 pins, 0 off their pin shapes

The 429 labels are the 427 signal pins on Metal2 and Metal3 and the VDD
and VSS pins on TopMetal1. Each lies inside its pin's shape in the LEF, in
the DEF and on the GDS pin layer. The GDS part takes about 4 s, DEF
included, of the base check's 258 s, in which the timing sessions take
the rest.

The six GDS faults below are lists of edits that the check applies with
KLayout to a copy of the GDS. Each was rejected with status 1, in about
9 s, and the four earlier faults were rejected as before.

====================  ==============================  ==================================================================
Case                  Edit                            Failure
====================  ==============================  ==================================================================
``top_renamed``       top cell renamed ``frc_core``   top cells frc_core, not one named frc
``outline_short``     boundary 2525 x 1900 um         outline is not the DEF's die area, nor the LEF's size
``unknown_layer``     a box on 255/0                  layers the kit does not define: 255/0
``top_metal2_shape``  a box on 134/0                  TopMetal2 is not free: shapes on 134/0
``label_off_pin``     ``vid_de`` label 2 um west      1 labels off their pin, outside its LEF and DEF and GDS pin shapes
``label_missing``     ``axi_rdata[0]`` label deleted  1 LEF pins and 1 DEF pins without a label
====================  ==============================  ==================================================================

The check does not compare the GDS's wires and cells with the DEF, which
sign-off's DRC and LVS checks do, nor the labels inside the kit's cells and
macros. The views were copied from the release build and not written
again, and ``make raised-handoff-check`` was not run as a make target.

