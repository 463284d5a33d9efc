.. ==========================================================================
.. module_proof_1_3.rst  Module proofs of the scalers' filter gating
.. ==========================================================================

Module proofs of the scalers' filter gating
===========================================

1 Harness
---------

Release 1.2 left three gating changes of the scalers without a proof
against release 1.1 (Sign-off and release 1.2 of r37, section 5): the
vertical filter stages' gates (S1), the horizontal filters' live-line
stage chain (S3) and the horizontal scaler's copy of the frame
descriptor. The block-level proof had stayed undecided on each of them. ``make module-proof``
(``scripts/module_proof.sh``) now proves the changed module alone, with the
release's RTL of that module as the golden design.

Each group's tree is release 1.1's ``rtl/`` (commit af67dc6) with only the
commits that made the group applied to it, so one change is judged at a
time. The module is then proved against the release's own module from
reset on. After 4 cycles of ``reset_n`` every input is free in every cycle,
the reset included, and only ``scan_en`` is held at 0. Registers are not
paired, clock gates are read as enables, and every output and the pins of
every macro are compared in every cycle. A control run first proves the
golden tree's gate form against its own reference. Every proof had two
threads and a wall budget of 1,800 s, and an end without a verdict is
counted as undecided, never as a pass.

The groups and the commits that build them are listed below.

====================================  ==================  ======================  ======================================
Group                                 Top                 Commits                 Change
====================================  ==================  ======================  ======================================
``horizontal_s3``                     horizontal scaler   c842973                 S3
``horizontal_copy``                   horizontal scaler   5d45a69                 descriptor copy
``horizontal_s3_copy``                horizontal scaler   c842973, 5d45a69        S3 and the copy
``horizontal_read``                   horizontal scaler   029823c                 coefficient read
``horizontal_unit``                   horizontal scaler   release 1.2 files       S3, copy and coefficient read
``vertical_s1_sample``                vertical scaler     a0bda6d, afc38b9        S1, sample stage alone
``vertical_s1_product``               vertical scaler     a0bda6d, afc38b9        S1, product stage alone
``vertical_s1_pair_sum``              vertical scaler     a0bda6d, afc38b9        S1, pair-sum stage alone
``vertical_s1_total``                 vertical scaler     a0bda6d, afc38b9        S1, total stage alone
``vertical_s1``                       vertical scaler     a0bda6d, afc38b9        S1, all four stages
====================================  ==================  ======================  ======================================

A stage of S1 is proved alone by tying the enables of the other three
stage gates high, so that those stages load on every cycle as in the
release. The two S1 commits together give exactly the release 1.2 files
``vertical_scaler_filter.sv`` and ``vertical_scaler_read.sv``. The groups
with ``_frame_rule``, ``_requested_pixels`` or ``_boxed`` in their names
take the same trees under the conditions of sections 4 to 6, and the
``vertical_filter`` groups take the S1 trees' filter module alone in a
harness (section 6).

2 Runs
------

Every run was made in the branch's build folder, at most three proofs at
a time on six cores (``taskset -c 9-14``), so a time below is that of a
proof that shared six cores with up to two others. The first run used
commit 464cb1f::

    taskset -c 9-14 make module-proof MODULE_GROUPS="vertical_s1 vertical_s1_sample horizontal_s3 \
        horizontal_copy horizontal_s3_copy horizontal_unit horizontal_copy_frame_rule \
        horizontal_s3_copy_frame_rule horizontal_unit_frame_rule vertical_s1_product \
        vertical_s1_pair_sum vertical_s1_total"

The second used commit e95f35a, which added the coefficient read's
groups and the boxed S1 groups::

    taskset -c 9-14 make module-proof MODULE_GROUPS="horizontal_unit_requested_pixels vertical_s1_boxed \
        vertical_s1_sample_boxed horizontal_read horizontal_read_requested_pixels"

The runs of the filter groups are given in section 6.

The case ``tests/cases/module_proof/delay_line_opens_late.patch`` opens the
horizontal delay line with the snapshot enable, one cycle late.
``make module-proof-case`` applied it to the S3 tree, and the proof
rejected it at ``pixel_data[10]``, in 22 s and in 24 s in a later run.

3 Results
---------

The outcome of every group on the two scalers is listed below, and that
of the filter groups in section 6. The time is that of the proof itself,
after the control run.

