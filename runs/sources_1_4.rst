.. ==========================================================================
.. sources_1_4.rst  Release trees derived from rtl/
.. ==========================================================================

Release trees derived from the newest RTL
=========================================

1 Change
--------

Until release 1.3, ``rtl/`` held the frozen RTL of release 1.2, and make
patched a copy of it with ``eco/p3/rtl.patch`` to get release 1.3. The
newest RTL therefore lived only under ``build/``, and a third release would
have stacked a second patch on the copy. ``rtl/`` now holds release 1.3,
byte for byte the copy that the patch made, and every older tree that the
ECO chain starts from is derived from it in a clean checkout, without the
git history.

The releases are listed oldest first in ``RELEASE_CHAIN`` of the
Makefile. The newest tree is a copy of ``rtl/``, and each older tree is
the next newer one with that release's patch reversed. The trees are listed
below.

=======  ========================  =========================================  ===============================
Release  Tree                      Derived from                               Read by
=======  ========================  =========================================  ===============================
1.3      ``build/p3/source/rtl``   ``rtl/``, copied                           ``eco/p3/design.json``, r38
                                                                              synthesis, ``make p3-proof``
1.2      ``build/frc/source/rtl``  the 1.3 tree with ``eco/p3/rtl.patch``     ``$(RTL)``: r37 synthesis,
                                   reversed                                   equivalence, CI flow,
                                                                              ``make p3-proof``, gating and
                                                                              module proofs
=======  ========================  =========================================  ===============================

A release 1.4 adds the line ``1_4:build/p4:eco/p4/rtl.patch`` to the
chain, and the 1.3 tree is then derived from the 1.4 tree. Its manifest
needs one more line in the release table of
``scripts/release_manifest.py`` once the release commit exists.

2 Manifests
-----------

``eco/sources/release_1_2.sha256`` and ``release_1_3.sha256`` hold the
sha256 and path of every file of each tree, 35 files each. They were
written by ``make release-manifests`` (``scripts/release_manifest.py
write``): release 1.2 from ``git show 516d9ad:PATH`` of every file under
``rtl/``, and release 1.3 from ``rtl/`` at 762b59d with that commit's
``eco/p3/rtl.patch`` applied. The writer needs the history, and the check
does not.

Each tree is built beside its place, checked against its manifest and only
then moved into place, so make stops before anything reads a tree with a
missing, extra or changed file. The check also passed on the release 1.3
trees that earlier builds had made by the old rule, apart from their
``applied`` stamp file, which it named as extra.

3 Failing case
--------------

``make release-sources-case`` copies the derived 1.2 tree three times,
changes one byte of ``config_port.sv`` in the first copy
(``tests/cases/release_sources/one_byte.sed``, checked with ``cmp`` to
change exactly one byte), removes ``sync_bit.sv`` from the second and adds
a copy of it to the third. The check must reject each with status 1. It
runs in ``make ci`` and ``make check-cases``, and printed::

    release manifest check rejected the one_byte tree, as it must
    FAIL changed rtl/config_port.sv (sha256 f46bddada1fe, manifest ff2a06319abe)
    release manifest check rejected the missing tree, as it must
    FAIL missing rtl/sync_bit.sv
    release manifest check rejected the extra tree, as it must
    FAIL extra rtl/sync_bit_copy.sv

A one-byte change of ``rtl/sync_bit.sv`` itself stopped ``make
release-sources`` at the 1.3 tree with status 2, and a stray
``rtl/newfile.sv`` stopped it the same way. Both were reverted.

4 Consumers
-----------

The sign-off configurations and the scripts' ``DESIGN`` default name
``design.json``, which names ``rtl/``. The faults now patch ``rtl/`` with
no build step. ``width_check_removed.patch`` was rewritten from
``build/p3/source/rtl/`` paths to ``rtl/``, and the reset check's case
patch was regenerated. Its context still held a response data reset that
the configuration port's clock gating (b219402) had moved, so it had not
applied to release 1.2 either, and ``make reset-check-case`` had stopped
with status 2 since that change. ``make p3-proof`` compares the two derived
trees, and the gating and module proofs take their candidate files from
the 1.2 tree (``GATING_SOURCE``), since they prove release 1.2's clock
gating against release 1.1.

5 Runs
------

The runs were made with the files of commit 85800cc, in the branch's own
build folder, with ``THREADS=4`` for synthesis and layout. ``make final``
started from an empty build folder at 8057c9a, and the later commits change
none of its inputs. The results are listed below.

====================================================  ==============================================  ========
Run                                                   Result                                          Time
====================================================  ==============================================  ========
``make final``                                        r37 ``frc.def`` sha256 83e46668, r38 sha256     3 min 47 s
                                                      882fc68a, both equal byte for byte to the
                                                      reference build
``.ci/run`` (``make ci``)                             passed, 0 make errors                           8 min 1 s
``signoff run --only lock,design,bench``              lock, design, bench PASS, SIGNOFF PARTIAL       90 s
``signoff run --only faults``                         6 of 6 items passed                             297 s
``make p3-proof``                                     whole 147 s, timing controller 29 s,            4 min 10 s
                                                      configuration port 74 s, all proved
``make p3-proof-case``                                rejected                                        25 s
``make bench-sim``, ``make bench-sim-case``           12 passed, case rejected                        37 s, 6 s
``scripts/bench_sim.sh case`` on each fault           all 6 rejected by their named runs              under 10 s each
``scripts/reset_check.sh rtl``, ``reset-check-case``  PASS, case rejected                             1 s each
``make gating-proof-case``                            rejected                                        55 s
``make module-proof-case``                            both cases rejected                             about 20 s
``make check-cases``                                  every case rejected, 0 make errors              4 min 8 s
====================================================  ==============================================  ========

The synthesized netlists of both releases also equal the reference build's.
The r38 GDS differs from the reference only in the date stamps of its
library and structure records, compared record by record. The sign-off
bench reported::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 90 s

In CI the mutants check drew the same six survivors as before, now at
``rtl/`` paths, and the placed netlist was proved equal to the 1.2 tree.

6 Not checked
-------------

``make signoff`` and the raised revision were not run. The full gating,
module and mutant proofs were not run again. The gating and module proofs
still read release 1.1 and its commits from git, so they need the history,
and so does writing a manifest.
