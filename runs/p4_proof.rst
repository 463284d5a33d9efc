.. ==========================================================================
.. p4_proof.rst  Release 1.4 RTL proved against release 1.3
.. ==========================================================================

Release 1.4 with no mode width written
======================================

1 Proof
-------

Release 1.4 holds a frame's close word until an hsync width in the window
has been measured, but only while the entry in use checks widths. An entry
whose width field is zero has the upper width bound 4095, so
``width_held`` stays low and the block must behave as release 1.3. The
release 1.4 RTL was therefore proved to change no output from reset on
against release 1.3, while no ``MODE_HPERIOD`` write sets bits 27:16. The
runs were made with::

    make p4-proof
    make p4-proof-case

at commit 1c54c66, on 2 threads per proof, three proofs side by side and
a wall budget of 1,800 s each, on the trees that make derives and checks
against their manifests (``eco/sources``). They are listed below.

=========  ============================================  ==============
Release    Tree                                          RTL sha256
=========  ============================================  ==============
1.2        ``build/frc/source`` (``P4_BASE``)            f4566a8e457f
1.3        ``build/p3/source`` (``P4_GOLDEN``)           62b6121ea5c5
1.4        ``build/p4/source`` (``P4_CANDIDATE``), a     bf9a9bce3d21
           checked copy of ``rtl/``
=========  ============================================  ==============

An earlier run at fa890eb proved the same four points on the first form
of the change (RTL sha256 94717d064713), in which ``width_held`` was a
wire rather than a register. Its times are close to those below, and the
direct proof of section 3 was made on that form.

``scripts/p4_proof.sh`` copies the trees, puts the unit's harness into
each copy and hands each pair to ``tools/rtl_equivalence.sh``, as the
release 1.3 proof does. Both designs leave a reset of four cycles of both
clocks together, and from then on every input is free, the resets
included. ``scan_en`` and ``scan_mode`` are held at 0, library clock gates
are read as enables, and registers are not paired. Every output of the
harness and the pins of the 16 macros are compared in every cycle. The
golden tree's gate form was first proved against its own reference in
each run.

The proofs and their harnesses are listed below.

=====================  ============  ===================================================
Proof                  Releases      Harness
=====================  ============  ===================================================
whole_1_2_to_1_3       1.2 and 1.3   The block behind the filter of the release 1.3
                                     proof, which clears bits 27:16 of every data word
                                     that the configuration port takes for a
                                     ``MODE_HPERIOD`` write
whole_1_2_to_1_4       1.2 and 1.4   The same harness
timing_controller      1.3 and 1.4   The timing controller with its width input tied to
                                     zero. ``width_held`` is compared against 0, which
                                     the release 1.3 copy of the harness drives, and
                                     ``width_passed`` is not compared.
frame_buffer           1.3 and 1.4   The frame buffer with ``width_held`` tied low and
                                     ``width_passed`` free
=====================  ============  ===================================================

The block is proved through release 1.2 (unit ``whole_via_1_2``). Both of
its proofs have release 1.2 as the golden design and use the same harness
and job, and each shows that every compared point equals release 1.2's in
every cycle for every input sequence from reset. Release 1.3 and release
1.4 are therefore equal on every such sequence. The direct proof of the
block (section 3) did not decide.

2 Results
---------

Every proof of ``make p4-proof`` passed, and both cases were rejected. The
checker verified each certificate, so the passes are unbounded proofs.

=========================================  ==========  ===========  ==========  ==========
Proof                                      Result      Script (s)   Proof (s)   CPU (s)
=========================================  ==========  ===========  ==========  ==========
whole_1_2_to_1_3                           proved      134          not kept    not kept
whole_1_2_to_1_4                           proved      135          not kept    not kept
timing_controller                          proved      11           not kept    not kept
frame_buffer                               proved      2            not kept    not kept
case every_frame_held, timing_controller   rejected    3            not kept    not kept
case close_released_by_width_alone,        rejected    5            not kept    not kept
frame_buffer
=========================================  ==========  ===========  ==========  ==========

