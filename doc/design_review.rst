=====================================
FRC block design review
=====================================

1 Result
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits with errors
and mode changes, and the budgets. Each fault below was shown with a
failing case, and the plan was fixed. No requirement was eased. The last
column names the testbench run (``+test=NAME``) or the layout run that
covers the fault. Faults R8 to R10 are layout faults, covered by the
layout runs recorded in ``runs/``.

=====  ========  ===========================================================  ===========================================================  ==================================
ID     Severity  Failing case                                                 Fix                                                          Test or run
=====  ========  ===========================================================  ===========================================================  ==================================
R1     high      ``cap_rst_n`` pulses at write pointer 200, read pointer      Each reset is also synchronized into the other domain and    ``resets``
                 190: the Gray write pointer clears four bits at once, the    resets that FIFO side with its pointer synchronizers. The
                 core side sees 322 words and re-reads stale words            frame in progress is dropped.
R2     high      A core reset with 7 of 16 W beats sent and 8 read bursts     ``core_rst_n`` is the AXI interface reset (ARESETn). Every   ``resets``, AXI reset assertion
                 open: WLAST is off by 9 after release and 128 stale R        AXI valid and ready output is low in reset.
                 beats fill the new frame
R3     high      Publication and output frame start in one cycle give         W is chosen only at publication, abort or reset, and held.   ``slot_collision``, ``make model``
                 R = W and overwrite the displayed slot                       In a shared cycle the take is applied first, then the
                                                                              publication.
R4     high      A mode change to a faster line rate overclocks cap_clk to    The controller writes a safe divider at the first period     ``mode_change``
                 100 MHz with the old divider and corrupts the FIFO pointer   outside the window or when ``pll_lock`` falls, holds
                                                                              capture idle, and flushes both FIFO sides before resuming.
R5     high      The reader repeats an old-mode slot with new scale steps     Each slot carries a descriptor loaded at output frame        ``mode_change``
                 and reads stale DRAM                                         start. Background is shown until a new-mode frame.
R6     medium    Lines per frame counted across two synchronizers read 1065   Lines, widths, polarities and edges are counted on cap_clk   ``sync_coincident``
                 or 1067 about once in 75 frames                              and cross once per frame as a qualified bus.
R7     medium    The Gray read-pointer bound of one destination period        Every crossing is bounded by one core_clk period in both     CI constraint check, full sign-off
                 (12.12 ns) exceeds its 7.22 ns source period                 directions.
R8     medium    The turned FIFO macros (137 x 703 um) do not fit stacked,    A turned facing pair with a 70 um channel, the ADC bus on    First placement, sign-off macros
                 and their Metal4 supply pins get no vias from Metal5         Metal5, supply pins joined from TopMetal1 via stacks.        and grid checks
R9     medium    Utilization over the core less the keep-out (54%) reads      Utilization is defined over the core less the keep-out and   CI floorplan check
                 48.5% in the sign-off figure                                 measured by a project script.
R10    medium    24 multipliers need 71% of a 240 um strip, and the           A 320 um strip, the last adder level below the bank, and     First placement, strip density and
                 coefficient macro across its mouth blocks every route        the coefficient macro beside the mouth.                      overflow at the mouth
R11    medium    Read bursts issued without room hold ``axi_rready`` low      A read burst is issued only when the line buffers can take   Assertion in every run
                 and can stall a shared DRAM controller                       all of its beats.
=====  ========  ===========================================================  ===========================================================  ==================================

The review also corrected three figures without a fault: the SRAM read
path is 5.67 ns with the 5% derate (about 1.0 ns left at 7.22 ns), SRAM
input hold reaches 1.38 ns at the slow corner, and core_clk has 16 macro
clock pins.
