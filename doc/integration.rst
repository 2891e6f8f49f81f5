=================
Integration notes
=================

The chip is integrated from one hardened partition, ``channel_pair``, placed
four times in the corners of the core, and the top level ``elbe_top``, which
owns the pad ring, the band through the middle of the core and the two plain
channels. The partition is built and signed off on its own and enters the
top as a macro. Port and register behaviour is specified in *Interface*, and
the budgets and floorplan in *Elbe-BAE specification*.


Partition
=========

Views
-----

The views are taken from the routed partition after its ECO stage, so the
top sees the repaired netlist. The partition build hands these to the top:

- LEF abstract with pins on the west edge (pads) and the south edge (band) in
  R0, routing obstructions on Metal1 to Metal5 and supply pins on TopMetal1.
- One timing view per corner (fast, typical and slow at 1.08 V, 125 C), with
  the clock insertion delay of ``clk``. The views use the layout constraints,
  which leave ``scan_en`` and the BIST enables free and hold ``test_mode``
  low. The first stage of each
  channel pad synchronizer is clocked about 1.2 ns late, so ``pad_in`` shows
  a setup of -1.5 to -2.1 ns in the slow view.
- The gate-level netlist, with the scan chains stitched, and SPEF for flat
  timing across both levels (see *Hand-off views*).

Each timing view is written in a session of its own. With several corners
loaded in one session, the fast view took the slow clock-to-output. The
``set_driving_cell`` lines are removed from the partition SDC before the views
are written, because they name the slow library and would enter every arc.

The LEF states each pin's antenna areas. The top puts a diode beside each
partition input on the band side and beside each top gate that a partition
output drives. It has no rows between the pad ring and a partition's pad
edge, so the partition protects its ten pad-side inputs (``pad_in`` and
``scan_in``) itself, with a diode beside each pin; the LEF gives it as the
pin's diffusion area. Without it, one channel pad net missed the cumulative
antenna ratio at the top (269 against 200 on Metal5).

The instances are ``u_pair0`` R0 (north-west), ``u_pair1`` MX (south-west),
``u_pair2`` MY (north-east) and ``u_pair3`` R180 (south-east). Mirroring
keeps the pad pins on the outer edge and the band pins facing the band.
The top routes no signal over a partition.


Port budgets
------------

Every functional port is registered inside the partition next to its pin,
and the top registers it on its own side. Each path therefore gets one core
period, split as in *Elbe-BAE specification*, section *Partition port
budgets*: 5.0 ns for the top and 2.0 ns for the partition, with 1.0 ns kept
for uncertainty, OCV and skew between the levels. ``pad_out`` and ``pad_oe``
are the exception. They leave the partition's pin registers and go straight
to the pad cells, with 5.1 ns for the top including the 4.4 ns pad. The
``test_mode`` gate on ``pad_oe`` sits behind its pin register inside the
partition, because the top has no rows beside the channel pads. The top has
no cell on a ``pad_out`` or ``pad_oe`` path.

The partition is signed off alone with external delays that stand for the
top's side. The asynchronous inputs have a maximum delay instead:

==============================  ===========  =======  ======================================
Ports                           Modes        Outside  Left to the partition
==============================  ===========  =======  ======================================
band-side inputs                func, mbist  5 ns     3 ns to the pin register
band-side outputs               func, mbist  5 ns     3 ns from the pin register
``pad_out``, ``pad_oe``         func, mbist  6 ns     2 ns from the pin register
band-side inputs, ``scan_in``,  shift        25 ns    15 ns to the flops
``scan_en``
band-side outputs               shift        25 ns    15 ns from the pin register
``scan_out``                    shift        15 ns    25 ns from the lockup latch
``pad_out``, ``pad_oe``         shift        38 ns    2 ns from the pin register
``pad_in``                      all          none     at most 1 ns to the first synchronizer stage
``rst_n``                       func, mbist  none     at most 3 ns to the reset synchronizer
``rst_n``                       shift        none     at most 4.6 ns to every flop
==============================  ===========  =======  ======================================

The partition's 3 ns on the band side is its 2.0 ns share plus the 1.0 ns
reserve, and the 6 ns outside a pad output is the top's 5.1 ns with its
0.6 ns reserve, rounded up. The 1 ns of ``pad_in`` includes the first
stage's setup. In shift the band side keeps the same five
eighths of the 40 ns period outside. Every port is driven by a
``sg13g2_buf_4`` model into 20 fF in these checks. The top checks its side
against the partition's timing views, and flat timing with the SPEF of both
levels closes the loop. Both pass in all three modes at both corners (see
*Elbe-BAE specification*, section *Timing budgets*).

