========================
Elbe-BAE specification
========================

Elbe-BAE is an eight-channel I3C, I2C and SPI bus analyzer and exerciser in
IHP SG13G2. Each channel samples four pads at 125 MHz, decodes the bus,
emulates one target and writes timestamped 32-bit records into its own
512-word ring. The top merges the eight rings into one 16-bit upload stream,
runs a cross-channel trigger sequencer and the MBIST controller, and gives the
host a register port over SPI.

The chip has two levels. Four copies of the hardened two-channel partition
``channel_pair`` (``u_pair0`` to ``u_pair3``, channels 2p and 2p+1) sit in
the corners of the core, each beside its channel pads. The top ``elbe_top``
owns the pad ring, a horizontal band through the middle of the core that
holds the shared units and two staging SRAMs, and two plain channels that
connect the band to the north and south pad rows.

Ports, registers, record and upload formats and the outcome of simultaneous
requests are specified in *Interface*. Bus protocols, record payloads and the
emulator are specified in *Bus protocols*.


Names and parameters
====================

=====================  ==========================================================
Item                   Name
=====================  ==========================================================
chip level             ``elbe_top``
partition              ``channel_pair``, instances ``u_pair0`` to ``u_pair3``
core clock             ``core_clk``, 8 ns, pad ``core_clk``
SPI clock              ``spi_clk``, 50 ns at the fastest, pad ``spi_sclk``
upload clock           ``upload_clk``, core_clk divided by 2, forwarded on pad ``upload_clk``
modes                  ``func``, ``mbist``, ``shift``
sizing parameter       ``COMPARATORS``, comparators per channel, range 1 to 10, set to 1
=====================  ==========================================================


Channel
=======

Every unit of a channel runs on ``core_clk``. In the order of the data:

1. Sampler. A two-flop synchronizer on each of the four pads.
2. Glitch filter. A new level is accepted after FILTER equal samples in a
   row, where FILTER is 1 or 2 (CONFIG bit 2). This is the only filter on the
   decode, reply and trigger paths. For I2C a spike detector of up to 7
   samples runs beside it and only flags spikes in the records.
3. Decoders. I2C, SPI (modes 0 to 3, framed by CS), I3C SDR with CCC
   framing, HDR-DDR and HDR-Ternary, with parity, CRC5 and CRC16 checks.
   Only the protocol selected in CONFIG is active.
4. Address tracker. 16 entries of dynamic address, PID, BCR and DCR, kept
   from ENTDAA, SETDASA, SETNEWDA and RSTDAA.
5. Target emulator. Answers as one target from its 256x32 image SRAM. It
   prefetches its next word, so no SRAM read lies inside the reply loop.
6. Record builder. Turns events into records. The trigger comparators look
   at each record as it is formed, before the record queue, so queued
   records never delay a match.
7. Trigger comparators. COMPARATORS units, each a masked 32-bit pattern and
   a 16-bit saturating occurrence counter.
8. Ring writer and ring. Time extension records, the trigger mark reserve
   and the overflow group are decided here, from the records actually
   written.

The bus side presents at most one event per cycle. An event whose last sample
is presented by the filter in cycle t is on the event outputs in cycle t+1,
and a second record for the same sample (HDR word second half) follows in
cycle t+2.


Pipeline stages
---------------

E0 is the ``core_clk`` edge at which the first synchronizer stage captures
the sample that makes the filter accept a level. The record time is the
timestamp of E0. With FILTER 2 the first sample of the new level was captured
one edge earlier.

=====  =======================================================================
Edge   Register
=====  =======================================================================
E0     synchronizer stage 1
E1     synchronizer stage 2
E2     filter output
E3     decoder state and event outputs, emulator output register
E4     record register (comparator input), partition pad_out and pad_oe registers
E5     comparator match
E6     partition trig_hit output register
E7     top trig_hit input register
E8     sequencer and trig_out register
=====  =======================================================================

The emulator drives its pads from the E4 registers straight through the top
to the pad cells, with no register in the top.


Latencies
---------

