Own checks, reply loop and die GDS
==================================

The project's own checks ran for the first time on the routed levels: flat timing, IR drop with
MBIST activity, grid currents, TopMetal2 spacing, latency with pad timing and the die's density.
Two of them failed on the design and led to changes. Figures are from the layouts at commit
85123d0 with the partition's late synchronizer clock (partition and top rebuilt at 16:43 and
17:05).

Flat timing
-----------

``make flat-timing`` links the routed partition into the routed top and reads each instance's
parasitics. Its first run, on the 15:38 top, failed in three modes::

    func  slow  setup  -1.448 ns  8 ends   chan_io[4k] through scan_in to the first chain flop (SCD)
    shift slow  setup  -6.769 ns           spi_cs_n to spi_miso (enable)
    shift slow  hold   -2.458 ns  40 ends  chan_io and trig_in to the first synchronizer stages
    shift slow  recov. -0.499 ns  144 ends rst_n to the image collars

- The hold cells that shift mode needs on the scan inputs made the functional path from the pads
  through ``scan_in`` miss the 8 ns bus bound. With scan_en low it is no path at all, so func and
  mbist now declare it false.
- MISO's enable was a pad-to-pad path through ``spi_cs_n``. It is held off in test mode
  (run record *Top shift mode and grid*).
- A synchronizer's first stage captures an asynchronous pad, so its hold in shift has no meaning
  for the patterns. Those paths are false for hold in shift. The hold check from the pads to the
  scan inputs stays.
- The rst_n recovery miss came from a layout whose reset tree at the top was slower. On the
  current layout it passes (+0.26 ns), but the two levels still share one 8 ns bound without a
  split between them (shift slow setup +0.015 ns at an image collar's reset flop).

Reply loop
----------

``make latency`` adds the pad timing of the routed top to the testbench's cycle counts. The first
run gave 56.83 ns against 56 ns. The specification's budget took 2.5 ns of capture insertion,
but the tree gives about 0.85 ns at the partition pin. The first stage of each channel pad
synchronizer now takes its clock through two delay cells, about 1.2 ns late at the slow corner
(a timing offset in the partition's sign-off configuration). Its input is asynchronous and the
second stage keeps a full cycle.

IR drop, currents, spacing and density
--------------------------------------

- The first top IR run stopped because all four partitions were cut off from the top's grid
  (run record *Top shift mode and grid*). After the grid fix it counted 1,026 resistors of the pad cells' own rails as
  unmatched, which the check now leaves to the kit, like the macros.
- The die GDS takes the kit's seal ring and fill in its top cell (``make die-gds``), 8 minutes.
  Alone, the partition's Metal2 to Metal5 lay at 11 to 17%, under the 25% window minimum. The top's
  metal fill runs over the partitions, so no fill step is needed at the partition.

Results
-------

==================================  ===========================  ==============================
Check                               Before                       After
==================================  ===========================  ==============================
Flat timing, worst setup            -6.769 ns (shift slow)       +0.015 ns (shift slow)
Flat timing, worst hold             -2.458 ns (shift slow)       +0.094 ns (func fast)
Reply loop, slow corner             56.83 ns (limit 56.0)        55.82 ns
Trigger, E0 to trig_out             80.29 ns (limit 96.0)        81.05 ns
IR drop, top (2% share)             not solved (grid cut off)    VDD 1.25%, VSS 1.02%
IR drop, partition (1% share)       VDD 0.23%, VSS 0.35%         VDD 0.23%, VSS 0.39%
Worst current against LEF limit     0.83 (partition vias)        0.87 (partition vias)
TopMetal2 spacing (5 um, TM2.bR)    not run                      no violation, closest 5.000 um
Density, die                        Activ 30.5%, Metal2 13.5%    Activ 38.0%, Metal2 36.3%
==================================  ===========================  ==============================

Not covered: the fast corner in the IR check, current inside the SRAMs and pad cells, and a
current limit for the supply pads, which the kit does not state. One north VDD pad and one north
VSS pad carry no current in the IR check's assignment of strap ends to the nearest pad; whether
they join the ring was not traced.