====================================  ===================================================  ========
Group                                 Outcome                                              Time
====================================  ===================================================  ========
``horizontal_s3``                     proved                                               50 s
``horizontal_copy``                   differs at ``event_underrun``                        3 s
``horizontal_copy_frame_rule``        proved                                               52 s
``horizontal_s3_copy``                differs at ``event_underrun``                        2 s
``horizontal_s3_copy_frame_rule``     proved                                               167 s
``horizontal_read``                   differs at ``pixel_data[11]``                        10 s
``horizontal_read_requested_pixels``  undecided, search ended by the checker               1,677 s
``horizontal_unit``                   differs at ``event_underrun``                        2 s
``horizontal_unit_frame_rule``        differs at ``pixel_data[10]``                        25 s
``horizontal_unit_requested_pixels``  undecided, search ended by the checker               1,678 s
``vertical_s1_sample``                undecided, search ended by the checker               1,682 s
``vertical_s1_product``               undecided, search ended by the checker               1,683 s
``vertical_s1_pair_sum``              undecided, search ended by the checker               1,681 s
``vertical_s1_total``                 undecided, search ended by the checker               1,680 s
``vertical_s1``                       undecided, search ended by the checker               1,685 s
``vertical_s1_sample_boxed``          undecided, search ended by the checker               1,679 s
``vertical_s1_boxed``                 undecided, search ended by the checker               1,681 s
====================================  ===================================================  ========

S3 is proved with free inputs. Since every input sequence is allowed, the
proof covers every sequence that the block's other units can send, so S3
on release 1.1 changes no output of the block, within the limits of
section 7. The checker's pass names its conditions: a start from 4
cycles of reset, registers not paired, ``scan_en`` held at 0, clock gates
read as enables and the coefficient macro compared at its pins. The
checker's own lines of these runs are kept with the tool notes in
``tools/README.rst``.

4 Descriptor copy
-----------------

The copy of the step and the frame flag is clocked only in the cycle
after ``output_frame_start``. With free inputs ``read_frame_valid`` can
change in any cycle, and the release's copy follows it one cycle later
while the new copy holds, so ``event_underrun`` and the shift decision
differ. The checker found such a run in 3 s. It reported the first
difference at ``event_underrun`` and named the new flop
``frame_start_delayed``, which opens the copy's gate, as the cell whose
change would mend it.

The copy is therefore not provable with free inputs. It rests on the port
rule of the scaler that the source frame holds still from the cycle after
``output_frame_start``. In the block, ``read_frame_valid`` and the
descriptor that carries ``read_hstep`` are registers of the frame buffer's
slot logic that load only when ``output_frame_start`` takes a frame
(``frame_buffer_slots.sv``) and clear with the core reset.
``tb/horizontal_scaler_frame_rule.sv`` places such registers in front of
the scaler, loaded from free inputs, with every other input still free.
Under that harness the copy is proved in 52 s, and S3 with the copy in
167 s. That the frame buffer keeps the rule was read from its RTL and is
not proved.

5 Coefficient read
------------------

The coefficient read (commit 029823c) drops the macro read for a request
outside a live line, so the macro's ``A_MEN`` differs from the release, as
intended. ``tools/tie_box_pin.py`` ties that pin to 0 on both sides, which
takes it out of the comparison, and every other pin and output is still
compared. The whole unit then differs at ``event_underrun`` through the
copy (section 4), and with the frame rule at ``pixel_data[10]``, where the
checker named the new ``coefficient_read`` condition as the suspect.

The read alone (``horizontal_read``) differs at ``pixel_data[11]`` in
10 s, so the difference comes from the read and not from S3 or the copy.
The filter output is compared in every cycle, also in cycles that carry no
requested pixel. The reading of the RTL is that in such a cycle the
substitution flag can be low, between a line start and its first request
for instance, so that ``pixel_data`` shows a sum of products made with
the last coefficient word read. The release reads a word for every
request and the new RTL only for a request of a live line, so the two can
show different sums there. The raster generator samples ``pixel_data``
only PIXEL_LATENCY cycles after a ``pixel_request`` and sends zero
otherwise. The waves that the checker wrote could not be read cycle by
cycle against the RTL, so the cycle of the difference was not confirmed
from them.

A random simulation in the team's simulator, with a testbench kept
outside the repository, drove release 1.1's scaler and the one with the
read alone side by side, with behavioural models of the clock gate cell
and the coefficient macro. Its inputs kept the scaler's port rules and the
frame rule, and every output was compared in every cycle. The results
are listed below. The third row's read condition drops the read of
every other coefficient phase, to show that the comparison sees a wrong
sampled pixel.

=====================  ==========  =======================  =====================  ==================
RTL against 1.1        Cycles      Unsubstituted sampled    Sampled pixels differ  Unsampled differ
=====================  ==========  =======================  =====================  ==================
read, seed 1           300,000     17,519                   0                      27,452
read, seeds 2 and 3    600,000     not counted              0                      58,817
read, half the reads   100,000     5,461                    2,423                  11,273
=====================  ==========  =======================  =====================  ==================

The simulation is no proof, and it is not counted as one.

``tb/horizontal_scaler_requested_pixels.sv`` shows ``pixel_data`` only in
the cycles that the raster generator samples, and keeps the frame rule.
Under it neither the whole unit nor the read alone was decided
(1,678 s and 1,677 s). In both the checker found no run in which the
designs part, and its search for a relation between the registers used up
its share of the budget.

