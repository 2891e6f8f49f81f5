Top shift mode and grid
=======================

The first sign-off timing of the routed top passed func and mbist and failed in shift at every
corner. The finish stage, run for the first time on the top, then stopped on a cut-off grid.

Shift-mode misses
-----------------

Sign-off slack at the slow corner, before the fixes::

    recovery  -0.86 ns  spi_cs_n to u_spi_port.transmit_shift[0]$_DFF_NP0_/RESET_B
    setup     -3.99 ns  scan_en to u_spi_port.transmit_shift[6]$_DFF_NP0_/SCE
    output    -9.84 ns  u_spi_port.transmit_shift[31]$_DFF_NP1_/Q to spi_miso
    hold      -2.92 ns  chan_io[20] to g_pair[2].u_pair/scan_in[1]

- The MISO register ran on the falling SCLK edge, which in test mode became the falling core_clk
  edge, 20 ns into the 40 ns shift period. scan_en arrives from the tester 20 ns after the rising
  edge, so its setup had no time at all, and MISO launched half a period late. The register now runs
  on the rising edge of an inverted SCLK (a clock inverter and a second test clock mux), so in test
  mode it shifts on the rising core_clk edge like every other flop.
- The frame reset was selected by logic, which case analysis on test_mode does not cut, so
  spi_cs_n still reached the MISO register's resets in shift. It is now a mux cell.
- MISO's enable was ~spi_cs_n in every mode, a pad-to-pad path that the tester's 20 ns on each side
  leaves no time for. It is held off in test mode, as the channel pads are.
- The layout runs treated the channel pads as asynchronous for hold, also on the branch to the
  partitions' scan inputs. That branch is now timed in the layout runs, which add about 3 ns of
  delay cells there. The same branch is a false path in func and mbist, where scan_en is low.
- The SPI receive flops take core_clk in test mode through the test clock mux, about 1 ns later
  than the other flops, which the layout runs (test_mode low) do not see. A stage after the clock
  tree repairs hold against the shift constraints alone (``flow/elbe_top/shift_hold.tcl``). At a
  margin of 0.1 ns it added 18 buffers and left spi_mosi at -0.16 ns at sign-off (fast corner);
  at 0.3 ns it added 2,145, most of them on scan links that already passed.

Grid
----

The partitions' supply pins are TopMetal1 straps. The top gave them a macro grid with TopMetal2
stripes of its own, which stopped about 26 um inside each partition and never met the core grid::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 4 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The flow had warned since the first top run (PDN-0259), and the landing gate only checked that
each supply pin had a net. The macro grid now only connects TopMetal1 to TopMetal2, and the core
grid's TopMetal2 stripes run on over the partitions. The landing gate runs the grid connectivity
check on VDD and VSS.

Results
-------

Sign-off timing of the top (``signoff run --only slack,electrical,constrained``) at commit 5bc61f2:

=========================  ==================  ==================
Check                      Before              After
=========================  ==================  ==================
setup, worst mode/corner   -3.99 ns (shift)    +0.256 ns (func)
hold, worst mode/corner    -2.92 ns (shift)    +0.016 ns (shift)
recovery                   -0.86 ns (shift)    +0.646 ns (func)
output setup               -9.84 ns (shift)    +0.363 ns (func)
grid connectivity          4 partitions cut    connected
=========================  ==================  ==================

Not met: the electrical check counts 10.39 pF on the 33 bidirectional and three-state pads, whose
tables end at 10 pF (listed in ``signoff/pending``).
