.. ==========================================================================
.. p3_proof.rst  Release 1.3 RTL proved against release 1.2
.. ==========================================================================

Release 1.3 with no mode width written
======================================

1 Proof
-------

The release 1.3 patch (``eco/p3/rtl.patch``) adds the hsync width check
of the mode table. An entry whose width field is zero must match and be
lost exactly as in release 1.2, so the patched RTL was proved to change no
output from reset on against the committed ``rtl/`` of release 1.2, while
no ``MODE_HPERIOD`` write sets bits 27:16. The run was made with::

    make p3-proof
    make p3-proof-case

at commit 6cd8a4f (patch sha256 c5e0bbf5292e), on 2 threads per proof and
a wall budget of 1,800 s each. ``scripts/p3_proof.sh`` builds both trees
and runs each inside the same harness from ``tests/cases/p3_proof/``, and
``tools/rtl_equivalence.sh`` proves the pair. Both designs leave a reset of
four cycles of both clocks together, and from then on every input is free,
the resets included. ``scan_en`` and ``scan_mode`` are held at 0, library
clock gates are read as enables, and registers are not paired. Every output
of the harness and the pins of the 16 macros are compared in every cycle.
The golden tree's gate form was first proved against its own reference in
each run.

The harnesses are listed below.

=====================  ======================================================
Proof                  Harness
=====================  ======================================================
whole                  The block, with bits 27:16 of every data word that the
                       configuration port takes for a ``MODE_HPERIOD`` write
                       cleared. The filter reads the port's packet state and
                       address by hierarchical name.
timing_controller      The timing controller, with its width input tied to
                       zero.
config_port            The configuration port behind the same filter, which
                       here follows a copy of the port's packet sequence
                       built from its ports.
=====================  ======================================================

2 Results
---------

Every proof passed, and the case was rejected. The checker verified each
certificate, so the passes are unbounded proofs.

==========================  ================  ===========  ==========  ==========
Proof                       Result            Script (s)   Proof (s)   CPU (s)
==========================  ================  ===========  ==========  ==========
whole                       proved            160          135         252
timing_controller           proved            34           31          51
config_port                 proved            86           82          265
case on timing_controller   rejected          32           29          62
==========================  ================  ===========  ==========  ==========

The whole proof compared 254 output bits and 4,556 macro pins, the timing
controller's 318 output bits and the port's 1,043. The script reports::

    p3_proof: whole changes no output from reset on, proved in 160 s
    p3_proof: timing_controller changes no output from reset on, proved in 34 s
    p3_proof: config_port changes no output from reset on, proved in 86 s
    p3_proof: timing_controller changes an output, found in 32 s
    p3_proof: the proof rejected unset_width_checked, as it must

The case (``unset_width_checked.patch``) drops the zero test from the upper
width bound, so an entry without a width gets the window 0 to ``(P >> 7) +
2``. The checker reported "the designs differ at pll_div[9] in frame 50":
the entry is no longer accepted once a measured width exceeds that bound.
The port's proof used 265 s of CPU in 82 s of wall time, so the checker
and its certificate check together ran on more than two cores for part of
that run.

3 First harness
---------------

The first filter kept the packet position in one register of its own, set
by a taken write header and cleared by the next taken word. With it the
whole proof and the port's proof both ran out of time::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1268 s; no-proof no relation between the registers
    was found

The port's proof ended the same way at 1,538 s, and the case against the
whole block at 1,308 s. The filter is exact, but the width registers stay
zero only because that bit is set exactly when the port's three-bit state
is ``DATA``, and the checker relates registers one to one. The port's
harness therefore copies the port's sequence state for state, and the
block's harness reads the port's own state and address, because the
coefficient handshake that ends ``COEF_WAIT`` lies inside the block. Both
were then proved in the times above. The case against the whole block
stayed undecided with either filter, because the difference needs a frame
measurement from the capture domain, so ``make p3-proof-case`` runs it
against the timing controller, where the measurement is an input.

==========================  ===========================  ==============================
Proof                       Packet position bit          Port state, copied or read
==========================  ===========================  ==============================
whole                       undecided, 1,268 s           proved, 135 s
config_port                 undecided, 1,538 s           proved, 82 s
case on the whole block     undecided, 1,308 s           undecided, 1,271 s
==========================  ===========================  ==============================

4 Not covered
-------------

The proofs hold the scan inputs at their functional values and do not look
for glitches on clocks and resets. They read the RTL as the reference
writer of synthesis does. Entries with a width set are not covered, and
are left to the testbench.

The port's proof does not compare the new width output, which release 1.2
lacks. It stays zero in every reachable state all the same, because a
``MODE_HPERIOD`` read returns it in bits 27:16 and the read data is
compared. The timing controller's proof ties that input to zero and frees
every other input, the capture reset and the measurement bus included. The
whole proof covers the wiring between the two units in ``frc.sv``.

The whole block's filter depends on the names ``state`` and ``address`` in
the configuration port and on ``DATA`` being state 1, which both releases
share.