Both targets are met only with FILTER 1 or 2. We budget with FILTER 2 at the
slow corner. The channel output path (``core_clk`` at its pad to a channel pad
output valid) is estimated at 8.9 ns: 0.3 pad input, 2.5 clock insertion, 0.4
clock to output, 0.6 wire, 4.4 output pad and 0.65 derate and uncertainty. The
capture flops see the same 2.5 ns insertion, and the pad input and wire to the
synchronizer take about 1.0 ns.

Reply loop, from the channel clock edge at its pad to the driven bit at the
pad:

=================================================  ========
Step                                               ns
=================================================  ========
wait for the first capture of the new level        8.0
first capture to the pad register (E0 - 1 to E4)   40.0
pad register clock to the pad, less insertion      6.4
input pad and wire to the synchronizer             1.0
total                                              55.4
=================================================  ========

The limit is 56 ns (7 cycles), and the margin is 0.6 ns. Channel pad outputs
are therefore budgeted at 9.5 ns from ``core_clk`` at its pad, tighter than
the 10 ns of the other outputs, which brings the loop to 56.0 ns at the
budget. FILTER 1 takes one cycle less.

Trigger, from the capture of a matching record's last sample (E0) to
``trig_out`` at its pad: E0 to E8 is 8 cycles, and the output path adds at
most 10 ns (1.25 cycles), 9.25 cycles in all. The second half of an HDR word
is formed one cycle later, 10.25 cycles. The limit is 12 cycles. Extension
records ahead of a record never delay it, because the comparators see the
record before the queue. Measured from the bus edge at the pad, the sampling
wait adds up to FILTER cycles before E0.

The testbench measures both in core cycles from the pad edge to the pad, and
the latency script adds the pad delays from timing.


Records and throughput
======================

A record is 32 bits: channel (31:29), kind (28:25), payload (24:12) and time
(11:0, bits 11:0 of the 48-bit timestamp). The ring writer writes a time
extension pair ahead of any record whose timestamp bits 47:12 differ from the
last record written, so the host rebuilds every 48-bit time. No unit that
moves records reads the payload, and order is kept within a channel. Across
channels the host orders records by time. The formats are in *Interface*,
section *Records*.

The upload port moves one record every four core cycles, 31.25 M records/s.

- HDR-DDR at 12.5 MHz carries a 20-bit word (preamble, 16 data bits, parity)
  in 10 clock periods, 800 ns, and each word gives two records. Eight
  channels make 20 M records/s, plus command, CRC and extension records
  (about 10% for 16-word transfers, an extension pair every 32.8 us at most).
  That is about 22 M records/s.
- A full-duplex SPI channel makes two records per byte (one for MOSI, one for
  MISO). Eight channels at an SCLK of f MHz make 8 x 2 x f / 8 = 2f M
  records/s, so all eight channels can log SPI at once up to 15.6 MHz. Frame
  START and STOP records come on top and are absorbed by the rings.
- With the upload held, an HDR-DDR channel fills its ring in about 205 us.


Top units
=========

- SPI port (``spi_clk``). Mode 0 target. Holds one access and passes it to
  the core by a request toggle.
- Register master. Synchronizes the request toggle, decodes address bits
  15:12 and runs the register port to the partitions, with a 32-cycle
  timeout.
- Core reset. The ``rst_n`` synchronizer and the software core reset with
  its length counter.
- Timestamp. A 48-bit counter of ``core_clk`` cycles, broadcast to the
  partitions.
- Trigger sequencer. Eight stages over the comparator hits and ``trig_in``.
  The last stage drives ``trig_out`` and sends a trigger mark to every
  channel.
- Upload arbiter. Round robin over the eight rings, two pops outstanding per
  partition issued at least 4 cycles apart. It fills the channel field and
  writes the staging buffers.
- Staging buffers. Two 256x32 SRAMs used as a ping-pong buffer in front of
  the upload port.
- Upload port. 16 data bits, valid and the forwarded clock, two beats per
  record.
