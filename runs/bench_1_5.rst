.. ==========================================================================
.. bench_1_5.rst  Testbench runs at the fast grade's core period
.. ==========================================================================

Testbench at core_clk 6.734 ns
==============================

1 Runs
------

Release 1.5 adds a fast grade at core_clk 6.734 ns (148.5 MHz), with
release 1.4's RTL and cap_clk at 12.12 ns. The testbench takes the core
period from ``+period_ns``. Every run of ``design.json`` was made in the
team's simulator with ``scripts/bench_sim.sh rtl``, reading a copy of
``design.json`` under ``build/`` whose first clock period is 7.50, 7.22 or
6.734 ns, four runs at a time::

    DESIGN=build/design_6.734.json scripts/bench_sim.sh rtl

The first set was run at commit 212f5fd. The file list of that script
then placed the kit's cell models ahead of the bench, and the runs at
6.734 ns ran at 6.740 ns (section 3). The second set was run at commit
c50995c, which lists the kit's models last. The table below gives the
verdict of each run, with the number of errors of a failing run.

================  =======  =======  ==============  ==============
Run               7.50 ns  7.22 ns  6.734 ns, ran   6.734 ns
                                    at 6.740 ns
================  =======  =======  ==============  ==============
workload          pass     pass     FAIL (5)        FAIL (4)
resets            pass     pass     pass            pass
mode_change       pass     pass     pass            pass
sync_coincident   pass     pass     pass            pass
slot_collision    pass     pass     pass            pass
errors            pass     pass     pass            pass
config            pass     pass     pass            pass
irregular         pass     pass     pass            pass
same_rate         pass     pass     FAIL (3)        FAIL (3)
pll_relock        pass     pass     pass            pass
burst_abort       pass     pass     pass            pass
overspeed         pass     pass     pass            pass
================  =======  =======  ==============  ==============

At 7.50 and 7.22 ns both sets gave the same cycles and end time in every
run. The twelve runs took 21 to 31 s of wall time per set.

The errors of the two failing runs at 6.734 ns were::

    [1114.0 ns] ERROR: case workload lists hsync period 1847, the testbench derives 1980   (4 times)
    [2236203.0 ns] ERROR: the model gives vga_640x480_fast an hsync period of 761 cycles, the testbench 815
    [2236486.0 ns] ERROR: the model gives sd_720x480_fast an hsync period of 761 cycles, the testbench 815
    [2374055.0 ns] ERROR: vga_640x480_fast: no lock at divider 800 of vga_640x480_fast

At 6.740 ns the workload also gave::

    [2207603.0 ns] ERROR: MEAS_HSYNC_PERIOD is 1978, expected about 1980

2 Causes
--------

Each distinct error is listed below with its class: (a) a testbench
expectation that holds only at 7.50 and 7.22 ns, (b) a behaviour of the
block at 6.734 ns that the specification allows, or (c) a design fault.
No error is of class (b) or (c).

=================================  =====  ==========================================
Error                              Class  Cause
=================================  =====  ==========================================
Workload case lists period 1847    (a)    ``frc_tb.sv`` line 259 takes the case's
                                          ``hperiod_722`` at every period under
                                          7.4 ns
``MEAS_HSYNC_PERIOD`` is 1978      (a)    The core clock ran at 6.740 ns, because
                                          the half period of line 24 was rounded
                                          to the kit models' 10 ps
Model gives period 761 (twice)     (a)    ``frc_tb.sv`` line 2332 gives the key
                                          suffix ``722`` at every period under
                                          7.4 ns
No lock at divider 800             (a)    Follows from the previous error
=================================  =====  ==========================================

2.1 Listed hsync period
~~~~~~~~~~~~~~~~~~~~~~~

``write_mode_entry`` compares the case file's period for the core period
in use with its own derivation, ``int'(2200 x 6.060 / 6.734)`` = 1980.
The workload case lists 1778 for 7.50 ns and 1847 for 7.22 ns, as the
model writes them (``CORE_PERIODS_PS`` of ``model/make_cases.py``), and
line 259 picks the 7.22 ns value for any period under 7.4 ns. The check
fires once for each of entries 0 to 3. Line 262 programs the derived
value into ``MODE_HPERIOD``, so the block is given 1980, which is the
model's ``core_cycles(2200, 6060, 6734)``, and capture ran on that entry.