The coefficient read, and with it the release 1.2 horizontal scaler as a
whole, therefore stays unproved. The part of the unit without the read,
S3 and the copy, is proved under the frame rule (section 4).

A proof with the pin tied would still not cover the macro pin itself:
that the macro does nothing while ``A_MEN`` is low rests on the macro
datasheet's operation table. The macro's read data is a shared free value
in both designs, so such a proof also takes it that no register of the new
RTL loads the read data after a dropped read. The only such register is the
coefficient register, whose gate opens with ``read_valid``, one cycle
after the scaler's own macro enable.

6 S1
----

No S1 group on the vertical scaler was decided. Each stage alone and all
four stages together ended undecided at about 1,680 s of the 1,800 s
budget, when the checker's search for a relation between the registers
used up its share. For all four stages it reported 972 compare points
that rest on registers without a partner, the gated stages, and no run in
which the designs part.

A gated stage equals the release's stage only together with a second fact:
while a stage's enable is low, its input still equals the value that the
release's stage loaded one cycle before, because neither the read word nor
the pair select moved. That is a relation between a register and a
function of other registers, which the search did not find even for the
sample stage alone. To shrink the problem, the line fetch and the sample
FIFO, which S1 does not change, were made boxes in the ``_boxed`` groups
(``PROOF_BOXES``), which compares their pins in every cycle and so proves
more, not less. Both boxed groups, the sample stage alone and all four
stages, ended undecided in the same way, at 1,679 s and 1,681 s.

The ``vertical_filter`` groups prove the filter module alone inside
``tb/vertical_scaler_filter_moves.sv``. There the samples come from a
register that loads a free value only while ``sample_move`` is high, and
the harness builds the stage chain from ``sample_move`` and
``coefficient_load`` exactly as the read sequence builds ``stage_moved``
from ``read_data_load | pair_active`` and the filter load. In the vertical
scaler the filter's samples are the line ports' read words selected by the
pair select, and these move only after a cycle of ``read_data_load`` or
``pair_active`` (``vertical_scaler_line_port.sv``,
``vertical_scaler_read.sv``), so the harness drives the filter as the
scaler does. The release's filter has no ``stage_load`` port, so its copy
of the harness leaves that connection out. The harness's rule was read
from the RTL and is not proved.

==============================  ====================================  ==========================
Group                           Outcome                               Time
==============================  ====================================  ==========================
``vertical_filter_sample``      proved                                47 s
``vertical_filter_product``     undecided, search ended by the        1,560 s
                                checker
``vertical_filter_pair_sum``    undecided, search ended by the        1,505 s
                                checker
``vertical_filter_total``       undecided, search ended by the        1,504 s
                                checker
``vertical_filter``             undecided, search ended by the        1,560 s
                                checker
==============================  ====================================  ==========================

The sample stage's gate is proved in this form. The relation that a later
stage needs runs through the multipliers or adders in front of it, and
none of the three later stages, alone or with the others, was decided.
``vertical_filter_sample`` ran as ``make module-proof
MODULE_GROUPS=vertical_filter_sample`` at commit cf3f287, and
``vertical_filter_pair_sum`` and ``vertical_filter_total`` together at
commit bad5543. ``vertical_filter_product`` and ``vertical_filter``
were run on the same trees and harness by a direct call of
``tools/rtl_equivalence.sh`` with the same settings, before these groups
were added to the script. ``make module-proof-case`` also applies
``sample_gate_opens_late.patch``, which opens the sample stage with the
product enable, and the filter proof rejected it in 1 s at ``result[10]``.
S1 as a whole rests, as before, on the bench, the gate-level runs and the
mutants.

7 Coverage of a free-input proof
--------------------------------

A proof with free inputs holds for every input sequence, so it holds for
the sequences that the rest of the block produces, and it needs no proof
of the other units. It covers the module's outputs and macro pins in
every cycle from a reset on, resets in mid-run included. It does not
cover the scan mode, timing, the clock gate cells' own behaviour, since a
gate is read as an enable, or glitches on clocks and resets beyond the
checker's control rule, which is a best-effort guard. A module that differs with free inputs may still change no
output of the block, as the descriptor copy shows, and then a harness must
state the rule that the block keeps. Such a proof is weaker, and covers
the block only as far as the rule holds, as for the frame rule (section
4) and the filter harness (section 6).

8 Not checked
-------------

The frame buffer's part in the frame rule, the raster generator's
sampling of ``pixel_data`` and the line ports' part in the filter harness
were read from the RTL and not proved. S1 stays undecided at the block's
ports and on the vertical scaler alone, and only its sample stage is
proved, on the filter harness. The S2 groups of the vertical scaler and
the other units were not run again. The release 1.2
record gives a free-input proof of the copy in 20 s from a harness that
was not kept; with every input free the copy differs (section 4), so that
figure is not confirmed by this harness.