- MBIST controller. March C- on all 18 SRAMs at once.
- Clock, reset and test control. The test clock mux of the SPI flops, the
  scan-out muxes on the upload pads and the channel output enables, which are
  forced off in test mode, in reset and during an MBIST run.


Memories
========

=================  ===================================  =====  ================
Use                Macro (um)                           Count  Place
=================  ===================================  =====  ================
record ring        RM_IHPSG13_1P_512x32_c2_bm_bist,     8      two per partition
                   416.64 x 191.34
emulator image     RM_IHPSG13_1P_256x32_c2_bm_bist,     8      two per partition
                   416.64 x 118.78
staging buffer     RM_IHPSG13_1P_256x32_c2_bm_bist      2      band ends
=================  ===================================  =====  ================

Every macro sits behind one wrapper (``sram_512x32``, ``sram_256x32``). The
functional pins connect to functional logic only. The BIST pins are driven
from registers placed at the macro's pin edge, and ``A_BIST_EN`` from the
registered ``bist_enable``. ``A_DOUT`` goes straight into one capture
register that both the function and the BIST comparator read. ``A_DLY`` is
tied to 1. ``A_CLK`` and ``A_BIST_CLK`` share one net, because the Liberty
times ``A_DOUT`` from ``A_CLK`` only. In test mode the wrapper holds
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low.

The datasheet forbids any access in the cycle before and the cycle after
``A_BIST_EN`` changes. No timing arc covers this, so the MBIST controller
issues no operation in those cycles and the functional side is held in reset
for the whole run. A reset can also end a run, so every collar holds
``A_BIST_EN`` for two clock edges into its own reset while the memory enables
drop at once. The SRAM models in ``tb/models`` check the rule at all 18
macros in every testbench run.


Clocks and modes
================

=====  ========  ===========  ==========  ==============================================
Mode   core_clk  spi_clk      upload_clk  Setting
=====  ========  ===========  ==========  ==============================================
func   8 ns      50 ns        16 ns       test_mode 0, scan_en 0, MBIST enable 0
mbist  8 ns      50 ns        16 ns       MBIST enable 1, every SRAM on its BIST port
shift  40 ns     core_clk     80 ns       test_mode 1, scan_en timed, SPI flops on core_clk through the test clock mux
=====  ========  ===========  ==========  ==============================================

The clocks are asynchronous to each other except ``upload_clk``, which is
generated from ``core_clk``. Crossings go through ``sync_2ff`` or the SPI
toggle handshake and are constrained with a maximum delay of one core period.

``core_clk`` enters at the north centre, runs down the north plain channel to
the central column of the band, and a balanced trunk there feeds the four
partition clock pins, placed symmetrically, and the band's own tree. The top
tree is balanced against the partitions' insertion delay from their timing
views. ``spi_clk`` has a small tree at the SPI port. ``upload_clk`` is divided
by a flop next to the upload output registers and leaves through its own pad,
so it clocks no flop inside the chip.

Each SRAM clock pin is driven about 0.5 ns ahead of the registers around it.
The 512x32 read (clock to ``A_DOUT`` 6.4 to 6.7 ns, 7.0 ns with derate) plus
0.25 ns uncertainty and the scan flop's 0.34 ns setup leaves 0.39 ns for wire
and skew into the capture register, and about 0.9 ns with the early clock.
The same early clock meets the 0.78 to 0.97 ns hold of ``A_ADDR`` and
``A_DIN`` at the slow corner, which would otherwise take about 2,700 delay
cells per partition.


Resets
======

A port never accepts a transfer while the logic behind it is in reset. The
levels of every port in reset are given in *Interface*.

=====================  =============================  ===============================================
Reset                  Minimum length                 Clears
=====================  =============================  ===============================================
rst_n                  20 ns low, core_clk running    both domains, asynchronously
spi_cs_n high          50 ns                          SPI bit counter and shift register
software core reset    16 core cycles, fixed          the core domain except the parts listed below
MBIST run              the run, about 10,300 cycles   channels, arbiter and upload logic
=====================  =============================  ===============================================