2.2 Measured hsync period
~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification (section 4.3) measures the hsync period in
core cycles between active edges of one synchronized copy of hsync. In
the RTL, ``capture`` registers ``adc_hsync`` on cap_clk in a port
register without reset and passes it out as ``hsync_level``.
``timing_controller_period`` takes it through a two-stage ``sync_bit`` on
core_clk and one more register (``hsync_last``). An active edge is a
change of the synchronized copy to the measured polarity. The counter is
set to 1 at each active edge and counts every core cycle, and at the next
active edge the period register is loaded with the count. The count is
therefore the number of core cycles between two detected edges, and
``MEAS_HSYNC_PERIOD`` is the period of the last line, renewed at every
line. Both edges pass the same synchronizer, so its delay cancels, and
the count is the floor or the ceiling of the edge spacing over the core
period.

The edge spacing is exact in the bench. With ``pll_div`` at 2200 the PLL
model places every cap_clk rise on the source's pair grid (origin plus
k x 12,120 ps plus 3,030 ps), and the ADC source's line is 2200 pixels of
6,060 ps, or 1,100 cap_clk periods (13,332 ns). A copy of the bench under
``build/`` with a bound probe on ``timing_controller_period`` printed
every rise of ``hsync_level``, and 154 of 184 were 13,332.000 ns apart.
The others fell while the safe divider (13,858 ps) was in force and at
the lock.

The core clock was not 6.734 ns. ``frc_tb.sv`` sets no timescale, and the
simulator's ``--timescale 1ns/1ps`` only applies to files without one.
The kit's cell models set ``timescale 1ns/10ps`` and were listed ahead
of the bench, so the directive carried over, and line 24 waited
``#(6.734 / 2.0)`` as 3.37 ns. The bench's own times confirm it. The
workload ended at 2,561,925.0 ns after 380,107 cycles (6.7400 ns a cycle),
and the probe printed active edges 13,331.720 ns apart, which is 1978
cycles of 6.740 ns. At 7.50 and 7.22 ns the half periods (3.75 and
3.61 ns) are multiples of 10 ps, so the fault did not show there.

The arithmetic for both clocks is given below, with the updates of the
period register that the probe printed over the whole workload run.

============  ===================  ===========  =====================================
Core period   13,332 ns / period   Model value  Register updates
============  ===================  ===========  =====================================
6.740 ns      1978.04              1978         172 x 1978, 6 x 1979, 1 x 1977,
                                                1 x 1980
6.734 ns      1979.80              1980         142 x 1980, 37 x 1979, 1 x 1982
============  ===================  ===========  =====================================

At 6.740 ns a line takes 1979 cycles once in 24 lines, and 1979 came every
24 lines after the lock. At 6.734 ns it takes 1979 at one line in five.
The odd values (1977, 1980 and 1982) fell while the safe divider was in
force. The model value is ``core_cycles`` of
``model/frc_model.py``, the nominal period rounded to the nearest.

``check_measurements`` (line 596) accepts ``period - 1`` to
``period + 2`` around the nominal value rounded to the nearest. For an
exact clock the register is the floor or the ceiling of the spacing, so
it always lies within one cycle of the rounded value, and the window is
right. It failed because line 596 computes the expectation from the
plusarg, not from the clock that ran. Both values lie inside the block's
own match window of ``(1980 >> 8) + (1980 >> 10)`` = 8 cycles.

The fix is in ``scripts/bench_sim.sh``, which now lists the kit's models
after the design and bench files (commit c50995c). The bench files keep
the simulator's 1 ps, and the runs at 6.734 ns end at 6.7340 ns a cycle.
The workload then reads 1979 or 1980, and this error is gone.

2.3 Width pair of same_rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_width_entry`` takes the pair's period, width and tolerance from
``tests/cases/mode_width/modes.txt`` under the suffix of ``core_suffix``,
which line 2332 returns as ``722`` for every period under 7.4 ns. The
first mode's line is 800 pixels of 6,864 ps (5,491.2 ns), 815.4 cycles at
6.734 ns, and the file gives 761 for 7.22 ns. The bench reports the
difference for both modes and then writes the model's 761 into
``MODE_HPERIOD``. That entry's window is 761 +/- 2 cycles, the block
counts 815 or 816 cycles a line, no entry matches, and ``pll_div`` never
reaches 800.
The run stops at that point, so the width-set steps, the change in the
last line (design review W2), the change in the vertical blanking and
the stopped syncs were not run at 6.734 ns with the locked files.

