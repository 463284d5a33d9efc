.. ==========================================================================
.. power_window_r32.rst  Power of r32 over the workload's counted window
.. ==========================================================================

Power of r32 over the counted window
====================================

1 Runs
------

The flow's power step times a routed layout at the typical corner
(1.20 V, 25 C) with its extracted parasitics and the activity of the
workload test run on the layout's own routed netlist. It was run on the
release 1.1 layouts, the base layout r32 at 7.50 ns and the raised
revision's round 1 at 7.22 ns, with the files of commit 3b56f78. RELEASE
stands below for the release build folder::

    make power-window POWER_DB=RELEASE/frc/13_repair.odb POWER_NETLIST=RELEASE/frc/final/frc.v \
        POWER_SPEF=RELEASE/frc/13_repair.parasitics_typ.spef POWER_PERIOD=7.5 \
        POWER_OUT=build/power_window/r32_base POWER_CALIBRATE=RELEASE/signoff/frc
    make power-window POWER_DB=RELEASE/frc_raised/round_1.odb POWER_NETLIST=RELEASE/frc_raised/final/frc.v \
        POWER_SPEF=RELEASE/frc_raised/handoff/frc_typ.spef POWER_PERIOD=7.22 \
        POWER_OUT=build/power_window/r32_raised POWER_CALIBRATE=RELEASE/signoff/frc_raised

The raised round writes no parasitics of its own, so its run reads the
typical SPEF of the raised hand-off views, which the same extraction
writes. Each command ran at 4 threads and took 10 min 20 s (base) and
10 min 39 s (raised). The two simulations took about 5 minutes each, and
the two power steps and breakdowns under half a minute together.

The base command first stopped at the window check, which then wanted the
window file to reach 1 ns past the end figure, while the bench finishes
earlier. The check was widened to the range in section 2 before commit
e74006f, and the base run was repeated with the same recipe. Both
commands were run again at commit 90578f2, the base one into
``build/power_window/r32_base_check``, and gave the same figures in every
table, in 10 min 34 s (base) and 10 min 15 s (raised).

2 Activity and window
---------------------

The workload (``+test=workload``, ``+period_ns`` of the revision, seed 1)
runs on the routed netlist with the kit's cell and macro models, cell
timing off and registers from zero, and ends with BENCH PASS on both
netlists, with one output pixel per cycle and no dropped sample. In the
first raised run the step's own log overwrote the simulation log, which
had the same name until commit d5b7481, and the figures come from the
second run. The simulator writes the time high and the toggle count of
every net of the netlist, and ``scripts/saif_pins.py`` puts each net's
figures onto the cell pins that it joins. This annotates every cell pin
on a net, 192,246 in the base netlist and 192,256 in the raised one, the
counts that sign-off's power check gives.

The window is taken by a second run of the same test, in which the count
starts at the bench's ``workload_start_ns`` and the run stops 1 ns behind
its ``workload_end_ns``, both read from the first run's log. The second
run must print the same two figures, and its file must cover between
end minus start and 1 ns more. The bench finishes 0.75 ns after the end
figure, so the window file of the base run covers 1,200,007.75 ns. The
window times and the bench's ``cycles`` figure are listed below.

==========  ==================  ================  =====================  ========
Revision    workload_start_ns   workload_end_ns   Window activity (ns)   cycles
==========  ==================  ================  =====================  ========
Base        1,350,821           2,550,828         1,200,007.75           340,110
Raised      1,589,205           2,744,426         1,155,221.69           380,114
==========  ==================  ================  =====================  ========

Sign-off's activity run of the base netlist in its own simulator counts
from 1,350,836 to 2,550,813 ns, a window 30 ns shorter, and its bench
counts 340,108 cycles against 340,110 here. The two simulators therefore
do not run the bench exactly alike. The cause was not looked for.

The step deletes the constraints' clocks before it reads the activity. A
defined clock gives every pin of its network two transitions a period,
which counts gated clocks as running and cap_clk at 12.12 ns before lock
(a flop clock pin read 2 / 12.12 ns with the clocks in place), so the pins
keep the simulated rate instead.