rst_n
  Asserts every flop of both domains asynchronously. The exception is the
  collars' ``A_BIST_EN`` register, which follows two ``core_clk`` edges later
  (see *Memories*), so ``rst_n`` must stay low for at least 20 ns with
  ``core_clk`` running. The core releases it through a two-flop synchronizer of
  the same depth in the top and in every partition, so all ``core_clk`` flops
  leave reset at the same edge, 2 or 3 cycles after ``rst_n`` rises. It must
  rise while ``spi_cs_n`` is high. ``upload_clk`` and ``upload_valid`` stay
  low until the core leaves reset, and the upload receiver restarts its
  framing after ``rst_n``.

spi_cs_n
  The SPI domain has no reset synchronizer, because ``spi_sclk`` runs only
  inside frames. Its bit counter and shift register are reset while
  ``spi_cs_n`` is high or ``rst_n`` is low, and released by ``spi_cs_n``
  falling 20 ns before the first rising edge (timed as a recovery check). The
  request toggle, the held command, address and data, the acknowledge
  synchronizer and the status flags are reset by ``rst_n`` alone, so an
  access outlives its frame.

Software core reset
  Written as CONTROL bit 0. The write is acknowledged at the core edge at
  which the core-in-reset flag for the SPI status rises. The reset asserts
  one cycle later, or once the upload port has finished the second beat of
  its record (at most 4 core cycles), and holds the core domain for 16 cycles, longer than
  the release pipeline. A length counter in logic that only ``rst_n`` resets
  times it. The top raises ``chan_reset`` to the partitions for the same
  time. Not cleared are: the core reset logic, the register master's request
  synchronizer and seen flag, the ``upload_clk`` divider, and inside the
  partitions the register port slave and the BIST collars. On leaving any
  core reset the register master loads the synchronized request toggle as
  seen, so no access is replayed. While the core is in reset the register
  master answers every request at once as failed, so nothing is pending when
  the reset ends. The timestamp restarts at 0.

MBIST run
  Started by CONTROL bit 2. The start waits for the upload beat like the
  software reset, then holds the channels (through ``chan_reset``), the
  arbiter and the upload logic in reset for the whole run. The channel
  registers return to their reset values, and records in flight are lost.
  Top registers, the timestamp and the sequencer are not reset. ``rst_n``
  stays high.

A reset of one domain alone leaves the other running: ``spi_cs_n`` touches
only the SPI frame logic, and the software core reset only the core domain.
``upload_clk`` has no flops of its own inside the chip.


MBIST
=====

MBIST runs in ``func`` with ``test_mode`` low. On the start bit:

1. The upload port finishes its record, and ``chan_reset`` and the arbiter
   and upload resets rise.
2. Two cycles later ``bist_enable`` rises, with ``A_MEN`` and ``A_BIST_MEN``
   low in the cycle before and after the edge at every macro, and
   ``bist_clear`` clears the sticky flags.
3. March C- runs on all 18 macros in parallel over 512 addresses, first with
   the solid background and then with the checkerboard:
   up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 0
   is the base word and 1 its inverse. The 256-word macros sit out addresses
   256 to 511.
4. After the last read the controller waits for ``bist_done`` from every
   partition, drops ``bist_enable`` with the same guard cycles, and releases
   the resets 2 cycles later.
5. MBIST_STATUS shows done, fail and the first failing macro, MBIST_FAIL
   the 18 flags, and MBIST_CYCLES the run length.

One operation per cycle gives 2 x 10 x 512 = 10,240 cycles, and the guard,
pipeline and done cycles bring a run to about 10,300, under the 40,000-cycle
limit. After a run the rings, images and staging buffers hold test patterns,
and the channel registers are at their reset values. A reset during a run
aborts it and discards its result. An ``rst_n`` during a run keeps the
guard cycles at every macro, because the collars drop the memory enables at
once and ``A_BIST_EN`` two edges later (see *Memories*).


Scan
====

There are eight chains. Chain k enters on ``chan_io[4k]``, runs through half
of the flops of partition k/2 (``scan_in[k mod 2]`` to ``scan_out[k mod 2]``),
then through one eighth of the top's flops, and leaves on ``upload_data[k]``.
A lockup latch sits where a chain leaves a partition, and no chain ends on a
synchronizer's first stage.