A top that takes the partition gets 1.0 ns from each ``pad_in`` pin to its
first synchronizer stage and has 3.0 ns from the pad to the pin. The top's
constraint bounds the sum, 4.0 ns from the pad to the first stage (8.0 ns
counted from the pads' 4.0 ns input delay). Only flat timing checks it
exactly, because the views fold the late first-stage clock into the pin's
setup. The spread of a channel's four pads at their first stages has a
budget of its own, counted from the pads over both levels and both edges
(*Elbe-BAE specification*, section *Pad skew*, which also gives the figures
of the released layout). ``make pad-skew`` checks it flat. Most of it goes
to the kit's I/O cell, which passes a falling edge later than a rising one.
The pad ``chan_io[4k]`` also drives the partition's ``scan_in`` pin, which
loads its I/O cell more than the other channel pads.


Clocking
--------

``clk`` enters the partition's own tree, which drives each SRAM clock pin
about 0.5 ns ahead of the registers around it. The top's trunk starts in the
central column of the band and is balanced against the middle of the
partitions' flip-flop insertion delays, with 0.35 ns of skew allowed between
a top register and a partition register. The timing views' own clock tree
path ends at the late first stages of the pad synchronizers, so the top's
tree is built against copies of the views whose path ends at the other flops
(specification, *Skew*). An integrator who builds another top must do the
same, or its registers come about 1.2 ns late.

The mean ``core_clk`` arrival at the registers of the released layout, with
the extracted wires of each level, is as follows. The partition's figure runs
from its ``clk`` pin and the top's from the ``core_clk`` pad:

=========  ===================  ==================  ==================
Level      Slow                 Typical             Fast
=========  ===================  ==================  ==================
partition  |pair_clock_slow|    |pair_clock_typ|    |pair_clock_fast|
top        |top_clock_slow|     |top_clock_typ|     |top_clock_fast|
=========  ===================  ==================  ==================

``time_count`` must carry T(k) - 2 in cycle k at the partition pin (see
*Interface*, section *Time alignment*). The top's counter feeds one output
register per partition, so the counter itself runs one count behind the
timestamp and starts at -1. TIME_LOW reads the counter. Any register added on
either side of the boundary moves this offset by one.


Power
-----

The partition's supply pins are TopMetal1 straps. The top's core grid runs
its TopMetal2 stripes on over the partitions and lands them on these pins,
and it gives the partitions no grid of their own. The landing gate checks
that VDD and VSS are connected throughout. Of the 3% static IR drop limit,
1% is the partition's and 2% the top's, from the pads to the partition pins.


Resets
------

``rst_n`` reaches every partition unsynchronized within 8 ns of its pad. The
partition synchronizes it with a two-flop ``reset_sync``, the same depth as
the top's, so that all ``core_clk`` flops leave reset at the same edge. In
test mode ``reset_sync`` passes ``rst_n`` straight through, and the 8 ns
from the pad to every flop are split: 3.4 ns for the top up to the
partition pin and 4.6 ns inside the partition, which its shift sign-off
holds.

The top and a partition can see ``rst_n`` fall in different cycles. The
top's registers for ``reg_write``, ``reg_addr``, ``reg_wdata`` and
``bist_enable`` therefore have no reset, so that a partition whose reset
comes later neither loads a request that is being cleared nor sees
``bist_enable`` fall before the MBIST controller drops it (*Elbe-BAE
specification*, *Memories*).

``chan_reset`` is a registered level. The top raises it for a software core
reset and for an MBIST run. It holds the bus side, record path, ring control,
comparators, channel registers and pop logic, and leaves the register port
slave and the BIST collars running. The top sends no channel register access
and no pop while it is high. The channels hold their pad enables off in
every reset, so a channel pad is released two cycles after ``chan_reset``
rises at the partition pin, and three after it rises in the top's reset
logic.


MBIST bus
---------

The ``bist_*`` inputs are registered at the partition pins and again at each
macro's pin edge, where the collar drives the BIST pins. ``bist_fail`` and
``bist_done`` come back through the partition's output registers and the
top's input registers. The controller waits for ``bist_done`` from all four
partitions before it drops ``bist_enable``. The bus and its rules are in
*Interface*, section *MBIST bus*.


Scan ports
----------

``scan_in[1:0]`` and ``scan_out[1:0]`` carry chains 2p and 2p+1 of partition
p. ``scan_in`` pins sit on the pad edge, next to ``chan_io[4k]``, and
``scan_out`` on the band edge. The RTL ties ``scan_out`` to 0, and the layout
flow stitches the chains, ends each with a lockup latch, and puts a buffer
behind every scan pin.
``test_mode`` and ``scan_en`` feed the partition's trees directly and never
pass through a scan flop. ``scan_en`` gets a buffer tree in the partition.


Pads and board timing
=====================

The package is an 80-lead QFN with 20 pads on each edge. All timing is at the
pad with 10 pF of load.

==================  =====  ======================  ============================================================
Pads                Edge   Cell                    Board timing
==================  =====  ======================  ============================================================
chan_io[15:0]       west   IOPadInOut30mA          channels 0 to 3, inputs asynchronous, outputs valid within 10 ns of core_clk
chan_io[31:16]      east   IOPadInOut30mA          channels 4 to 7, as above
upload_clk          south  |upload_pad_cell|       62.5 MHz, core_clk divided by 2
upload_valid        south  |upload_pad_cell|       changes within 1.5 ns of upload_clk falling
upload_data[15:0]   south  |upload_pad_cell|       changes within 1.5 ns of upload_clk falling
spi_sclk            north  IOPadIn                 up to 20 MHz, mode 0
spi_cs_n            north  IOPadIn                 valid 20 ns before spi_sclk rises
spi_mosi            north  IOPadIn                 valid 20 ns before spi_sclk rises
spi_miso            north  IOPadTriOut30mA         valid 25 ns after spi_sclk falls, high impedance while spi_cs_n is high or test_mode is 1
core_clk            north  IOPadIn                 125 MHz
rst_n               north  IOPadIn                 asynchronous, 20 ns low with core_clk running, rises while spi_cs_n is high
trig_in             north  IOPadIn                 asynchronous, at least 20 ns high and 20 ns low
trig_out            north  IOPadOut30mA            valid 10 ns after core_clk
test_mode           north  IOPadIn                 static, 0 in functional use
scan_en             north  IOPadIn                 shift timing, see *Scan procedure*
VDD, VSS            all    IOPadVdd, IOPadVss      five pairs: 1 west, 1 east, 3 north
IOVDD, IOVSS        all    IOPadIOVdd, IOPadIOVss  five pairs: 1 west, 1 east, 1 south, 2 north
==================  =====  ======================  ============================================================

Pad order, west to east on the north and south edges and south to north on
the west and east edges:

.. Pad order of the released layout (elbe_top_pads.csv), renewed with the views.

=====  ==================================================================================================
Edge   Pads in order
=====  ==================================================================================================
west   chan_io[8] to chan_io[15], VDD, VSS, IOVDD, IOVSS, chan_io[7] to chan_io[0]
east   chan_io[24] to chan_io[31], VDD, VSS, IOVDD, IOVSS, chan_io[23] to chan_io[16]
south  upload_data[0] to upload_data[7], upload_clk, IOVDD, IOVSS, upload_valid, upload_data[8] to upload_data[15]
north  VDD, VSS, IOVDD, IOVSS, VDD, VSS, test_mode, spi_cs_n, spi_mosi, spi_miso, spi_sclk, core_clk, rst_n, scan_en, trig_in, trig_out, IOVDD, IOVSS, VDD, VSS
=====  ==================================================================================================

Cell names are those of the kit's ``sg13g2_io`` library. The hand-off pad
list (``elbe_top_pads.csv``) gives every pad with its cell, edge, position
and the constraint figures of its port in func and shift. Every chip input
is constrained with an input edge of 1 ns at the pad instead of a driving
cell. A ``sg13g2_buf_4`` model on an inout channel pad would have to charge
the bond pad and the chip's own 10 pF output load, which gives edges of up
to 13 ns that no board source has. The upload pads are
clustered at the south plain channel and launched by one edge from one group
of registers, each through its own pad driver, with the I/O supply pair in
the middle of the cluster. The receiver samples on the rising edge of
``upload_clk``. With the whole 1.5 ns of skew and the 16 mA pads' edges at
10 pF, that leaves it at least 4.85 ns of setup and 4.41 ns of hold at every
corner (specification, *Upload drive strength*). The channel pads
carry their register-to-pad timing only for the reply loop, because the
buses they serve are asynchronous to ``core_clk``.

The kit characterizes its bidirectional and three-state pads up to 10 pF.
The 10 pF board load, the pad's own 0.37 pF pin and about 0.02 pF of bond
pad metal come to 10.39 pF on each of the 32 channel pads and on
``spi_miso``, so sign-off's electrical check fails on these 33 pads. No such
pad of the kit avoids this, and the board load is the requirement's. By the
kit's tables extrapolated to that load the reply loop and MISO keep their
margins (``make pad-tables``, specification *Board load on the three-state
pads*).


MBIST procedure
===============

MBIST runs at 125 MHz with ``test_mode`` low. Over SPI:

1. Write CONTROL (0x0001) with bit 2 set. Keep bit 1 as wanted, and leave
   bit 0 clear, because a software reset in the same write cancels the
   start.
2. Read MBIST_STATUS (0x0002) until done (bit 1) is 1 and busy (bit 0) is 0.
   A run takes |mbist_cycles| core cycles (|mbist_time|), which is about 25
   read frames at 20 MHz.
3. Read fail (bit 2) and the first failing macro (bits 8:4), MBIST_FAIL
   (0x0003) for all 18 flags, and MBIST_CYCLES (0x0004).
4. Reconfigure the channels and reload the emulator images. The rings start
   empty, and the images and staging buffers hold test patterns.

During the run, accesses to a partition (address bits 15:12 = 1 to 4) fail
and top registers answer as usual. A reset during the run aborts it, and the
MBIST registers then read 0. A software core reset during the run waits at
most 11 core cycles for the controller to end it.

MBIST_FAIL bit 4p+m is macro m of partition p (0 ring of channel 2p, 1 ring
of channel 2p+1, 2 image of channel 2p, 3 image of channel 2p+1). Bits 16
and 17 are the staging buffers.


Scan procedure
==============

The eight chains run at up to 25 MHz on ``core_clk`` with ``test_mode`` at 1.
Chain k starts at ``chan_io[4k]``, runs through partition k/2 from its
``scan_in[k mod 2]`` to its lockup latch, then through the top's flops, and
ends at ``upload_data[k]``. Every chain shifts through in as many cycles as
it has flops, because no flop of either level runs on the falling edge. The
table gives the chains of the released netlists from their stitching report
(``make scan-netlists``), and patterns take their lengths from it:

.. Chain table of the released layout, renewed with the views.

=====  ===============  =================  ===============  =========  ======  ==================
Chain  Scan input       Partition          Partition flops  Top flops  Shifts  Scan output
=====  ===============  =================  ===============  =========  ======  ==================
0      ``chan_io[0]``   0, ``scan_in[0]``  3,045            300        3,345   ``upload_data[0]``
1      ``chan_io[4]``   0, ``scan_in[1]``  3,045            299        3,344   ``upload_data[1]``
2      ``chan_io[8]``   1, ``scan_in[0]``  3,045            300        3,345   ``upload_data[2]``
3      ``chan_io[12]``  1, ``scan_in[1]``  3,045            300        3,345   ``upload_data[3]``
4      ``chan_io[16]``  2, ``scan_in[0]``  3,045            301        3,346   ``upload_data[4]``
5      ``chan_io[20]``  2, ``scan_in[1]``  3,045            301        3,346   ``upload_data[5]``
6      ``chan_io[24]``  3, ``scan_in[0]``  3,045            299        3,344   ``upload_data[6]``
7      ``chan_io[28]``  3, ``scan_in[1]``  3,045            300        3,345   ``upload_data[7]``
=====  ===============  =================  ===============  =========  ======  ==================

1. Hold ``rst_n`` high. In test mode the asynchronous resets come straight
   from ``rst_n``, so a low level clears every flop.
2. Set ``test_mode`` to 1. The channel pad drivers and ``spi_miso`` turn
   off, the SRAMs are held idle, and the SPI flops move onto ``core_clk``.
3. Set ``scan_en`` to 1 and apply one bit per ``core_clk`` period on each
   ``chan_io[4k]``. Inputs settle within the first half of the 40 ns period,
   and ``upload_data[k]`` is valid in the second half. A chain has been
   shifted once after as many clocks as its shift length.
4. For a capture cycle set ``scan_en`` to 0 for one ``core_clk`` period, then
   shift out while the next pattern shifts in.
5. Set ``test_mode`` to 0 and pulse ``rst_n`` before functional use.

``upload_data[15:8]``, ``upload_valid`` and ``upload_clk`` carry no test
function.


Hand-off views
==============

``make handoff`` collects every view that leaves the project in
``build/handoff``. It reads the final layouts as they stand and starts no
layout stage. A missing input stops it before it writes a view, and so does
a die GDS older than the top's last finishing run or a top DEF older than the
partition LEF, because the die would then hold another partition than the
views describe. ``make test-handoff`` shows both failures on stand-in files.

========================================  ============================================================
File                                      Use
========================================  ============================================================
``elbe_top.gds``                          die for tape-out, with the kit's seal ring and density fill
``channel_pair.gds``                      partition layout, as merged four times into the die
``channel_pair.lef``                      partition abstract, for placing and routing the top
``channel_pair_{slow,typ,fast}.lib``      partition timing views, one a corner, for timing the top
``channel_pair.v``, ``elbe_top.v``        final netlists with the scan chains stitched, for gate-level
                                          simulation, equivalence and test patterns
``channel_pair_{slow,typ,fast}.spef``     partition parasitics, read once for each instance in flat
                                          timing
``elbe_top_{slow,typ,fast}.spef``         top parasitics, with the partitions as macros
``channel_pair_{func,mbist,shift}.sdc``   partition constraints of each mode
``elbe_top_{func,mbist,shift}.sdc``       top constraints of each mode
``elbe_top_pads.csv``                     pad list: edge, position in the pad order above, cell, port,
                                          direction and the board timing of each port in func and shift
``MANIFEST.csv``                          size, sha256, commit and tree state of every file above
========================================  ============================================================

The netlists are written from the final DEFs, which are also the files that
sign-off reads. Each level's parasitics come from one extraction of its final
DEF with the platform's extraction rules, as in the flow's final stage. The
slow and fast files scale every capacitance by 1.12 and 0.88 through the SPEF
unit line, the factors of sign-off's own parasitics, and keep the extracted
resistance. Sign-off extracts again with its own via resistances, so its
slack is not computed from these files.

Each SDC is the mode's constraint file read on the final layout, with the
parasitics of all three corners, and written out whole with the clocks
propagated. It therefore needs neither the helper file that the files under
``constraints/`` source nor the mode variable. The partition's port delays
name a reference register (``-reference_pin``), the one nearest the mean
clock arrival of the built tree at every corner, so a new partition layout
needs new SDCs. The layout runs keep using the files under ``constraints/``.

Releasing the views
-------------------

After the final layout of both levels we release the views as follows:

1. ``make die-gds`` if the top has been finished again, then
   ``make handoff``. It prints the manifest and the mean clock arrivals.
2. ``make release-views`` copies the partition's LEF and Liberty and the SDCs
   of both levels to ``views/``, where they are committed.
3. The rebuilt check of each level's sign-off compares the committed copies
   with the ones just built, Liberty figures within 1% or 0.5 ps. The sign-off
   runs read ``build/handoff``, so ``make handoff`` must come first.

Each view begins with a comment line naming ``make handoff`` and its source,
in the built copy as well, so the committed and built files compare byte for
byte. The writer's own first line is left out. The GDS, netlists and SPEF are
not committed.

.. FIGURES OF THE RELEASED LAYOUT
   Renewed with the views after each final layout: the upload pad cell from
   elbe_top_pads.csv, the clock arrivals from make handoff, the MBIST run
   length from the testbench. The pad order and chain tables above are
   marked where they stand.

.. |upload_pad_cell| replace:: IOPadOut16mA
.. |mbist_cycles| replace:: 10,282
.. |mbist_time| replace:: 82.3 us at 125 MHz
.. |pair_clock_slow| replace:: 1.736 ns
.. |pair_clock_typ| replace:: 1.113 ns
.. |pair_clock_fast| replace:: 0.769 ns
.. |top_clock_slow| replace:: 2.733 ns
.. |top_clock_typ| replace:: 1.693 ns
.. |top_clock_fast| replace:: 1.107 ns