3 Calibration against sign-off
------------------------------

Over the whole run the step and sign-off's power check time the same
layout with the same workload. The step is 22% below sign-off, as the
table below gives in mW.

===============  ==========  ==========  ==========  ==========  ==========  ==========
Group            Base step   Base        Difference  Raised      Raised      Difference
                             sign-off                step        sign-off
===============  ==========  ==========  ==========  ==========  ==========  ==========
Clock            11.4863     11.3283     +1.39%      11.8425     11.6793     +1.40%
Sequential       12.6546     22.2807     -43.20%     12.8833     22.9125     -43.77%
Combinational    2.3573      2.3580      -0.03%      2.2012      2.2024      -0.06%
Macros           7.1612      7.1619      -0.01%      6.8624      6.8629      -0.01%
Leakage          0.0150      0.0150      +0.02%      0.0150      0.0150      +0.06%
Total            33.6594     43.1289     -21.96%     33.7893     43.6571     -22.60%
===============  ==========  ==========  ==========  ==========  ==========  ==========

The cause was found on the base layout by changing one input at a time.
``flow/power.tcl`` was run again on the base run's whole-run activity
with ``POWER_SPEF`` set to sign-off's ``parasitics/typ_1p20V_25C.spef``,
and the per-instance files of the step and of sign-off were summed by cell
kind (tree buffers, clock gates, flops, macros, other logic) with a short
script that is not kept.

- Parasitics. With sign-off's own typical SPEF in place of the flow's, the
  step gives 33.4811 mW, and the switching power of the clock buffers is
  6.994 mW in both. The clock group's 0.16 mW is therefore the difference
  between the two extractions.
- Activity and clock activity. With sign-off's SPEF the switching power of
  every kind of cell equals sign-off's to the microwatt (buffers 6.994 mW,
  flops 0.408 mW, other logic 0.702 mW, macros 0.014 mW). The simulated
  activity and sign-off's agree, on the clock nets as well.
- Internal power of the flops. What is left is the flops' internal power,
  12.240 mW against 21.866 mW, with the other cells within 0.02 mW.

The flop ``u_capture.frame_seen$_DFF_PP0_`` (``sg13g2_sdfrbpq_1``) shows
the cause. Its clock pin toggles 1.617e8 times a second in both runs, and
the same pin activity gives 1.769 uW in the router's timing engine and
3.417 uW in OpenROAD reading sign-off's database and SPEF (a short script,
not kept), which is sign-off's instance figure. The cell's clock pin has
conditional internal-power tables (data and output equal, scan, reset) and
one table without a condition, each about 0.0107 pJ a transition at the
pin's slew. One transition's energy at that rate is 1.73 uW, the router's
figure. OpenROAD adds the table without a condition to the conditional
ones, so sign-off counts about two transitions' energy on every flop's
clock pin. The router uses that table only for the states that no
condition covers, which is the usual reading of a table without a
condition beside conditional ones. Sign-off's figure stays the signed-off
one, and the step's figures below are its own, so they compare with each
other and with later runs of the step, not with sign-off's groups.

On sign-off's counting the window would draw about 55.2 mW (base) and
57.5 mW (raised). This is an estimate, not a run. Sign-off's extra energy
is one transition's worth at every flop clock pin, so it grows with the
flops' clock-pin toggles, which the step's pin files give as 2.3% (base)
and 2.8% (raised) more in the window than over the whole run (summed with
the same short script). The whole run's extra of 9.63 and 10.03 mW then
becomes 9.85 and 10.31 mW.

4 Groups
--------

The step's power of both revisions over the whole run and over the
counted window is listed below in mW.

===============  ==========  ==========  ==========  ==========
Group            Base        Base        Raised      Raised
                 whole run   window      whole run   window