=====  ===============  =========  =====  =====================
Chain  Partition flops  Top flops  Flops  Shift cycles
=====  ===============  =========  =====  =====================
0      3,041            300        3,341  3,341
1      3,041            299        3,340  3,340
2      3,041            300        3,341  3,335
3      3,041            300        3,341  3,341
4      3,041            299        3,340  3,340
5      3,041            300        3,341  3,341
6      3,041            299        3,340  3,340
7      3,041            300        3,341  3,341
=====  ===============  =========  =====  =====================

Chain 2 holds the SPI port's 32 transmit flops, which shift on the falling
edge among rising-edge flops, so it shifts through in 3,335 cycles. Patterns
for chain 2 must use 3,335. The flow swaps and stitches the flops after the
floorplan and the first global placement. ``test_mode`` and ``scan_en``
never pass through a scan flop. Clock gates take ``scan_en`` as test enable.
In test mode the asynchronous resets come straight from ``rst_n`` and the SPI
flops run on ``core_clk``.


Timing budgets
==============

Slow corner, 1.08 V, 125 C, 5% OCV, 0.25 ns setup and 50 ps hold
uncertainty.

==========================  ===========================================================
Path                        Budget
==========================  ===========================================================
SRAM read                   into its capture register, with the early SRAM clock (see *Clocks and modes*)
SRAM inputs                 from registers at the pin edge, hold met by the early SRAM clock
channel outputs             9.5 ns from core_clk at its pad, 10 pF (see *Latencies*)
trig_out                    10 ns from core_clk at its pad, 10 pF
upload                      data and valid within 1.5 ns of the forwarded clock's falling edge, 10 pF. All 18 pads launched by one edge from one cluster of registers through matched routes, the pads alone use about 0.7 ns
SPI                         MOSI and CS 20 ns setup to SCLK rising, MISO valid 25 ns after SCLK falling (about 8 ns used)
crossings and async inputs  set_max_delay of one core period, with set_false_path -hold
==========================  ===========================================================


Partition port budgets
----------------------

Every functional partition port is registered on both sides, so each path
from a top register to a partition register (or back) gets one 8 ns period.
The period is split as follows:

===================  ======  =========  =======  ==============================================
Port group           Top     Partition  Reserve  Paths
===================  ======  =========  =======  ==============================================
functional inputs    5.0 ns  2.0 ns     1.0 ns   top register to pin, pin to pin register
functional outputs   5.0 ns  2.0 ns     1.0 ns   pin register to pin, pin to top register
pad_in               3.0 ns  1.0 ns              pad to pin, pin to synchronizer, skew within a channel 1.0 ns
pad_out, pad_oe      5.1 ns  1.0 ns     0.6 ns   pin to pad output valid (4.4 ns of pad), pin register to pin
rst_n                8.0 ns                      pad to the reset synchronizers, asynchronous, recovery timed there
scan_en (shift)      15 ns   20 ns      5 ns     in the 40 ns shift period, with a buffer tree in the partition
scan_in, scan_out    20 ns   20 ns               half of the 40 ns shift period on each side
===================  ======  =========  =======  ==============================================

The functional inputs are ``reg_*``, ``time_count``, ``rec_pop``,
``trig_mark``, the ``bist_*`` inputs and ``chan_reset``. The functional
outputs are ``reg_ack``, ``reg_rdata``, ``rec_avail``, ``rec_valid``,
``rec_chan``, ``rec_data``, ``trig_hit``, ``bist_fail`` and ``bist_done``.
The reserve covers the 0.25 ns uncertainty, the 0.4 ns OCV (5% of 8 ns) and
0.35 ns of clock skew between the top's trunk and a partition's tree. The
partition's own share includes the clock to output of its pin register, or
the setup of its pin register. ``clk`` has no budget in time but an insertion
delay that the top's trunk matches, and ``test_mode`` is static. The channel
outputs add up to their 9.5 ns as 2.8 ns of clock path (pad and insertion) up
to the partition's pin register, 1.0 ns in the partition, 5.1 ns in the top
and 0.6 ns of reserve for derate and uncertainty.