The block's proofs compared 254 output bits and 4,556 macro pins each,
the timing controller's 319 output bits and the frame buffer's 309. The
whole run took 136 s of wall time. The script reports::

    p4_proof: whole_1_2_to_1_3 (1.2 against 1.3) changes no output from reset on, proved in 134 s
    p4_proof: whole_1_2_to_1_4 (1.2 against 1.4) changes no output from reset on, proved in 135 s
    p4_proof: timing_controller (1.3 against 1.4) changes no output from reset on, proved in 11 s
    p4_proof: frame_buffer (1.3 against 1.4) changes no output from reset on, proved in 2 s

The case ``every_frame_held.patch`` loads ``width_held`` with 1 in the
timing controller, so every frame waits for a width. The checker reported
"Found difference for PO: width_held" (nine frames after reset in the
run at fa890eb, where the case tied the wire high). The case
``close_released_by_width_alone.patch`` drops ``width_held`` from the
writer's release, which holds every close word as well. The checker
reported "Found difference for PO: event_aborted" (in frame 18 at fa890eb) and named
``width_confirmed`` and ``head_close`` of the writer as the suspects::

    p4_proof: the proof rejected every_frame_held, as it must
    p4_proof: the proof rejected close_released_by_width_alone, as it must

3 Direct proof of the block
---------------------------

Release 1.4 against release 1.3 in the block's harness (unit ``whole``)
ran out of time, and so did the same proof with the capture side, the
FIFO, both scalers and the raster generator made boxes (unit
``whole_boxed``). Both 1,800 s runs were made with an uncommitted draft of
the script that had the harness and boxes of these units, and the 3,600 s
run at fa890eb with::

    PROOF_THREADS=2 PROOF_WALL_S=3600 scripts/p4_proof.sh build/p3/source build/p4/source whole

The first run ended with::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1227 s; no-proof no relation between the registers
    was found

=======================  ======================  ==========================
Proof                    Budget (s)              Result
=======================  ======================  ==========================
whole                    1,800                   undecided, 1,227 s
whole_boxed              1,800                   undecided, 1,181 s
whole                    3,600                   undecided, 2,320 s
=======================  ======================  ==========================

The checker's list of open points for the same job, written in a run of
120 s, shows where it stops. Its relation proved 39,822 of 39,834 goals,
and the twelve left are the next states of release 1.3's word slice in the
frame buffer and of that slice's clock gates. They hold only if release
1.4's writer releases the close word as release 1.3 takes it, that is, if
release 1.4's upper width bound is 4095 in every reachable state. That
constant rests on a chain of registers from the configuration port's width
fields through the matcher, which both releases hold. The checker does not
say why it finds no such constant, but it finds them where the chain has
no partner: against release 1.2, which has no width registers, release 1.4
was proved in 118 s, as release 1.3 was for its own proof. The proof
through release 1.2 was written for that reason.

The case ``every_frame_held.patch`` against the block (release 1.2
against the patched release 1.4) was run at fa890eb with::

    scripts/p4_proof.sh --base . case build/p3/source build/p4/source whole_via_1_2 \
        tests/cases/p4_proof/every_frame_held.patch

It was undecided after 1,262 s of its 1,800 s budget. A difference there
needs a whole captured frame, from a frame measurement in the capture
domain to its write responses, and the release 1.3 proof met the same
limit with its case. The cases are therefore run on the units.

4 Not covered
-------------

The proofs hold the scan inputs at their functional values and do not
look for glitches on clocks and resets. They read the RTL as the
reference writer of synthesis does. Entries with a width set, and with
them the hold itself, are not covered, and are left to the testbench.

The step through release 1.2 rests on equality being transitive. It
holds because both proofs name release 1.2 as the golden design, use the
same harness and job file, and claim equality for every input sequence
from reset, and because the job leaves the power-up values of registers
without a reset at the checker's default, which lets nothing off. A
direct proof of release 1.3 against release 1.4 was not reached.

The timing controller's proof compares ``width_held`` with 0 but not
``width_passed``, which pulses at every measured width even with the
window open and has no partner in release 1.3. The frame buffer's proof
frees ``width_passed``, so the writer ignores it in every sequence while
``width_held`` is low. The block's proofs cover the wiring in ``frc.sv``.

The block's filter depends on the names ``state`` and ``address`` in the
configuration port and on ``DATA`` being state 1, which all three
releases share.
