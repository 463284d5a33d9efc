.. ==========================================================================
.. power_r32.rst  Power breakdown of release 1.1
.. ==========================================================================

Power breakdown of r32
======================

1 Runs
------

The figures below come from the release 1.1 sign-off runs of commit
af67dc6 (``signoff_r32.rst``): the base layout r32 at 7.50 ns and the
raised revision's round 1 on it at 7.22 ns, on the workload of release
1.1 in mode func at the typical corner. ``scripts/power_units.py`` split
each run's per-instance power with the routed netlist of the same run, as
``power_r31.rst`` describes::

    FLAGS="--groups 6 --sum u_vertical_scaler.u_filter_ --sum u_horizontal_scaler.u_filter_"
    make power-units POWER_SIGNOFF=RELEASE/signoff/frc POWER_NETLIST=RELEASE/frc/final/frc.v \
        POWER_FLAGS="$FLAGS"
    make power-units POWER_SIGNOFF=RELEASE/signoff/frc_raised POWER_NETLIST=RELEASE/frc_raised/final/frc.v \
        POWER_FLAGS="$FLAGS"

The workload of release 1.1 is shorter and runs more of its time at the
locked capture clock (``bench_r31.rst``), so the figures are 0.6 mW (base)
and 0.1 mW (raised) above those of release 1.0 with the same RTL.

2 Groups
--------

The per-instance sums agree with sign-off's groups to 0.0000% in both
runs (mW).

===============  ==========  ==========
Group            Base        Raised
===============  ==========  ==========
Clock            11.3283     11.6793
Sequential       22.2807     22.9125
Combinational    2.3580      2.2024
Macros           7.1619      6.8629
Leakage          0.0150      0.0150
Total            43.1289     43.6571
===============  ==========  ==========

3 Power by unit
---------------

The power of each unit is listed below in mW, with the clock tree
buffers, fill and the cells that no unit owns in rows of their own.

=======================  ==========  ===========  ==========  ======  ============  ======
Unit                     Base flops  Base macros  Base total  Share   Raised total  Share
=======================  ==========  ===========  ==========  ======  ============  ======
``capture``              1.606       0.000        1.745       4.0%    1.671         3.8%
``capture_fifo``         1.002       0.872        1.951       4.5%    1.837         4.2%
``timing_controller``    2.159       0.000        2.174       5.0%    2.246         5.1%
``frame_buffer``         2.354       0.000        2.536       5.9%    2.570         5.9%
``vertical_scaler``      9.189       4.149        14.945      34.7%   14.937        34.2%
``horizontal_scaler``    4.904       2.141        7.446       17.3%   7.675         17.6%
``raster_generator``     0.532       0.000        0.565       1.3%    0.584         1.3%
``config_port``          0.504       0.000        0.650       1.5%    0.678         1.6%
Wrappers, synchronizers  0.031       0.000        0.031       0.1%    0.032         0.1%
Shared logic             0.000       0.000        0.012       0.0%    0.011         0.0%
Clock tree buffers       0.000       0.000        11.075      25.7%   11.417        26.2%
Fill, decap, antenna     0.000       0.000        0.000       0.0%    0.000         0.0%
Unloaded cells           0.000       0.000        0.000       0.0%    0.000         0.0%
Total                    22.281      7.162        43.129      100.0%  43.657        100.0%
=======================  ==========  ===========  ==========  ======  ============  ======

4 Clock gating
--------------

Of the 8,366 flops, 3,942 are clocked on every cycle without a clock gate
in both revisions. They draw 20.94 mW in the base revision (21.65 mW
raised) and their leaf clock buffers another 5.65 mW (5.84 mW); the 1,874
of them whose data changes in fewer than 1% of cycles draw 9.58 mW
(1,886 and 9.98 mW raised). Of the 120 clock gates, 24 are open in more
cycles than the data below them changes (21 in the raised revision), and
the 1,457 flops below them draw 0.70 mW (1,337 and 0.66 mW raised). The per-unit tables and register
groups are in each run's report of the command above.

5 Savings
---------

The five largest savings named in ``power_r31.rst`` (section 6.2) stand
on r32, since the RTL and the clock gates are those of r31: gating the
vertical filter pipelines with their samples' valid, the vertical scaler's
quiet registers, the horizontal filter pipelines with active video, and
the timing controller's and the frame buffer's quiet registers. Their
estimates there were made on the figures of release 1.0 and were not
worked again on these; the quiet flops' power moved by under 1% between
the two. None is tried in this release.