Size
====

Cell counts from synthesis:

=====================  ================  ================
Level                  COMPARATORS = 8   COMPARATORS = 1
=====================  ================  ================
partition              34,731            26,566
top                    10,575            8,168
chip                   149,499           114,432
=====================  ================  ================

The first synthesis ran at eight comparators a channel, against a planned
24,000 cells a partition. One channel splits as follows:

==============================  ======
Unit, per channel               Cells
==============================  ======
bus side (sampler to emulator)  8,320
channel registers               3,776
ring writer and ring            2,657
record builder                  287
image port                      229
one comparator                  185
==============================  ======

Each comparator step moves a partition by about 1,170 cells (the comparator
and its pattern, mask, target and counter registers, in both channels), and
the top shrinks with the sequencer masks. COMPARATORS is 1, the value in the
range 1 to 10 nearest the planned 24,000. The hit vector index is then the
chip channel number (``channel * COMPARATORS + comparator``). The netlists as
built have 26,625 cells a partition (6,090 registers) and 8,131 at the top
(2,402 registers).

The SRAMs take 0.638 mm2 (eight 512x32 at 79,720 um2) and 0.495 mm2 (ten
256x32 at 49,488 um2), 1.13 mm2 in all. After the clock tree a partition's
cells and SRAMs take 0.875 mm2, and the top's own cells and staging SRAMs
0.336 mm2.


Floorplan
=========

Each level is sized so that its own cells and macros fill 66% of the area
open to them after the clock tree. The partition's figure is taken from its
routed database, and the top's from its placed and routed databases. The
floorplan check (``make check-floorplan``) also requires the placed figure
to lie within two points of 66%.

=========  =====================  ===========  ===============================
Level      Size (um)              Routed util  Area counted
=========  =====================  ===========  ===============================
partition  1,100 x 1,210          66.8%        partition core
top        2,240 x 2,630 and rim  68.0%        band and rim, channels excluded
die        3,000 x 3,390                       10.17 mm2
=========  =====================  ===========  ===============================


Partition
---------

The four SRAMs of ``channel_pair`` (R0) stand in two rows of two, with every
pin edge facing south:

- The emulator images are in the west column at the pad end, because the
  reply loop runs from the image read port through the emulator to the pad
  output register. The rings have no pad timing and are placed in the east
  column, next to the band's central column that reads them.
- Channel 2p takes the north row, which faces its own pads, and channel 2p+1
  the row below.
- The north row hangs 10 um below the north edge, and the rows are 70 um
  apart. The capture and BIST registers of one macro (about 133 flops and 300
  gates, 11,500 um2) need 42 um of rows along a 416.64 um edge at 66%, and
  their wiring 6 um more, so at least 48 um of rows is kept in front of every
  pin edge.
- The second row faces south rather than north, so that no pin edge meets
  the back of another macro and the band edge stays free of macros.

The width is set by the SRAM rows. Two 416.64 um macros with 40 um side
margins and a 20 um gap need 933.3 um, and at 1,100 um the columns are
186 um apart. For the height, the cells and macros take 0.875 mm2 after the
clock tree, so 66% needs 1.326 mm2 of core. The core is 4.8 um narrower and
7.56 um lower than the outline, which gives 1,326,000 / 1,095.2 + 7.56 =
1,218 um. We use 1,210 um.

Pins:

- Channel pads and ``scan_in`` enter on the west edge at the 80 um pad pitch,
  from 60 um below the north edge.
- Every band pin lies on the half of the south edge next to the chip's
  central column. The clock and test pins lie 30 to 60 um from the corner
  nearest the central column, and the other 191 pins share the stretch from
  70 to 550 um (2.5 um apart).

``u_pair0`` is R0 (north-west), ``u_pair1`` MX (south-west), ``u_pair2`` MY
(north-east) and ``u_pair3`` R180 (south-east).


