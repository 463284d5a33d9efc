=====================================
FRC block integration notes
=====================================

1 Connection
============

The FRC block is a flat hard macro named ``frc``. It is placed with its
south-west corner against the pixel PLL, whose guard ring takes the
block's keep-out (about 700 x 635 um). The block draws no cells, macros,
rows, grid or wires there.

1.1 Clocks and resets
---------------------

``core_clk`` comes from the output pixel clock (133.33 MHz for the base
revision, 138.5 MHz for the raised one) and enters at the middle of the
south edge. ``cap_clk`` is half the pixel clock of the PLL and enters on
the west edge beside the keep-out. The two clocks are asynchronous.

``core_rst_n`` asserts the core logic asynchronously and is released inside
the block through a synchronizer. ``cap_rst_n`` is sampled on ``cap_clk``,
so it must be held low for at least two edges of a running ``cap_clk``.
Either may be asserted alone. ``core_rst_n`` is also the AXI
interface reset (ARESETn): the interconnect port that the block masters
must be reset with it, or a burst cut by a reset leaves the interconnect
out of step with the block.

1.2 AXI4 master
---------------

The block has no ID, cache, protection, lock or QoS ports. The
interconnect ties them to zero, and the block uses one ID per direction.
The block keeps ``axi_rready`` high outside reset and never issues a read
burst that it cannot take in full, so it never holds a shared DRAM
controller. It expects a write response for every burst and publishes a
frame only after the response of its last burst has returned and the
frame's own end-of-frame measurement has matched the mode entry in use.

1.3 PLL
-------

The PLL multiplies the hsync rate by ``pll_div`` and steps its sampling
phase with ``pll_phase`` (32 steps). ``pll_lock`` may change at any time
and is synchronized inside the block. After reset, and on every mode
change, the block writes ``SAFE_DIVIDER`` to ``pll_div``. Software must
choose that value so that ``cap_clk`` stays below 82.5 MHz at the highest
line rate that any table entry accepts, because the capture logic is
closed only to 12.12 ns. The PLL must drop ``pll_lock`` within one source
frame of a divider change that unlocks it.

1.4 Power
---------

The supply pins are the TopMetal1 straps of the block's grid (VDD and
VSS). TopMetal2 belongs to the chip and is free over the whole block.
The block's static IR drop limit of 3% per rail covers the block's own
grid from its TopMetal1 pins. Any drop in the chip grid above those pins
adds to it, so the chip grid must keep its own share within the chip's
budget.

1.5 Test
--------

The block has full scan with 8 chains. Chains 0 to 5 are clocked by
``core_clk`` and chains 6 and 7 by ``cap_clk``. In shift both clocks run
at 25 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` holds the
internal resets inactive. The SRAM BIST ports are tied inactive inside
the block.

2 Hand-off views
================

The views below are built by ``make handoff`` from a clean checkout for
each revision. They are generated, so none of them is kept in the
repository.

===========================  =========================================================
View                         Content
===========================  =========================================================
GDS                          Merged layout with the kit's cells and SRAM macros
LEF                          Abstract with pins, obstructions and the keep-out
Liberty                      Timing views at the slow, typical and fast corners
Netlist                      Final Verilog netlist with scan
SPEF                         Parasitics at the slow and fast corners
SDC                          Constraints for the ``func`` and ``shift`` modes
===========================  =========================================================