2.4 Runs with the model's values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see whether the class (a) errors hide anything, ``make_cases.py``'s
functions were run with a core period of 6,734 ps, and a copy of
``tests/cases`` under ``build/`` had its 7.22 ns keys replaced by the
values below. The bench files were left as they are and run from that
folder at 6.734 ns, with the kit's models listed last. This is a
diagnostic, not a project check, because the keys keep the name of the
7.22 ns values. The table below gives the model's values.

===============================  =======  ========
Key                              7.22 ns  6.734 ns
===============================  =======  ========
``hperiod`` workload, identity   1847     1980
``hperiod`` small                671      720
``hperiod`` offsets              886      950
Width pair period, both modes    761      815
Width, 640x480 and 720x480       91, 55   98, 59
Tolerance ``T``                  7        8
Loss after the last-line change  530      569
===============================  =======  ========

The match and loss verdicts of the pair are the same at both periods.
All twelve runs passed. In same_rate the last-line change of design
review W2 gave the safe divider 576 cycles after the change (model 569,
``T`` 8), and the active-line and blanking changes gave it after 106
cycles. So no behaviour of the block at 6.734 ns was found that the
specification does not allow.

3 Fast grade workload
---------------------

``make bench-fast`` (``scripts/bench_fast.py``) runs the workload at the
core_clk period of ``signoff/frc_fast.limits.toml`` through
``scripts/bench_sim.sh`` and judges its log. The bounds are the goals of
that file, a backlog of at most the FIFO's 256 words, and a core period
within 0.0005 ns of 6.734 ns, taken as the time of the log's last line
over its cycles. It runs the case ``workload_fast``, which
``model/make_cases.py`` writes as the workload case with its hsync
period listed at 6.734 ns under the key that the bench reads below
7.4 ns, so no bench error is accepted. The first form of the script ran
the locked workload case and accepted the listed period of section 2.1
by its exact text. ``make bench-fast-case`` gives it five
logs in ``tests/cases/bench_fast/``, and each was rejected with status 1
on the bound that it misses (the real run at 6.740 ns on its period).

The figures of the workload before and after the fix of the file list are
given below, from ``build/bench_sim/rtl`` at commits 212f5fd and c50995c
and from ``make bench-fast`` at commit 539f2ed.

==============================  ============  =====================
Figure                          Ran 6.740 ns  6.734 ns
==============================  ============  =====================
Core period from the log        6.74001 ns    6.73401 ns
Output pixels per cycle         1.000000      1.000000
Capture dropped samples         0             0
FIFO backlog (of 256 words)     238           237
Longest write stall             408 cycles    408 cycles
Cycles                          380,107       380,107
Bench verdict                   FAIL (5)      FAIL (4), listed period only
Wall time of ``bench-fast``                   14.0 to 20.4 s
==============================  ============  =====================

At 7.50 and 7.22 ns the same run gives 1.000000 pixels per cycle, 0
dropped samples and a backlog of 238 words. ``make bench-fast`` on the
case ``workload_fast`` (commit after c091944) printed::

    core_clk period           6.73401 ns              6.734 ns        pass
    output pixels per cycle   1.000000                >= 1.0          pass
    capture dropped samples   0                       <= 0            pass
    FIFO backlog              237 words               <= 256 words    pass
    bench errors              0                       0               pass
    bench_fast: PASS

The sign-off power step of the fast grade runs the same case
(``test=workload +period_ns=6.734 +case=workload_fast``) on the routed
netlist, and passed there.

The wall times include the simulator's build of the bench and were taken
on a machine with other work running (load average about 5). Three runs
took 14.0, 15.1 and 20.4 s.

4 Open
------

- The locked bench still fails workload and same_rate at 6.734 ns. Both
  need a core period of 6.734 ns in the cases that ``make_cases.py``
  writes and in lines 259 and 2332 of ``frc_tb.sv``, which are locked.
- The sign-off command's bench runs at design.json's 7.50 ns. Its power
  step runs the workload at 6.734 ns on the routed netlist, and there the
  locked case's listed period failed the run until it read
  ``workload_fast``. Whether its simulator gives the bench 1 ps was not
  checked beyond that run's pass.
- ``scripts/power_activity.sh`` lists the kit's models ahead of the bench
  as well, so a workload activity run at 6.734 ns would run at 6.740 ns,
  and its check would reject the run on the errors of section 2.1. It was
  neither changed nor run, because it needs a routed netlist, and no
  layout stage was run for this record.
- No gate-level run and no Verilator run was made at 6.734 ns.
- ``scripts/bench_sim.sh`` ended with status 2 where a run failed, since
  its last test stood under the error trap. It now ends with status 1
  (commit b2197c7).
