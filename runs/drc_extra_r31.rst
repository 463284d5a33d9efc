.. ==========================================================================
.. drc_extra_r31.rst  The kit's extra DRC rules on both release layouts
.. ==========================================================================

Extra DRC rules on r31 and its raised revision
==============================================

1 Run
-----

Sign-off leaves the kit's extra DRC rules out at this size, as a release
does, so ``signoff/frc.toml`` and ``signoff/frc_raised.toml`` set
``extra_rules = false`` and the main rules alone run there (590 rules).
``signoff/frc_drc_extra.toml`` runs the same DRC with the extra rules on
for either revision, outside ``make signoff``::

    signoff run signoff/frc_drc_extra.toml --only drc -D revision=REVISION

It ran on copies of the base layout r31 and of its raised revision,
each at 3 threads and side by side, in 44 minutes each. The copies are the
release layouts: the DEF of each is byte for byte that of the clean
checkout's ``make signoff`` (built at commit a5f90a3 and unchanged at
c955684; SHA-256 46280b8c... for
the base, e0a9ae6d... for the raised revision), and KLayout's layout
comparison finds the GDS files identical. Both passed with no marker::

    frc-drc-extra-xdrc_frc
    PASS  drc          3 of 3 items passed, 2641 s
    frc-drc-extra-xdrc_frc_raised
    PASS  drc          3 of 3 items passed, 2623 s

2 Figures
---------

The figures of both runs are listed below.

==============================  ==============  ==============
Figure                          Base r31        Raised round 1
==============================  ==============  ==============
KLayout rules run               862             862
Markers                         0               0
Shapes missing from the GDS     0               0
Cells differing from the DEF    0               0
Time at 3 threads               2,641 s         2,623 s
==============================  ==============  ==============

An earlier run with the extra rules, on the r30-based layout of the RTL
before design review R12 closed, also gave no marker (2,247 s at 4
threads).

3 Not checked
-------------

The SRAM macros are the kit's and are black boxes to the deck, which
checks their pins and the spacing to their metal only. The density rules
were not run, because the block has no fill of its own and the chip fills
the die. The stricter antenna deck of the machine's notes was not run.