===============  ==========  ==========  ==========  ==========
Clock            11.4863     11.7797     11.8425     12.2017
Sequential       12.6546     14.7548     12.8833     15.2942
Combinational    2.3573      4.9040      2.2012      5.0995
Macros           7.1612      13.9555     6.8624      14.5881
Leakage          0.0150      0.0151      0.0150      0.0152
Total            33.6594     45.3940     33.7893     47.1835
===============  ==========  ==========  ==========  ==========

The window draws 35% more than the whole run in the base revision and
40% more in the raised one. The run before the window holds the
configuration, the wait for lock with cap_clk at 13.858 ns and the time
until the bench starts its count, and the macros and the logic draw about
half as much over the whole run as in the window. The clock trees change
little, because most of them run on every cycle in both.

5 Power by unit
---------------

The power of each unit is listed below in mW, with the clock tree buffers
in a row of their own as in ``power_r32.rst``. Each run's ``whole.rpt``
and ``window.rpt`` also hold the ungated register groups and the clock
gates.

=========================  ==========  ==========  ==========  ==========
Unit                       Base        Base        Raised      Raised
                           whole run   window      whole run   window
=========================  ==========  ==========  ==========  ==========
``capture``                1.103       1.505       1.053       1.533
``capture_fifo``           1.556       4.664       1.421       4.939
``timing_controller``      1.144       1.145       1.188       1.190
``frame_buffer``           1.524       2.146       1.523       2.230
``vertical_scaler``        10.905      17.432      10.692      18.109
``horizontal_scaler``      5.398       6.181       5.507       6.420
``raster_generator``       0.348       0.379       0.359       0.393
``config_port``            0.418       0.385       0.437       0.400
Wrappers, synchronizers    0.016       0.017       0.016       0.017
Shared logic               0.012       0.024       0.011       0.025
Clock tree buffers         11.235      11.516      11.583      11.928
Fill, decap, antenna       0.000       0.000       0.000       0.000
Total                      33.659      45.394      33.789      47.184
=========================  ==========  ==========  ==========  ==========

6 Clock tree
------------

The clock power is split into three parts by the rule below.

- Root to gates: every tree buffer above no clock gate that drives another
  buffer, and the share of each leaf buffer above no gate that drives
  clock gates and macros. The charge of a gate's clock pin is switching
  power of the buffer that drives it and falls in this part. The gate's
  internal power at that pin stays with the gate, because the step gives
  power by instance and not by pin (the 120 gates draw 0.251 mW in the
  base whole run).
- Below gates: the clock gates themselves and every buffer below a gate.
- Ungated leaves: the share of each leaf buffer above no gate that drives
  flops.

A leaf buffer drives no other buffer and is shared equally among its
sinks. The split is listed below in mW, and its parts sum to the clock
group. Only the part below the gates grows in the window, by half,
because the gates are open more often there.

================  ==========  ==========  ==========  ==========  =======
Part              Base        Base        Raised      Raised      Cells
                  whole run   window      whole run   window
================  ==========  ==========  ==========  ==========  =======
Root to gates     5.2088      5.2173      5.3812      5.4031      324
Below gates       0.5382      0.8138      0.5315      0.8451      1,736
Ungated leaves    5.7393      5.7486      5.9298      5.9536      943
Total             11.4863     11.7797     11.8425     12.2017     3,003
================  ==========  ==========  ==========  ==========  =======

7 Not run
---------

The step was not run on a layout built from this commit, because the
layout is unchanged since release 1.1, and ``make power-window`` with its
defaults needs ``build/frc`` to hold a finished layout. The failing case
(``make power-window-case``) was run on the release base database, where
the step refused 3 of 192,246 pins annotated. The step's figures were not
put through sign-off's counting of the conditional internal power, so no
window figure on sign-off's scale is given, and sign-off's own power check
was not run with a window. OpenROAD read only 132,568 of the 192,246 pins
from the step's activity file, and that was not followed up. The step
counts no glitches, as cell timing is off, and its switching power agrees
with sign-off's, which counts none either.