Top
---

The core holds two partitions and the north channel across, and two
partitions and the band up: 2 x 1,100 + 40 = 2,240 um wide and
2 x 1,210 + 210 = 2,630 um high. It reaches 2 um past the partitions on the
south and west and about 3 um on the north and east, where the rows snap it
to the site grid (2,245.44 um wide with rows).

Band height. The plain channels carry the pad wiring and hold only clock and
repair buffers, so the top's own area is the band and the rim, and the
floorplan check measures it that way. The top's cells and staging SRAMs take
0.324 mm2 placed and 0.336 mm2 after the clock tree, and 66% of their mean
needs 0.500 mm2. The rim gives 0.025 mm2, which leaves 0.475 mm2 for the
band, or 212 um. We use 210 um, which gives 0.496 mm2 (65.3% placed, 67.7%
after the clock tree).

Staging SRAMs. Each staging SRAM (416.64 x 118.78 um) is placed unturned at
the west or east end of the band, flush with the partitions' outer edge and
2 um below the north partitions, with its pin edge facing south into the band
logic. That leaves 88 um of rows in front of it (48 um needed), and a 6 um
keep-out surrounds it. Every partition band pin lies between the two SRAMs,
in the 1,407 um central stretch of the band, so no partition net crosses a
macro.

Plain channels. The channels between ``u_pair0`` and ``u_pair2`` (north) and
between ``u_pair1`` and ``u_pair3`` (south) are 39.68 um wide, because the
east partitions are moved down to the site grid, and no macro lies within
40 um of them. A soft placement blockage covers each channel. Without it
(at a band of 174 um), 811 band cells went into the south channel and 852
into the north one, and 203 nets had to leave the south channel through its
40 um mouth, where the router counts 160 tracks.

Why the shapes changed. The plan had the four SRAMs in one row (partition
1,810 x 660 um), a 240 um band and the staging SRAMs beside the central
column:

- With one SRAM row the core was about 3,660 um wide, and at 66% the band
  would have been about 120 um high, too low for a 119 um staging SRAM. Two
  rows narrow the core to 2,240 um.
- With the staging SRAMs beside the central column, they stood between the
  partitions' band pins and the column, 340 partition nets had to cross each
  of them, and the top's global route failed (272% demand over the east one).
  At the band ends only the staging logic reaches them.
- At 174 um the band still overflowed in global routing, and at 210 um both
  global and detailed routing pass. The extra 36 um of die height cost
  0.108 mm2 (1.1% of the die).


Die and pads
------------

Each pad row stands 140 um inside the die edge (70 um seal ring offset and
70 um bond pad), followed by 180 um of pad and 60 um to the core power ring,
so the die is the core plus 2 x 380 um:
(2,240 + 760) x (2 x 1,210 + 210 + 760) = 3,000 x 3,390 um.

- Every edge has 20 pads of the 80-lead QFN at 80 um. The west and east rows
  have 3,390 - 2 x 320 = 2,750 um for them, and the north and south rows
  2,360 um.
- Channel pads sit on the west (channels 0 to 3) and east (4 to 7) edges, and
  the SPI, clock, reset, trigger and test pads on the north edge.
- The upload pads are clustered on the south edge around the south channel:
  pad centres from 820 to 2,180 um, channel from x = 1,480 to 1,520 um.


Power
=====

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
(horizontal, crossing the SRAMs' Metal4 supply pins) and TopMetal1 (vertical,
the block's supply pins). The top routes signals up to TopMetal1 and carries
its ring and grid on TopMetal1 and TopMetal2, and joins each partition from
TopMetal2. TopMetal2 lines wider than 5 um that run side by side for more
than 50 um keep 5 um apart (TM2.bR), in straps and rings too.

The static IR drop limit of 3% per rail is split: 1% inside a partition and
2% in the top, from the pads to the partition pins. MBIST switches all 18
SRAMs at once (about 63 mW of SRAM power at the slow corner and 97 mW at the
fast), which the functional workload never does, so the drop is checked with
MBIST activity as well as with the workload's.
