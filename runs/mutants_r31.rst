.. ==========================================================================
.. mutants_r31.rst  Proof of mutant survivor 1 of r31
.. ==========================================================================

Mutant survivor 1 of r31
========================

1 Survivor
----------

The mutants check of the r31 release run drew survivor 1,
``u_horizontal_scaler.edge_error`` never reset (``horizontal_scaler.sv``
line 240). The check built it as it builds every lost reset: the flop loses
its clear and loads as before, in reset as well. Its own proof, which
replaces a mutant that changes no output from a start of zeros, ran out of
time, so the mutant counted as a survivor. The r30 draw had proved it.
``signoff_r31.rst`` section 4 argues from the RTL that no test can catch
it. ``edge_error`` is read only while ``right_pad`` is 1 (line 236), and
``right_pad`` rises only from a cycle in which it is 0 (line 150), in which
``edge_error`` is loaded. The mutant has now been proved to change no
output, so the argument holds and no test is added.

2 Longer time-outs in the sign-off command
------------------------------------------

A copy of ``signoff/frc.toml`` in the build folder set ``patience = 10``
and kept everything else but the planted faults. It was run with::

    signoff run build/frc_patience.toml --only mutants -j 3 --out build/mutants-patience

The check drew the same 50 mutants and gave the same verdicts as the
release run, 27 of 30 and 16 of 20 caught, with the same seven survivors.
Survivor 1's proof ran under the same CPU limit of 20 s as in the release
run, and its log ended empty, as there. Patience changed nothing else that
the check shows: every proof and run carries the same command, and mutant
11 was again declared hung, 27 s after its run started (28 s in the release
run). The check took 654 s on 3 threads. A bench run with the same copy
(``--only bench``) passed in 98 s with 33.6 s of simulation. The bench's
40 s limit is not printed, so whether patience lengthens it was not seen.
Patience does not decide survivor 1.

3 Proof
-------

The mutant was then proved with the project's equivalence checker::

    make mutant-proof

``scripts/mutant_proof.sh`` applies ``tests/cases/mutant_proof/
edge_error_no_reset.patch`` to a copy of ``rtl/``, which builds the mutant
as the check does. ``tools/rtl_equivalence.sh`` writes both trees as
references for equivalence and proves them equal from reset on. Both
designs leave a reset of four cycles of both clocks together. From then on
every input is free, the two resets included, so a reset that asserts in
mid-line is covered. Only ``scan_en`` and ``scan_mode`` are held at 0.
Registers are not paired, and all 254 output bits and the pins of the 16
macros are compared in every cycle. The pass is an unbounded proof, whose
certificate the checker verified, so no bound has to cover the argument.
Before the proof, the golden tree's gate form is proved against its own
reference, so the mapping that the checker needs for the mutant keeps the
function.

The runs below were made in the branch's build folder on 2 threads. The
mutant of the second row is the case that the proof must reject
(``make mutant-proof-case``). The third was tried to choose that case.

================================  ===============================  ========================
Mutant                            Result                           Time
================================  ===============================  ========================
``edge_error`` never reset        proved, no output changes        44 s (the proof 22 s,
(survivor 1)                                                       37 s of CPU)
``vid_de`` never reset            ``vid_de`` differs in cycle 30,  44 s
(``video_enable_no_reset``)       a core reset in mid-line
``edge_error`` never reset and    undecided                        718 s on 3 threads, no
loaded only in the right pad                                       answer within 900 s
================================  ===============================  ========================

The script reports::

    mutant_proof: edge_error_no_reset changes no output from reset on, proved in 44 s
    mutant_proof: video_enable_no_reset changes an output, found in 44 s
    mutant_proof: the proof rejected video_enable_no_reset, as it must

In the case, ``vid_de`` stays high after the core reset asserts, until the
next core_clk edge loads the inactive value. Two smaller designs, in which
a flag is cleared only by a reset of at least two cycles, were told apart
in the same way by a reset of one cycle in mid-run. The third mutant does
change the pixel error flags, but only after a configuration and a whole
line, and the checker found neither a proof nor a difference within 900 s.
The script counts such an end as undecided (status 2), never as a pass.

4 Result
--------

Survivor 1 changes no output from reset on and is answered by the proof,
without a test. The mutants check keeps counting it as a survivor in any
draw where its own proof runs out of its 20 s, as in r31, and its bars are
met with it (27 of 30 and 16 of 20 caught).

==========  =======  ==================================  ======================================
Survivor    Draw     Before                              Now
==========  =======  ==================================  ======================================
1           all      survives, argued from the RTL       survives in the check, proved to change
                                                         no output (``make mutant-proof``)
==========  =======  ==================================  ======================================

5 Not checked
-------------

The proof holds the scan inputs at their functional values and does not
look for glitches on clocks and resets. It reads the RTL as the synthesis
tool's reference writer does, and not as the mutants check reads it. The
other six survivors of r31 were not put through the proof, although the
script takes any patch. The gate-level runs were not repeated, since
neither the RTL nor the testbench changed.
