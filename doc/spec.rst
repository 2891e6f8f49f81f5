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
   written, and a 12-entry queue holds the written words for the SRAM port.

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
to the pad cells, with no register or gate in the top. The only gate on the
way is the ``test_mode`` gate behind the partition's ``pad_oe`` register.


Latencies
---------

Both targets are met only with FILTER 1 or 2, and we time them with FILTER 2
at the slow corner. The testbench counts whole core cycles from a pad edge,
and the latency check adds the pad and clock timing of the routed top to
those counts. Both times below are measured from ``core_clk`` at its pad. The
input time is how long before a ``core_clk`` edge a pad change must arrive to
be captured by that edge, and it is negative when the change may come after
the edge.

Reply loop, from the channel clock edge at its pad to the driven bit at the
pad:

=======================================================  ======
Step                                                     ns
=======================================================  ======
wait for the first capture, 8.0 ns plus the input time   6.856
first capture to the pad output register (E0 - 1 to E4)  40.000
core_clk at its pad to channel pad output valid, 10 pF   8.752
total                                                    55.608
=======================================================  ======

The limit is 56 ns (7 cycles), so the margin is 0.392 ns (layouts of run
record *Release 1.6*; 0.375 ns on release 1.5's, 0.544 ns on release 1.4's, 0.735 ns on release 1.3's), which is thin: a trial that sped up the partition's
pad outputs gained 0.36 ns here but lengthened the top's clock tree. FILTER 1 takes one
cycle less. What the loop depends on is the sum of the input and the output
time, which must stay within 8.0 ns (56 ns less the 6 counted cycles). It is
7.608 ns.

The plan took 2.5 ns of clock insertion for the capture flops, which the
built trees do not give: ``core_clk`` reaches the partition clock pin about
0.8 ns after its pad. Without a correction the loop came to 56.83 ns. The
first stage of each channel pad synchronizer therefore takes its clock
through two delay cells after the partition's tree, about 1.2 ns late at the
slow corner (``LATE_CLOCK_REGISTERS`` in the partition's flow settings). Its
input is asynchronous, so only the sampling point moves, and the path to the
second stage keeps about 6.8 ns. The partition's sign-off configuration lists
the late stage as a timing offset with this reason.

Trigger, from the capture of a matching record's last sample (E0) to
``trig_out`` at its pad. E0 to E8 is 8 cycles, and the second half of an HDR
word is formed one cycle later. The testbench's worst case is 9 cycles from
E0 to the ``trig_out`` register, and the output path adds 8.605 ns, which
gives 80.605 ns against the limit of 96 ns (12 cycles). Extension records
ahead of a record never delay it, because the comparators see the record
before the queue. The limit is counted from E0, which is the capture of the
record's last sample in the requirement. The sampling wait before E0 (up to
FILTER cycles) is not part of it. Counted from the pad edge, as the
testbench does, the same case takes 95.461 ns.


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

Ring writer queue
-----------------

The ring writer decides every record and mark in the cycle in which it
arrives, from the ring's free entries alone. What it takes then waits in order
for the ring's single SRAM port: records and overflow groups in a 12-entry
queue, each with a flag for its extension pair and bit 12 of its time, and up
to two marks in registers beside it, each with the number of queue entries
taken before it. The port writes one word a cycle. A pop read
goes ahead of the writes while fewer than three entries wait, and waits behind
them otherwise.

While a ring is written every second cycle, at most two entries wait, also
across a pair. Reads then never wait, a partition answers every pop five
cycles after the pop is at its pin (*Interface*, *Record pop*), and one
partition's backlog leaves at one record every four cycles.

The queue must never overflow, because its entries already count as written.
We bound it as follows.

- At most one entry enters a cycle. The bus side forms at most one record a
  cycle. Every drop happens with at most five entries free and reads free at
  most one a cycle, so a group is taken with exactly six free, and the record
  of its cycle would leave fewer than three and is dropped.
- An entry leaves with its last word, so in a cycle without a read the queue
  grows only while the port writes a pair word or a mark.
- Let s be the last cycle in which a read took the port or the queue was
  empty. At most two entries waited in s and at most three after it. From s
  on the port writes in every cycle and frees nothing, so it writes at most
  the 512 entries that were waiting or free in s, and the stretch lasts at
  most 512 cycles.
- In 512 cycles the channel time crosses at most one 4096-cycle boundary,
  which costs one pair. A mark that comes with the first half of an HDR word
  is written after the second half, so the two halves never need pairs of
  their own around a mark.
- The sequencer sends one mark per trigger, and every trigger after the
  first needs an arming, an SPI write of at least 56 SCLK periods of 50 ns
  (350 core cycles). Two marks can come two cycles apart, when the arming
  write is under way as the previous trigger comes, but any three span more
  than 350 cycles. The stretch therefore holds at most four marks, one word
  each.
- The first record after a quiet spell across a boundary needs a pair as well.
  It finds the queue empty, and reads are at least three cycles apart, so at
  most one read comes between it and its pair, and two entries wait after
  that read.

The stretch therefore ends with at most 3 + 2 + 2 + 4 = 11 entries (three
after s, the pairs of such a first record and of the boundary, and four
marks). The queue has 12 entries, and the RTL asserts that none is pushed
into a full queue.

A mark waits at most a few dozen cycles for the port, so when a third mark
comes, more than 350 cycles after the first, at most one still waits and the
two mark registers suffice.

The waiting entries span far less than 4096 cycles, so each pair belongs to
the channel time's epoch (timestamp bits 47:12) or to the one before. The ring
writer keeps bit 12 of each entry's time and takes the pair's epoch from the
channel time or from the partition's register of the epoch before it. This
rests on ``time_count`` advancing by one a cycle (*Interface*, *Time
alignment*).

Upload arbitration
------------------

The arbiter takes the four partitions in turn and, within a partition, the
two channels alternately. Each cycle it pops at most one ring. A partition
can take a pop when it has fewer than two pops outstanding and its last pop
was at least four cycles ago, and any pop needs a free staging entry. The
partition reads its rings ahead of ring writes unless three entries wait for
a ring's SRAM port, and answers in pop order. During long runs of ring writes
at about one a cycle it can therefore hold two pops outstanding for many
cycles, and its rings then wait whatever the arbiter does.

Fairness is therefore counted only over the cycles in which a ring could be
served. A ring waits from the first cycle in which the arbiter sees it
holding records (``rec_avail`` from the top's input register) and not
blocked by its own last pop, until it is popped. Over its wait we count the
pops of other rings issued in cycles in which its partition can take a pop
and the staging buffers have space.

Rule: no ring waits for more than 7 pops of other rings, counted so. Three
pops can go to the other partitions before its own comes up, that pop can
go to the other channel of its partition, and three more can follow. Once
the staging buffers are full every ring waits exactly 7, so the bound has
no margin by design.

Rule: a channel is popped twice in a row only while the other channel of
its partition shows no records or is still blocked by its own last pop.

A pop is outstanding from its grant until its answer reaches the top's input
register, at least seven cycles later, and its place can be granted again in
the next cycle. Two pops four cycles apart fill this eight-cycle loop
exactly, so a partition whose answers come at the shortest latency is popped
every four cycles.

``make test-arbiter-fairness`` checks both rules for every ring, together
with the order of each channel's records and the depth of each partition's
two-entry merge queue, and fails on the arbiter of release 1.0. ``make test-arbiter-fairness-mutants`` shows it catching 19
mutants of the order logic. Four more meet both rules and are kept as
expected survivors: the partitions taken in falling order, other reset
values of the partition pointer and of the channel choice, and a channel
choice without reset, which the first pop of each partition sets.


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
- Upload arbiter. Round robin over the four partitions and alternately over
  the two channels of each, two pops outstanding per partition issued at
  least 4 cycles apart. It fills the channel field and
  writes the staging buffers.
- Staging buffers. Two 256x32 SRAMs used as a ping-pong buffer in front of
  the upload port.
- Upload port. 16 data bits, valid and the forwarded clock, two beats per
  record.
- MBIST controller. March C- on all 18 SRAMs at once.
- Clock, reset and test control. The two test clock muxes of the SPI port,
  the inverter of its transmit clock, the test-mode select of its frame
  reset and the scan-out muxes on the upload pads. The top has no logic on
  the channel pad outputs. The partitions force their output enables off in
  test mode, in every reset and during an MBIST run.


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
for the whole run. A software core reset first has the controller end the
run (see *MBIST*). The SRAM models in ``tb/models`` check the rule at all 18
macros in every testbench run.

The collars issue reads and writes only, on both ports, and never a
write-through (``A_WEN`` and ``A_REN`` both high). A write-through would move
``A_DOUT`` in a write cycle, so the capture register would hold write data
where the function or the BIST compare expects the last read's word, and a
March read would no longer look at the cell. The SRAM models flag a
write-through as an error.

``rst_n`` asserts asynchronously, but a macro pin must change only just
after a clock edge, because a change later in the cycle can fall into the
setup window of the next edge. No register that drives a macro pin is
therefore reset. Each collar samples its reset in two flops instead. The
first takes the reset at the first ``core_clk`` edge and gates ``A_MEN`` and
``A_BIST_MEN`` from then on, and the second clears ``A_BIST_EN`` at the third
edge, so a macro that takes a last access at the first edge sees two idle
edges before ``A_BIST_EN`` falls. This holds also when ``rst_n`` reaches the
top and a partition in different cycles, because the registers that carry
``bist_enable`` to the collars have no reset, and the MBIST controller stops
its operations as ``rst_n`` falls but clears ``bist_enable`` only at the
third edge.

Registers that the image collars load in the same cycle have no reset
either. These are the request address, data and write flag at both sides of
the partition port and the emulator's ``image_read``, which selects the image
address. A reset can then stop an image write but cannot turn it into a
write of a partly cleared address or word.


Clocks and modes
================

=====  ========  ===========  ==========  ==============================================
Mode   core_clk  spi_clk      upload_clk  Setting
=====  ========  ===========  ==========  ==============================================
func   8 ns      50 ns        16 ns       test_mode 0, scan_en 0, MBIST enable 0
mbist  8 ns      50 ns        16 ns       MBIST enable 1, every SRAM on its BIST port
shift  40 ns     core_clk     80 ns       test_mode 1, scan_en timed, SPI flops on core_clk through the test clock muxes
=====  ========  ===========  ==========  ==============================================

The clocks are asynchronous to each other except ``upload_clk``, which is
generated from ``core_clk``. Crossings go through ``sync_2ff`` or the SPI
toggle handshake and are constrained with a maximum delay of one core period.

``core_clk`` enters at the north centre, runs down the north plain channel to
the central column of the band, and a balanced trunk there feeds the four
partition clock pins, placed symmetrically, and the band's own tree. The top
tree is balanced against the middle of the partitions' flip-flop insertion
delays (*Skew*). ``spi_clk`` has a small tree at the SPI port. The MISO register
changes on the falling SCLK edge, but it runs on the rising edge of an
inverted SCLK (``u_spi_clock_inverter``), so the chip has no falling-edge
flop. In test mode ``u_spi_clock_mux`` and ``u_spi_transmit_clock_mux`` put
both SPI clocks on ``core_clk``, and every flop then shifts on the rising
``core_clk`` edge. ``upload_clk`` is divided by a flop next to the upload
output registers and leaves through its own pad, so it clocks no flop inside
the chip.

Each SRAM clock pin is driven about 0.5 ns ahead of the registers around it.
The 512x32 read (clock to ``A_DOUT`` 6.4 to 6.7 ns, 7.0 ns with derate) plus
0.25 ns uncertainty and the scan flop's 0.34 ns setup leaves 0.39 ns for wire
and skew into the capture register, and about 0.9 ns with the early clock.
The same early clock meets the 0.78 to 0.97 ns hold of ``A_ADDR`` and
``A_DIN`` at the slow corner, which would otherwise take about 2,700 delay
cells per partition.

Edge rates
----------

Every clock pin is held to 0.23 ns at every corner by
``set_max_transition -clock_path`` in the constraints of both levels. The
limit is sign-off's bar for clock pins at the typical corner (0.15 ns),
carried to the slow corner. At the tree's loads the kit's tree cells switch
1.53 to 1.55 times slower at the slow corner than at the typical one, so
0.15 ns at typical is 0.23 ns at slow. One limit serves all corners, and the
slow corner binds.

The trees are built of ``sg13g2_buf_4`` to ``sg13g2_buf_16`` and
``sg13g2_inv_4`` to ``sg13g2_inv_16``. A leaf drives at most 8 clock pins
(the Liberty fanout limit) over at most 150 um of wire, and the trunk has a
buffer every 151 um. From the slow Liberty, with 2.75 fF a scan flop clock
pin and 0.145 fF/um of clock wire:

==============================  ======  ===============  =================
Stage                           Load    ``buf_4``        ``inv_4``
==============================  ======  ===============  =================
leaf, 8 flops and 150 um        44 fF   0.094 ns         0.087 ns
trunk, 151 um and a ``buf_8``   30 fF   0.073 ns         0.063 ns
==============================  ======  ===============  =================

A tree built as planned therefore uses under half of the limit. The rest
covers the SRAM clock pins, detours around macros and the long nets from the
clock pad. A ``sg13g2_buf_1`` at a full leaf would take 0.29 ns, so the
limit also keeps the weakest buffers off the leaves. The tree builder takes
the limit from the constraints and aims its leaves at 0.167 ns.

Data pins in the partition are held to 1.2 ns, 15% of the 8 ns period, so a
weak driver on a long net cannot slow the paths that follow it. Before the
limit the worst data pin of the partition was at 1.19 ns. The top keeps the
Liberty limits on data, because a design-wide limit would also bind the
output pads, whose 10 pF board load makes edges of 2.4 to 3.8 ns at the slow
corner. Those pads are held to their tables' range instead (*Integration notes*,
section *Pads and board timing*).

Skew
----

The flops of both levels share one window of ``core_clk`` arrival. Each
partition's tree holds its own flops within 0.2 ns at the slow corner. The
top's tree is then balanced so that its flops arrive at the middle of the
partitions' flops, which the port budgets assume (0.35 ns between the top and
a partition, *Partition port budgets*). Sign-off's bar for registers on port
paths is 0.5 ns around their mean with macros, so the top's own flops are
built to stay within that too.

The tree builder balances a block against the clock tree path of its timing
view, and the partition's views end that path at the latest flop. Those are
the pad synchronizers' first stages, 1.2 ns late on purpose (*Latencies*), so
a top balanced to the views clocked every top flop 1.2 ns after the
partitions' flops (1.71 ns of skew across the levels at the slow corner). The
top's layout therefore reads a copy of each view whose clock tree path ends
at the middle of the partition's other flops (``scripts/cts_view.py``, from
``scripts/clock_insertion.tcl`` on the routed partition). Only the tree
builder uses that path, and the copies' timing arcs are the views' own.

The tree builder sizes the top's tree on placement estimates, and on release
1.5's layout it left a buf_1 driving three leaf buffers across 190 um, at
0.278 ns on extracted wires against the 0.23 ns limit. The pad frame stage
therefore begins with an ECO that takes every tree driver whose net exceeds
0.20 ns one size up and routes only those nets again (7 drivers on that
layout, worst pin 0.199 ns after it). Resizing moves the test clock of the SPI
flops, whose pad inputs hold in shift by delay cells alone, so a second ECO
repairs shift-mode hold on extracted wires with a 0.1 ns margin.

``make clock-tree`` measures every tree flat across both levels in every mode
and corner. On the layouts of run record *Closure of clock trees, grid and
upload pads* (from the ``core_clk`` pad):

=================================  ============  ============  ============
``core_clk`` (late arrival)        slow          typical       fast
=================================  ============  ============  ============
partition flops                    2.65-2.83 ns  1.71-1.83 ns  1.18-1.26 ns
top flops                          2.64-2.81 ns  1.66-1.79 ns  1.11-1.18 ns
skew across both levels            0.20 ns       0.17 ns       0.15 ns
worst clock pin slew               0.210 ns      0.140 ns      0.093 ns
=================================  ============  ============  ============

Three offsets are built on purpose and are reported apart:

- Every SRAM clock pin runs 0.56 to 0.92 ns ahead of the median flop of its
  collar at the slow corner (*Clocks and modes*). The tap is the highest tree net at
  least 0.5 ns early, so the advance comes in steps of one tree stage.
- The pad synchronizers' first stages run 1.2 ns late.
- The SPI flops on the inverted branch run 0.9 ns after the others. The
  branch is counted from the falling SCLK edge, and the input pad passes a
  falling edge about 1.2 ns slower than a rising one. At the 50 ns SPI period
  this costs nothing.

Sign-off's own skew figure for the top (0.85 ns at the slow corner) is the
latest top flop against the staging SRAMs' early clock pins, so it holds the
SRAM advance.


Resets
======

A port never accepts a transfer while the logic behind it is in reset. The
levels of every port in reset are given in *Interface*.

=====================  =============================  ===============================================
Reset                  Minimum length                 Clears
=====================  =============================  ===============================================
rst_n                  20 ns low, core_clk running    both domains, the SRAM collars at clock edges
spi_cs_n high          50 ns                          SPI bit counter and shift register
software core reset    16 core cycles, fixed (1)      the core domain except the parts listed below
MBIST run              the run, about 10,300 cycles   channels, arbiter and upload logic
=====================  =============================  ===============================================

(1) After a wait of at most 4 core cycles for the upload beat or at most 11
core cycles for an MBIST run to end.

rst_n
  Asserts every flop of both domains asynchronously, except the registers
  that drive SRAM pins, carry ``bist_enable`` or feed the image collars in
  the same cycle (see *Memories*). A collar clears ``A_BIST_EN`` at the third
  ``core_clk`` edge into its reset, so ``rst_n`` must stay low for at least
  20 ns with ``core_clk`` running, which keeps the core in reset until
  ``A_BIST_EN`` has fallen. The core releases it through a two-flop
  synchronizer of the same depth in the top and in every partition, so all
  ``core_clk`` flops leave reset at the same edge, 2 or 3 cycles after
  ``rst_n`` rises. It must rise while ``spi_cs_n`` is high. ``upload_clk``
  and ``upload_valid`` stay low until the core leaves reset, and the upload
  receiver restarts its framing after ``rst_n``.

spi_cs_n
  The SPI domain has no reset synchronizer, because ``spi_sclk`` runs only
  inside frames. Its bit counter and shift register are reset while
  ``spi_cs_n`` is high or ``rst_n`` is low, and released by ``spi_cs_n``
  falling 20 ns before the first rising edge (timed as a recovery check). The
  request toggle, the held command, address and data, the acknowledge
  synchronizer and the status flags are reset by ``rst_n`` alone, so an
  access outlives its frame. In test mode the frame reset comes from
  ``rst_n`` alone through a mux cell (``reset_mux``), so that case analysis
  on ``test_mode`` removes ``spi_cs_n`` from the resets in shift.

Software core reset
  Written as CONTROL bit 0. The write is acknowledged at the core edge at
  which the core-in-reset flag for the SPI status rises. The reset asserts
  one cycle later. It waits instead until the upload port has finished the
  second beat of its record (at most 4 core cycles), or until a running MBIST
  has ended (at most 11 core cycles, see *MBIST*). It then holds the core
  domain for 16 cycles, longer than the release pipeline. A length counter in
  logic that only ``rst_n`` resets times it. The top raises ``chan_reset`` to
  the partitions for the same time. The channel pads are released at the
  second core edge after the core domain enters reset, because ``chan_reset``
  passes the top's port register and two registers in the partition before it
  resets the pad enable registers. Not cleared are: the core reset logic,
  the register master's request synchronizer and seen flag, the
  ``upload_clk`` divider, and inside the partitions the register port slave
  and the BIST collars. On leaving any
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
2. Five cycles later ``bist_enable`` rises, with ``A_MEN`` and ``A_BIST_MEN``
   low in the cycle before and after the edge at every macro, and
   ``bist_clear`` clears the sticky flags.
3. March C- runs on all 18 macros in parallel over 512 addresses, first with
   the solid background and then with the checkerboard:
   up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 0
   is the base word and 1 its inverse. The solid base word is 0, and the
   checkerboard base word is 5555_5555 at even addresses and AAAA_AAAA at odd
   ones. The 256-word macros sit out addresses 256 to 511.
4. After the last read the controller waits for ``bist_done`` from every
   partition, drops ``bist_enable`` with the same guard cycles, and releases
   the resets 8 cycles later.
5. MBIST_STATUS shows done, fail and the first failing macro, MBIST_FAIL
   the 18 flags, and MBIST_CYCLES the run length.

One operation per cycle gives 2 x 10 x 512 = 10,240 cycles, and the guard,
pipeline and done cycles bring a run to about 10,300, under the 40,000-cycle
limit. After a complete run every word of the rings, images and staging
buffers holds the checkerboard base word of its address, and the channel
registers are at their reset values. The mbist run reads image words 0 and
255 of every channel back after its first run.

A software core reset during a run ends it. The controller issues no further
operation, drops ``bist_enable`` after one idle cycle and releases the hold
8 cycles later, and only then does the reset begin, so no SRAM sees an
access next to an ``A_BIST_EN`` change. The result of the run is discarded,
and MBIST_STATUS, MBIST_FAIL and MBIST_CYCLES read 0 afterwards. An MBIST
start written together with the reset, or while it waits, is ignored.

An ``rst_n`` during a run also aborts it and discards its result. It keeps
the guard cycles at every macro, because the collars gate the memory enables
from the first edge into their reset and clear ``A_BIST_EN`` two edges later
(see *Memories*).


Scan
====

There are eight chains. Chain k enters on ``chan_io[4k]``, runs through half
of the flops of partition k/2 (``scan_in[k mod 2]`` to ``scan_out[k mod 2]``),
then through one eighth of the top's flops, and leaves on ``upload_data[k]``.
Each partition scan pin has a buffer of its own. A lockup latch sits where a
chain leaves a partition, and no chain ends on a synchronizer's first stage.

The stitching puts any falling-edge flop first in its segment, as one run
behind the scan input or the lockup latch, because a run behind a
rising-edge flop would take its bit in the same cycle and make the shift
count depend on the stitch order. Neither level has such a flop now, so
every chain shifts through in as many cycles as it has flops:

=====  ===============  =========  ===================
Chain  Partition flops  Top flops  Flops and shifts
=====  ===============  =========  ===================
0      3,045            300        3,345
1      3,045            299        3,344
2      3,045            300        3,345
3      3,045            300        3,345
4      3,045            301        3,346
5      3,045            301        3,346
6      3,045            299        3,344
7      3,045            300        3,345
=====  ===============  =========  ===================

The top has 2,400 scan flops and the partition 6,090, none of them on the
falling edge, so the chain lengths spread by 0.1%. The flow swaps and
stitches the flops after the floorplan and the first global placement, and
the floorplan check compares each chain's shift count with its flop count.
The release 1.1 ECO spliced its 6 new flops into the nearest chains and took
out the 3 it removed, which left chain 4 two flops and chain 5 one flop
longer.

``test_mode`` and ``scan_en`` never pass through a scan flop. Clock gates take
``scan_en`` as test enable. In test mode the asynchronous resets come straight
from ``rst_n``, the SPI flops run on ``core_clk``, and the output enables of
the channel pads and of ``spi_miso`` are held off. At the top the test-mode
selects of the reset synchronizer's bypass and of the core and upload reset
trees are mux cells, so that case analysis on ``test_mode`` keeps the raw
``rst_n`` off the reset trees in func and mbist, as sign-off's crossing check
requires.


Timing budgets
==============

Slow corner, 1.08 V, 125 C, 5% OCV, 0.25 ns setup and 50 ps hold
uncertainty.

==========================  ===========================================================
Path                        Budget
==========================  ===========================================================
SRAM read                   into its capture register, with the early SRAM clock (see *Clocks and modes*)
SRAM inputs                 from registers at the pin edge, hold met by the early SRAM clock
channel outputs             10 ns from core_clk at its pad, 10 pF, and the reply loop's rule (see *Latencies*)
trig_out                    10 ns from core_clk at its pad, 10 pF
upload                      data and valid within 1.5 ns of the forwarded clock's falling edge, 10 pF. All 18 pads launched by one edge from one cluster of registers through matched routes, the pads alone use about 0.7 ns
SPI                         MOSI and CS 20 ns setup to SCLK rising, MISO valid 25 ns after SCLK falling (about 8 ns used)
crossings and async inputs  set_max_delay of one core period, with set_false_path -hold
==========================  ===========================================================

Routed results, func mode, extracted wires, worst of the slow and fast
corners:

======================================  ================  ================
Check                                   Setup             Hold
======================================  ================  ================
partition, landing gate                 +0.54 ns          +0.04 ns
top, landing gate                       +0.548 ns         +0.094 ns
upload window with pad nets, slow/fast  +0.46/+0.63 ns    +0.75/+1.19 ns
======================================  ================  ================

Sign-off timing passes in all three modes at every corner at both levels.
At the top the worst slacks are +0.177 ns of setup and +0.125 ns of hold,
in the partition +0.553 ns and +0.117 ns (run record *Release 1.1*). The
top's worst path is now the release 1.1 ECO's, from ``committed`` to the new
``last_pair``; release 1.0 had +0.411 ns.

Flat timing links the routed partition, with its own parasitics, into the
four instances of the routed top and times every mode at the slow and fast
corners, with 5% OCV on data and clock paths alike. All six runs pass, with
the same worst slacks on the layouts of run records *Release 1.0* and
*Release 1.1*:

=====  ======  ===============================================  =========================================
Mode   Corner  Worst setup                                      Worst hold
=====  ======  ===============================================  =========================================
func   slow    +0.380 ns, ``upload_data[11]``                   +0.362 ns, scan link in a partition
func   fast    +0.628 ns, ``upload_data[11]``                   +0.120 ns, scan link in a partition
mbist  slow    +0.380 ns                                        +0.362 ns
mbist  fast    +0.628 ns                                        +0.120 ns
shift  slow    +1.926 ns, ``rst_n`` to a ring collar's reset    +0.362 ns, scan link in a partition
shift  fast    +5.011 ns                                        +0.120 ns, scan link in a partition
=====  ======  ===============================================  =========================================

In shift, ``rst_n`` has one 8 ns bound from its pad to every flop, split
3.4 ns to the partition pin and 4.6 ns inside (*Partition port budgets*).
The first flat run missed it by 0.239 ns in partition 2 at the slow corner,
because the partition's layout runs held ``test_mode`` low and never timed
the bypass path: a chain of 25 buffers carried the reset across the
partition, about 6 ns. With ``test_mode`` free in the layout runs the
partition's share fell to 3.2 ns, and the worst reset end in a partition
now has 2.556 ns to spare. Shift has no removal
check, because every asynchronous reset then comes from ``rst_n``, which
has no hold relation.


Constraints by mode
-------------------

Every mode is timed from one constraint file with the mode set. Where the
modes differ:

- func and mbist. Paths from the channel pads through the partitions'
  ``scan_in`` pins are false. ``scan_en`` is held low, so the partitions
  never read ``scan_in``, and sign-off's RTL check proves the netlist equal
  to an RTL that leaves ``scan_in`` open.
- shift. The tester gives 20 ns of the 40 ns period on each side of every
  pad. The first stages of the synchronizers take the channel pads and
  ``trig_in`` without a hold check, because these inputs are asynchronous and
  the patterns treat the captured value as unknown. Only the scan inputs on
  ``chan_io[4k]`` keep their hold check. ``rst_n`` and ``trig_in`` have the
  8 ns bound.
- Layout runs. ``scan_en`` is left free, so that shift paths get hold
  repair. The top holds ``test_mode`` low; the partition leaves it free, so
  that its test-mode reset path is timed against its 4.6 ns share, and its
  timing views are written with ``test_mode`` low. The scan inputs' hold from the channel
  pads is timed, and their setup is left to shift, because the 8 ns bound of
  the bus side would fight the hold cells that shift needs there.

In test mode the SPI flops take ``core_clk`` through the test clock muxes,
about 1 ns later than the other flops, which the layout runs do not see. A
stage after the clock tree (``flow/elbe_top/shift_hold.tcl``) therefore
repairs hold against the shift constraints alone, with a margin of 0.3 ns.
It adds about 2,100 hold buffers (2,115 in the current layout), most of them
on scan links.


Multicycle paths
----------------

The top has three pairs of multicycle paths, all at its pads. Each one moves
the capture edge to the instant that the interface itself defines, so the
argument below is their proof. Sign-off does not prove them. The
testbench runs without delays, so it checks the cycle relation of each pair
instead, sampling the pads between edges where a change at the wrong edge
shows. A run fails with ``first MISO bit not held from spi_cs_n falling
through the first rising spi_sclk edge`` unless ``spi_miso`` carries status
bit 7 in the half periods before and after the first rising ``spi_sclk``
edge of a frame. It fails with ``MISO shift register did not first move at
the first falling spi_sclk edge`` unless ``spi_miso`` carries bit 7 before
the first falling edge and bit 6 after it. It fails with ``upload data or
valid changed at a rising upload_clk edge`` if data or valid change at a
rising ``upload_clk`` edge or less than half a period before it. Copies of
the RTL that break either SPI relation must fail with the matching message,
which ``make test-spi-multicycle`` checks.

- ``spi_cs_n`` to ``spi_miso``, setup 2 and hold 1. ``spi_cs_n`` falls at
  least 20 ns before the first rising ``spi_sclk`` edge of a frame, 30 ns
  after the rise before it (its input delay). The host takes the first MISO
  bit at that first rising edge. The default check captures at the first
  falling edge after the launching rise, which lies 5 ns before
  ``spi_cs_n`` even moves. One falling edge later, less the 25 ns output
  delay, is exactly the first rising edge, when the host samples. Hold stays
  on the launching edge.
- ``spi_cs_n`` to the falling-edge ``spi_clk`` registers, setup 2 and hold 1.
  A low ``spi_cs_n`` releases the MISO shift register's reset. ``spi_sclk``
  is low and still before the first rise of a frame, so the first falling
  edge that the register sees comes 45 ns after ``spi_cs_n`` falls, not the
  one 5 ns before it that the default recovery check picks. Removal stays on
  the releasing edge.
- ``upload_valid`` and ``upload_data`` against ``upload_clk``, setup 0 and
  hold -1, from the launching clock. The forwarded clock and the data leave
  the chip on the same ``core_clk`` edge, and the receiver samples on the
  forwarded rising edge half a period later. The output delays of -1.5 ns
  and +1.5 ns against the forwarded falling edge turn the checks into the
  required pad skew of 1.5 ns between clock and data, which only makes sense
  against the edge that the same ``core_clk`` edge launches. The default
  check would compare the data with the next falling edge, one core period
  later.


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
pad_in               3.0 ns  1.0 ns              pad to pin, pin to the first synchronizer stage with its setup, spread within a channel in *Pad skew*
pad_out, pad_oe      5.1 ns  1.0 ns     0.6 ns   pin to pad output valid (4.4 ns of pad), pin register to pin
rst_n (func, mbist)  8.0 ns  3.0 ns               pad to the reset synchronizers, asynchronous, recovery timed there; the top holds the whole bound
rst_n (shift)        3.4 ns  4.6 ns               pad to the pin, pin through the test-mode bypass to every flop
scan_en (shift)      25 ns   15 ns               pad and top to the pin, pin through the partition's buffer tree, in the 40 ns shift period
scan_in (shift)      25 ns   15 ns               pad and top to the pin, pin to the first chain flop
scan_out (shift)     15 ns   25 ns               lockup latch through the pin, pin to the top's first segment flop
===================  ======  =========  =======  ==============================================

The functional inputs are ``reg_*``, ``time_count``, ``rec_pop``,
``trig_mark``, the ``bist_*`` inputs and ``chan_reset``. The functional
outputs are ``reg_ack``, ``reg_rdata``, ``rec_avail``, ``rec_valid``,
``rec_chan``, ``rec_data``, ``trig_hit``, ``bist_fail`` and ``bist_done``.
The reserve covers the 0.25 ns uncertainty, the 0.4 ns OCV (5% of 8 ns) and
0.35 ns of clock skew between the top's trunk and a partition's tree. The
partition's own share includes the clock to output of its pin register, or
the setup of its pin register, and on ``pad_oe`` the ``test_mode`` gate
behind that register. In shift ``rst_n`` reaches every flop through the
test-mode bypass. The partition's layout runs leave ``test_mode`` free and
time that path against the partition's 4.6 ns share, which its shift
sign-off holds. The top's 3.4 ns share from the pad to the pin has no
constraint of its own, because the top's timing views of the partition hold
``test_mode`` low; flat timing checks the sum. ``clk`` has no budget in time but an insertion
delay that the top's trunk matches, and ``test_mode`` is static. The plan
split 9.5 ns for the channel outputs as 2.8 ns of clock path (pad and
insertion) up to the partition's pin register, 1.0 ns in the partition,
5.1 ns in the top and 0.6 ns of reserve for derate and uncertainty. The
built clock path is shorter, and the bound that matters for these ports is
the reply loop's rule in *Latencies*.

The partition bounds ``pad_in`` at 1.0 ns from the pin to the first stage,
setup included. The top bounds each channel pad at 8.0 ns from its 4.0 ns
input delay, which leaves 4.0 ns from the pad to the first stage, the sum of
both shares. Against the partition's timing views that path ends at the
pin, whose setup arc already contains the late first-stage clock (-1.5 to
-2.1 ns in the slow view), so the sum is held exactly only by flat timing.


Pad skew
~~~~~~~~

The decoders are exact with 10 ns between an SDA, MOSI or MISO change and an
SCL or SCLK edge (*Bus protocols*, *Bus limits*). At 8 ns sampling this
leaves the chip 2.0 ns of spread between the pads of a channel, counted from
the pads to the first synchronizer stages. The partition's share is its
1.0 ns bound from each pin to the first stage, setup included, which keeps
the spread inside the partition under 1.0 ns. The kit's I/O cell takes most
of the rest (see below), so no fixed split between the levels is made, and
the whole path is checked flat.

``make pad-skew`` links the routed partition into the four instances of the
routed top with the parasitics of both levels. It times every channel pad in
functional mode at the slow and fast corners, with the 1.0 ns board edge and
5% OCV, and takes the latest and the earliest arrival of either edge at the
D pin of the pad's own first stage, counted from the pad. A channel's spread
is its latest arrival less its earliest, plus the spread of the clock at its
four first stages, and it must stay within the 2.0 ns in every channel at
both corners. Rising and falling edges are compared with each other, because
an SDA fall may follow an SCL rise. The check also reports the worst spread
between edges of one direction, which leaves out the I/O cell's difference
between rise and fall.

Spread by channel in the released layout, in ns (run record *Release 1.6*):

=======  ==========  ===============  ==========  ===============
Channel  Slow        Slow, one edge   Fast        Fast, one edge
=======  ==========  ===============  ==========  ===============
0        1.759       0.508            1.123       0.244
1        1.507       0.377            1.038       0.188
2        1.730       0.478            1.113       0.234
3        1.518       0.388            1.044       0.194
4        1.755       0.503            1.121       0.242
5        1.427       0.296            1.010       0.159
6        1.781       0.530            1.131       0.252
7        1.410       0.279            1.004       0.153
=======  ==========  ===============  ==========  ===============

The totals include the clock's spread at the four first stages, 0.164 ns in
each partition's first channel and 0.030 to 0.031 ns in its second at the slow
corner (0.017 to 0.020 ns on release 1.4's layout). The worst channel keeps 0.219 ns
of the 2.0 ns, and the partition's ``pad_in`` paths keep 0.27 ns of their
1.0 ns bound at the slow corner in the flow's report.

The causes are these:

- The kit's I/O cell (``sg13g2_IOPadInOut30mA``) passes a falling pad edge
  1.12 ns later than a rising one at the slow corner and 0.87 ns later at
  the fast corner, for the board's 1.0 ns edge (1.33 ns in the I/O library,
  which measures edges from 10 to 90%). With the derate this comes to 1.19
  and 0.92 ns, which no layout can win back.
- The net of SCL or SCLK (``chan_io[4k]``) also reaches the partition's
  ``scan_in`` pin, which loads the cell's ``p2c`` output more than on the
  other pads and slows that pad.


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
built have 26,717 cells a partition (6,090 scan flops) and 8,077 at the top
(2,397 scan flops) in release 1.0. The release 1.1 ECO adds 6 flops and
removes 3, which gives the top 2,400.

The SRAMs take 0.638 mm2 (eight 512x32 at 79,720 um2) and 0.495 mm2 (ten
256x32 at 49,488 um2), 1.13 mm2 in all. The areas that size the floorplan
are given in *Floorplan*.


Floorplan
=========

Each level is sized so that its own cells and macros fill about 66% of the
area that can hold them, which is the rows outside the macro keep-outs plus
the macro area. Rim strips that hold no row do not count, and the top counts
its band only, not the plain channels. The floorplan check (``make
check-floorplan``) computes the figure from the placed database and requires
it to lie within two points of 66%.

=========  ==========================  ============  ======  ================
Level      Size (um)                   Counted area  Placed  After clock tree
=========  ==========================  ============  ======  ================
partition  1,100 x 1,230               1.304 mm2     66.6%   67.3%
top        core 2,245.44 x 2,695.14    0.480 mm2     65.4%   66.5%
die        3,000 x 3,452 (10.36 mm2)
=========  ==========================  ============  ======  ================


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
- The second row faces south like the first. Facing the north row instead,
  its pin edge would share the gap with the north row's pin edge, and the two
  would need 2 x 48 = 96 um of rows where the gap has 70 um.

The width is set by the SRAM rows. Two 416.64 um macros with 40 um side
margins and a 20 um gap need 933.3 um, and at 1,100 um the columns are
186 um apart. For the height, the cells and macros take 0.868 mm2 placed and
0.877 mm2 after the clock tree. At 1,210 um they came to 67.5% placed and
68.7% after the tree. Each micron of height adds about 1,095 um2 of rows (the
core width). We use 1,230 um, which gives 1.304 mm2 counted (1.045 mm2 of
rows and 0.258 mm2 of macros), 66.6% placed and 67.3% after the clock tree.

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
2 x 1,230 + 232 = 2,692 um high. The rows snap it to 2,245.44 x 2,695.14 um,
which leaves a rim of 1 to 4 um round the partitions. The floorplan check
does not count the rim.

Band height. The plain channels carry the pad wiring and hold only clock and
repair buffers and the upload group, so the top's own area is the band's
rows less the keep-outs, plus the staging SRAMs. The top's cells and staging
SRAMs take 0.314 mm2 placed and 0.319 mm2 after the clock tree. For 66%
placed they need 0.476 mm2, and each micron of band height adds about
2,245 um2 of rows, which gives about 230 um. We use 232 um: 0.480 mm2 counted
(0.381 mm2 of rows and 0.099 mm2 of macros), 65.4% placed and 66.5% after the
clock tree.

Staging SRAMs. Each staging SRAM (416.64 x 118.78 um) is placed unturned at
the west or east end of the band, flush with the partitions' outer edge and
2 um below the north partitions, with its pin edge facing south into the band
logic. That leaves about 110 um of rows in front of it (48 um needed), and a
6 um keep-out surrounds it. Every partition band pin lies between the two
SRAMs, in the 1,407 um central stretch of the band, so no partition net
crosses a macro.

Plain channels. The channels between ``u_pair0`` and ``u_pair2`` (north) and
between ``u_pair1`` and ``u_pair3`` (south) are 39.68 um wide, because the
east partitions are moved down to the site grid, and no macro lies within
40 um of them. A soft placement blockage covers each channel. Without it
(at a band of 174 um), 811 band cells went into the south channel and 852
into the north one, and 203 nets had to leave the south channel through its
40 um mouth, where the router counts 160 tracks.

Upload group. Each upload port has its own ``sg13g2_buf_8`` pad driver. The
upload registers, the test multiplexers and the drivers are placed as one
group, one port a row in pad order, at the mouth of the south channel next
to the upload pads. One branch of the clock tree then serves them all, and
no pad wire runs up the channel.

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
  global and detailed routing passed.
- The 210 um band reached 66% only with the rim counted. Over its rows less
  keep-outs it was at 74.9% placed, so the band went to 240 um (64.5% placed)
  and then back to 232 um. From 174 um the band has cost 58 um of die
  height, 0.174 mm2 (1.7% of the die).


Die and pads
------------

Each pad row stands 140 um inside the die edge (70 um seal ring offset and
70 um bond pad), followed by 180 um of pad and 60 um to the partitions, so
the die is the core without its rim plus 2 x 380 um:
(2,240 + 760) x (2 x 1,230 + 232 + 760) = 3,000 x 3,452 um. The snapped
core leaves 56.3 to 58.9 um between the pad rows and the core for the core
power ring, and the floorplan check requires at least 50 um.

- Every edge has 20 pads of the 80-lead QFN at 80 um. The west and east rows
  have 3,452 - 2 x 320 = 2,812 um for them, and the north and south rows
  2,360 um.
- Channel pads sit on the west (channels 0 to 3) and east (4 to 7) edges, and
  the SPI, clock, reset, trigger and test pads on the north edge. Each edge
  has its supply pads in whole pairs. The pad order is given in *Integration
  notes*, section *Pads and board timing*.
- The upload pads are clustered on the south edge around the south channel,
  with pad centres from 739 to 2,262 um and the channel from x = 1,480 to
  1,520 um. All 18 switch on one edge, so the south edge's I/O supply pair
  sits in the middle of the cluster (1,460 and 1,541 um), with nine upload
  pads on each side.
- No supply pad abuts another pad. The kit's IOVdd and Vdd pads hold
  contacts 0.085 um from one side edge, and the other pads hold theirs
  0.09 um inside, so two such pads side by side put contacts 0.175 um
  apart against the 0.18 um of ``Cnt.b``. The kit's narrowest I/O filler
  (1 um) stands between a supply pad and any other pad: three in the south
  cluster, whose pads are otherwise at 80 um; the other edges have their
  supply pads apart from the signal pads. The floorplan stops if a supply
  pad abuts a pad, and ``make pad-abutments`` runs the kit's main and
  maximal decks at every abutment of the ring's cells in the die GDS, which
  sign-off's DRC, taking the I/O cells as black boxes, does not look into.

The kit's bond pad (70 x 70 um) has its opening 2.135 um inside its outline,
and every I/O cell has Activ 6.0 um inside its bond edge. A bond pad that
abuts its cell therefore has its opening 8.14 um from that Activ, against the
recommended 11.2 um (``Pad.d1R``). Since release 1.2 every bond pad stands
5.0 um out from its cell, towards the seal ring, which gives 13.14 um, and
the opening stays 30.7 um from the seal ring's Activ (25 um recommended,
``Pad.dR``). 3.1 um would meet ``Pad.d1R``, but a signal pad is joined in
TopMetal1 only, so its TopMetal2, a wide line, faces the cell's 3 um
TopMetal2 pin strip across the gap over 70 um, and TM2.bR wants 5 um there. A join
across the pad's width bridges the gap, from 2 um inside the bond pad over
the cell's 3 um pad pin, in TopMetal1 for a signal pad (the bond pad's own
TopVia2 array carries it to TopMetal2) and in TopMetal1 and TopMetal2 for a
supply pad. A join is 10 um wide, under the 30 um above which the kit wants
slots, and carries 1,050 mA in TopMetal1 at the LEF's 15 mA/um (1,120 mA in
TopMetal2 at 16 mA/um), against 16 mA on an upload pad and at most 86 mA on a
core supply pad under MBIST. The die ports stand on the bond pads, and the
hand-off pad list gives their centres.

The die GDS takes the kit's seal ring and fill in its top cell. Activ and
GatPoly fill stays outside every cell outline, and the metal fill also runs
over the partitions at its spacing, so the partition needs no fill of its
own. Since release 1.2 the die takes every layer below Metal1, seal ring and
fill included, from the rebuilt release 1.1 die, and only the metals are
filled anew, so that the base layers stay as released. 247 Activ tiles of
that fill lie under the moved bond pads, none under an opening. The kit's
density rules give, over the whole die:

=========  ========  =======
Layer      Limits    Density
=========  ========  =======
Activ      35-55%    38.0%
GatPoly    15%-      16.3%
Metal1     35-60%    41.6%
Metal2     35-60%    36.1%
Metal3     35-60%    48.1%
Metal4     35-60%    51.5%
Metal5     35-60%    54.6%
TopMetal1  25-70%    43.8%
TopMetal2  25-70%    40.8%
=========  ========  =======

Upload switching noise
~~~~~~~~~~~~~~~~~~~~~~

The 18 upload pads drive 10 pF each and all switch on the forwarded clock's
falling edge, so their load current returns through the I/O supply at once.
No package model is given, so we estimate the bounce for each nH of shared
IOVSS return inductance (``make sso-estimate``). Each pad's current is taken
as a triangle over its full swing, which the kit's Liberty gives as a
10-90% transition, and the faster of the two edges is used:

=====================  ======  ==========  ==========  ===========  =================
Pad                    Corner  Transition  di/dt       Bounce a nH  nH for 0.4 V
=====================  ======  ==========  ==========  ===========  =================
IOPadOut30mA           fast    1.18 ns     66 mA/ns    1.19 V       0.34
IOPadOut30mA           typ     1.62 ns     32 mA/ns    0.58 V       0.69
IOPadOut16mA (built)   fast    1.61 ns     35 mA/ns    0.64 V       0.63
IOPadOut16mA (built)   typ     2.26 ns     17 mA/ns    0.30 V       1.35
=====================  ======  ==========  ==========  ===========  =================

At the fast corner the 30 mA pads need less than 0.34 nH of return
inductance to keep the bounce under 0.4 V, the low output level of 3.3 V
CMOS. One bond wire with its lead has more than that, and the south edge has
no room for another supply pair.

Upload drive strength
~~~~~~~~~~~~~~~~~~~~~

The upload group therefore uses the kit's 16 mA output pad
(``pad_output_16ma``) for all 18 pads, the forwarded clock included. This
change came after the RTL freeze (see *RTL changes after the freeze*), and
its reason is the noise estimate above. The 16 mA pad is 0.14 to 0.16 ns slower at the slow corner
and under 0.08 ns slower at the others, but all 18 pads change together, so
only the spread of the data pads' rise and fall delays about the clock pad's
fall delay reaches the skew (``make pad-tables``, 10 pF, with the 5% derate
of the constraints):

======  ==============  ==============  ====================
Corner  30 mA pads      16 mA pads      Left of 1.5 ns, 16 mA
======  ==============  ==============  ====================
slow    0.604 ns        0.636 ns        0.864 ns
typ     0.586 ns        0.587 ns        0.913 ns
fast    0.538 ns        0.511 ns        0.989 ns
======  ==============  ==============  ====================

The board samples on the rising edge 8 ns after the falling edge that moves
the data. With the whole 1.5 ns of skew and half of the 16 mA pad's 10-90%
edge (3.75 ns at the slow corner), the receiver keeps at least 4.85 ns of
setup and 4.41 ns of hold at every corner. Sign-off times the pair at every
corner against the 1.5 ns window itself (*Timing budgets*).

The 16 mA pads halve the bounce, to 0.64 V per nH at the fast corner, so the
return must stay under 0.63 nH. That is still less than one bond wire, so
the package must share the return among several IOVSS paths (the other four
I/O supply pairs and any exposed pad bond). The point stays open in the
review table (F3) until the package model is known.


Board load on the three-state pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pad's own pin (0.37 pF) and the bond pad's metal (0.02 pF), the
required 10 pF board load is 10.39 pF at a channel pad or ``spi_miso``
(sign-off reads 10.388 pF, with or without the release 1.2 pad joins).
Every cell of the kit that can drive a bus or a three-state output (the InOut
and TriOut pads at 4, 16 and 30 mA) has delay and transition tables that end
at 10 pF at all three corners, and a max_capacitance of at most 10.08 pF
(``make pad-tables``). No other pad can serve these ports, so sign-off's
capacitance check stays pending on them.

Extrapolated linearly from the tables' 7 and 10 pF points, the built pads
take at most 0.044 ns longer at 10.39 pF than at 10 pF (slow corner), 0.046 ns
with the derate:

===================================  ======  ============  ================
Requirement                          Corner  As timed      At 10.39 pF
===================================  ======  ============  ================
reply loop within 56 ns              slow    0.544 ns      0.499 ns or more
MISO within 25 ns of SCLK falling    slow    12.928 ns     12.882 ns
===================================  ======  ============  ================

The reply loop figure is the least that is left if the whole step were
added again. The latency check already times the pad at 12.0 pF (the board,
the pin and 1.65 pF of net from the layout's own extraction, 0.011 pF of it
the pad frame's join), and the timers
extrapolate the tables in the same way.


Power
=====

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
(horizontal, crossing the SRAMs' Metal4 supply pins) and TopMetal1 (vertical,
the block's supply pins). The top routes signals up to TopMetal1 and carries
its ring and grid on TopMetal1 and TopMetal2. The top's TopMetal2 stripes
run on over the partitions and land on their TopMetal1 supply pins. A macro
grid with TopMetal2 stripes of its own had stopped inside the partitions and
left all four cut off from the top grid, which showed when the finish stage
first ran, so the landing gate now checks the grid connectivity of VDD and
VSS. TopMetal2 lines wider than 5 um that run side by side for more than
50 um keep 5 um apart (TM2.bR), in straps and rings too. On the die GDS the
closest such run is 5.000 um.

The static IR drop limit of 3% per rail is split: 1% inside a partition and
2% in the top, from the pads to the partition pins. MBIST switches all 18
SRAMs at once (about 63 mW of SRAM power at the slow corner and 97 mW at the
fast), which the functional workload never does, so the drop is checked with
MBIST activity as well as with the workload's.

The IR check (``make power-grid``) writes every macro in every cycle with
MBIST activity, and uses sign-off's power of the workload run for the
workload case. At the top, every core supply pad is a source at its own
cell, and the pad ring, the pad straps, the core ring, the stripes and their
joins to the partitions' TopMetal1 pins are solved as one resistive network
with the cells and partitions as loads. Each pad's current and each piece's
current density are then the grid's own. Every wire and via is compared with
the DC limit of its layer in the technology LEF, vias by the cut. Results on
the layouts of run record *Release 1.2*:

=========  ====  ==============  ==============  ===========  ===========================
Level      Rail  MBIST, slow     workload, typ   Share limit  Worst current against limit
=========  ====  ==============  ==============  ===========  ===========================
partition  VDD   0.36%           not solved      1%           0.20 (Metal1 rail)
partition  VSS   0.29%           not solved      1%           0.21 (Metal1 rail)
top        VDD   1.27%           0.72%           2%           0.16 (Metal1 rail, MBIST)
top        VSS   1.25%           0.64%           2%
=========  ====  ==============  ==============  ===========  ===========================

The two levels add up to at most 1.63%, under the 3% limit. The own check
solves the partition with MBIST activity only, the heavier case. Sign-off
gives each level's workload drop from its own model. Currents inside the
SRAMs and pad cells are left to the kit, which states no current limit for a
supply pad.

Supply pads and straps
----------------------

The west and east core supply pairs stand in the two lower band slots
(1,100 and 1,517 um), and the I/O pairs above them. The north edge has three
core pairs, so the pairs at the sides serve the south half. With the core
pair in the upper slots the south half's current ran up the pad ring's edges,
and the top's MBIST drop was 3.39% on VDD.

Every TopMetal2 stripe runs on past its ring leg onto the pad ring's
TopMetal1 rail of its net at its own 5 um width, with a TopVia2 array on the
rail (``flow/elbe_top/pad_straps.tcl``). A VDD stripe that meets the VDD pad
ends on the pad's TopMetal2 rail without vias, because the pad's own TopVia2
arrays lie under it. The grid generator does not join the ring to the pads:
its stubs at every pad cut the other net's stripes back short of their ring
legs, and only 9 of 45 VDD stripes reached theirs.

The north edge holds three pairs of supply pads, each joined by three 15 um
straps: TopMetal2 from the outer VDD ring to a VDD pad's TopMetal2 rail, and
TopMetal1 from the inner VSS ring, under the VDD ring, to a VSS pad's
TopMetal1 rail. The kit wants slots in TopMetal1 and TopMetal2 lines wider
than 30 um, hence three narrow straps.

Since release 1.2 the north ring also meets the core grid along its length.
Each TopMetal1 supply pin end of the two north partitions and the band's
last VSS stripe get a TopMetal1 jumper up to the ring edge of their net, with
a TopVia2 array under it (``flow/metal/supply_joins.tcl``). The VDD jumpers
pass under the inner VSS ring, which is TopMetal2 only. The inner ring is
widened in TopMetal2 towards the core, up to 5 um from the top VDD stripe,
and the VSS jumpers and the north VSS pad straps tie into the widening. A
jumper is 20 um wide where the neighbours leave room (10 um between jumpers
on the pins' 30 um pitch), else 10 um or the width of the line it continues.
Four VDD pin ends get none, because the north VSS pad straps run over them
in TopMetal1. TopMetal2 cannot run down from the ring, since the VSS ring
lies between the VDD ring and the top VDD stripe.

With MBIST activity (266.1 mA) the pads carry:

=====================  ================  ================
Pad pair               VDD               VSS
=====================  ================  ================
west                   76.8 mA (88.3)    84.8 mA (100.3)
east                   78.0 mA (90.0)    85.9 mA (101.6)
north, west            31.3 mA (45.2)    27.9 mA (34.5)
north, middle          29.7 mA (6.2)     26.9 mA (0.8)
north, east            50.4 mA (36.0)    40.6 mA (28.6)
=====================  ================  ================

The figures in brackets are release 1.1's. Every pair now carries at least
half of an even share, 26.6 mA. The middle VSS pad has the least margin
(0.3 mA); its three pad straps and the partitions' 4 um pins bound it. The
MBIST drop fell to 1.27% on VDD and 1.25% on VSS.


Verification
============

The self-checking testbench runs the RTL of both levels and the netlists.
Sign-off scores it with mutants and coverage:

=========  ======================  ======================  =====  ========
Level      Mutants caught (85%)    Control mutants (70%)   Lines  Branches
=========  ======================  ======================  =====  ========
partition  26 of 30                18 of 20                97.3%  96.2%
top        27 of 30                19 of 20                96.0%  95.2%
=========  ======================  ======================  =====  ========

These are the figures of release 1.3, whose RTL changes moved the draw. Its
survivors have not yet been answered with better tests (README, *Open*).

The percentages in the heading are the scores that sign-off requires. The
bench's runs include HDR-DDR read messages, a ternary line pulse between
symbols and comparator targets of 2, 3, 5 and 6, which catch mutants of the
DDR read flag, the ternary change detection and the target compare. A
tracker run fills the 16-entry address table with bench targets through
ENTDAA, SETDASA and SETNEWDA and renames every entry in turn, and the MBIST
run reads an image word in each cycle around a run's end, resets the core in
mid-run and writes a start together with a reset. These killed seven of the
thirteen survivors of the runs before (run record *Sign-off from a clean
checkout*). The backlog run ends with rounds in which the odd channels write
runs of records in consecutive cycles while the staging buffers fill, so
that a delayed answer and a prompt one of the same partition reach the merge
queue back to back. That kills the mutant of the queue's tail (run record
*Extra rules, merge queue and switching noise*).

Sign-off's bench takes at most twelve runs, 40 s for all of them, and no
reference inside the design, so the directed runs of the 1.3 repairs sit
beside it. ``make directed-runs`` runs eight more runs of the chip
testbench (``emulator_words``, ``ring_burst``, ``overflow_time``,
``upload_rate``, ``stage_count``, ``stage_timeout``, ``sram_reset`` and
``rearm_marks``), each of which must end in BENCH PASS with no error from an
assertion or a macro model. In ``rearm_marks`` the trigger is re-armed by an
SPI write that is under way while a record triggers, and a second record
triggers again 40 to 300 cycles after the first, so every capturing ring must
hold both marks. In two of its rounds each triggering record is followed by
records in consecutive cycles, which still wait for the SRAM port when the
mark arrives, so a mark written ahead of them shows. ``make test-mark-spacing`` drives the partition alone with
two marks 2 to 300 cycles apart beside records in consecutive cycles, also
around a 4096-cycle step of the channel time, and requires every mark in the
ring. The chip's sequencer can send two marks 2 cycles apart (a trigger, the
re-arm in the next cycle and a completing hit in the one after), which the
chip testbench cannot time exactly, but any three of its marks span more than
350 cycles, and the trials keep to that. Its burst case aims at the bound of
*Ring writer queue*. Channel 0 forms a record in every cycle for most of the
ring after a quiet spell across a 4096-cycle step, with a second step and four
such marks inside the burst and no pop until it ends. The testbench reads the
write queue's count inside the design, and every trial peaks at 9 of the 12
entries. Because no read takes the port, the first record finds the queue
empty and one entry waits where the bound allows three.

The waiting pair case aims at the bit 12 that each queue entry keeps for its
pair. The bit matters only when an entry from before a 4096-cycle step writes
its pair after the step, and it differs from the tail's input only once a
record from after the step has reached the queue's tail. One input gets
there: the first record after a quiet spell across a step, which needs a pair,
forms in the last cycle before the next step, a pop read takes the port in the
cycle that would have written its TIME_LOW, and the next record, from after
the step, reaches the queue's tail meanwhile. A mark or an overflow group
carries the channel time, so one taken ahead of such a record leaves it in
the same epoch and without a pair, and a group waits only behind a mark
of forbidden spacing. On each channel the case stores two records for the
pop to read, moves the first record from 2 cycles before the step to 1 cycle
after it and the read from 0 to 3 cycles after that record reaches the ring
writer, and compares every rebuilt 48-bit time. The testbench reports from
inside the design the two trials that write a pair behind a newer record. A
copy of the RTL that loads every entry's tag in every cycle, as a survivor of
sign-off's draw does, rebuilds the first record of those trials one epoch
late. These runs do not enter sign-off's mutant and coverage scores.

Five mutants survived the bench of the first full pass. Each survivor is a
patch of a copy of the RTL (``tests/cases/mutants``) that changes
exactly the instance that sign-off mutated. The mutated copy is synthesized with the layout's
settings and compared with the unmutated RTL by the equivalence checker, with ``scan_en`` and
``test_mode`` held at 0 as in the project's own equivalence runs. A change that is hidden only as
a sequence is proved by a model checker instead, and a change that the pins can show gets a test.

=============  =========  ==========================================  ===========  ======================
Mutant         Level      Change                                      Result       How
=============  =========  ==========================================  ===========  ======================
top 17         top        ``second_shown`` never set, so the upload   killed       testbench check
                          busy flag falls when the second beat is
                          loaded
top 20         chip       partition 1 loads its read data on the      stays        argued, see below
                          acknowledge of a write
partition 10   partition  channel 1 sets ``image_reading`` on image   stays        argued, see below
                          writes too
partition 17   partition  the test-mode bypass of the reset           proved       equivalence checker,
                          synchronizer takes ``rst_n`` inverted                    ``test_mode`` = 0
partition 97   partition  channel 0 leaves entry 5 out of             proved       model checker (PDR)
                          ``free_found``
top 104        chip       partition 1, channel 0 loads its dynamic     stays        argued, see below
                          address on any ninth bit with the DAA
                          acknowledge, in any phase
=============  =========  ==========================================  ===========  ======================

``make mutant-proofs`` runs the two proofs and fails unless both pass. ``make test-mutant-proofs``
runs the same checks on mutants that change the pins (partition mutant 7, whose trigger mark is
stuck at 1, top mutant 0, which never arms the trigger, and the address table with entry 15 left
out) and fails unless each is rejected.

- Top 17 is not equivalent. The software reset must wait until the upload port has finished the
  second beat, but the mutant starts it one edge after that beat is loaded, while it is still on the
  pins, so the core reset asserts two cycles early. The pins show the same beats, and the bench
  accepts any timestamp origin from 16 to 48 edges after the write. A check in the resets run kills
  it: after each software reset in mid-record one record is captured, and its origin must lie at
  least 20 edges after the edge that put the last second beat on the pins (two cycles of the beat,
  two edges to assert the reset and 16 cycles of reset). The RTL gives 20 at all eight offsets, the
  mutant 18 or 19. The equivalence checker ends without an answer (exit 2).
- Top 20 changes a partition output, so it can only be hidden by the top. The write's data reaches
  the register master's answer, but MISO loads answer data only in a read frame and only once that
  read has been answered, which replaces it. No test at the pins can kill it. The equivalence
  checker, with the partitions read as RTL, ends without an answer (exit 2, 420 s). A proof would
  need a sequential check across ``spi_sclk`` and ``core_clk`` of the SPI port, the register master,
  the port registers and the partition's register slave.
- Partition 10 is not equivalent at the partition's pins. The checker finds a difference on
  ``reg_rdata`` (exit 1) with a request in every cycle: a read valid clears the flag while a second
  image read is still in flight, and a write grant in the same cycle keeps it set. The register
  master keeps one access outstanding and starts the next only after the answer or its 32-cycle
  timeout, so the chip never sends two image reads within three cycles and no test at the pins can
  kill it. A proof would need a sequential check of the partition with that pacing assumed.
- Top 104 holds the I3C decoder's ``PHASE_DAA_ADDRESS`` match at 1 in the load of
  ``dynamic_address``, so the address loads on any ninth bit while ``emu_daa_ack`` is high. That
  flag is set only on the eighth bit of a DAA address, in that phase, and the target block clears
  it in every cycle in which the phase leaves ``PHASE_DAA_ADDRESS`` (the DAA ninth bit, a start or
  stop, a disabled channel). It is therefore high only in that phase, and the mutant equals the RTL
  in every state reachable from reset. The bench drives DAA with the acknowledge on this channel
  (nine such ninth bits in the protocols run, two of them on partition 1 channel 0), and a monitor
  on a copy of the RTL never saw the flag high in another phase. Sign-off's own proof ran out of its
  time, so it stays a survivor.
- Partition 17 is equivalent only with ``test_mode`` low, which the testbench never raises (exit 0).
  With ``test_mode`` free the checker finds a difference on ``bist_done`` (exit 1), because the
  mutant holds every flop on the partition's synchronized reset in reset while ``rst_n`` is high.
- Partition 97 changes the next state of the table's write index when only entry 5 is free. That
  state cannot be reached, but the equivalence checker finds no relation between the registers that
  rules it out (exit 2, also after 1178 s with ``rst_n`` named as the reset). The model checker
  proves that the address table as written and the mutated table give the same read data for every
  input sequence after one reset (PDR, 190 s). The proof covers the module, so it holds for every
  instance. With entry 15 left out instead, it finds a difference about 100
  cycles after the reset, because the table can hold exactly entries 0 to 14.

Partition 17 cannot show at the chip's pins in the RTL either: in test mode
the channel pads and ``spi_miso`` are off and the scan outputs are tied low,
so only the stitched chains could show it. This is an argument, not a proof.

Of the nine survivors of release 1.4's draw, three change what the pins or the
SRAM models see, and the chip testbench now catches them:

- Partition 3 (the image collar's ``bist_wen_q`` stuck at 1) turns every
  March read of channel 1's image into a write-through of the expected word,
  and partition 100 (the ring collar's ``ren_q`` stuck at 1) turns every ring
  write of channel 1 into a write-through. The SRAM models reject a
  write-through (*Memories*), so the mbist and resets runs fail on 3, and
  every run that writes an odd channel's ring, the workload run among them,
  fails on 100.
- Top 19 (partition 3's port register of ``bist_background[1]`` stuck at 1)
  runs March C- with inverted words, which the collars build and compare
  alike, so the run passes. The mbist run reads image words 0 and 255 of every
  channel after its first run, and on the mutant channel 6 word 0 reads
  AAAA_AAAA where the last March write left 5555_5555.

``make test-bench-mutants`` runs each of the three patches
(``tests/cases/mutants``) through the run that must fail on it. The other six
pass all eight runs:

- Partition 11 is the change of release 1.3's partition 10, argued above.
  The emulator's own image reads raise no ``read_valid``, so only a register
  read can clear the flag, and the chip sends one access at a time.
- Partition 17 is the reset synchronizer's bypass, seen only in test mode.
- Partition 95 leaves entry 5 out of ``free_found`` and is the table change
  that ``make mutant-proofs`` proves (``pair_97.patch``).
- Top 20 loads read data on a write's acknowledge and top 107 is the DAA
  change of top 104, both argued above.
- Top 97 loads every queue entry's tag in every cycle. It shows only when a
  pop read takes the ring port in the one cycle that would write the TIME_LOW
  of a record formed in the last cycle before a 4096-cycle step. The chip's
  pops follow ``rec_avail`` through the upload arbiter, so the pins cannot
  place a pop read in that cycle, and the waiting pair case of ``make
  test-mark-spacing`` stays the only test that fails on it.

Our own checks cover what the sign-off command does not measure. ``make
signoff`` rebuilds both levels to the die GDS and the hand-off views, runs
sign-off on the partition and then on the top, and runs every check below.
It fails if any of them does. Each check has a ``test-`` target that shows it
failing on a bad input.

==============================  ============================  ================================================
Check                           Command                       Result
==============================  ============================  ================================================
floorplan, utilization, scan    ``make check-floorplan``      passes (see *Floorplan* and *Scan*)
scan shift, routed netlists     ``make scan-shift-sim``       passes through all eight chains
MBIST, routed netlists          ``make mbist-gate-sim``       passes in 10,282 cycles, stuck bits in channel
                                                              5's ring and staging buffer 1 report exactly
                                                              their flags (``test-mbist-gate-sim``)
four-state simulation           ``make xprop-sim``            passes, no control output unknown after reset
SPI multicycle pairs            ``make test-spi-multicycle``  each check fails on its broken RTL copy
flat timing, both levels        ``make flat-timing``          passes in every mode at both corners (*Timing budgets*)
pad skew within a channel       ``make pad-skew``             passes at both corners (*Pad skew*)
clock trees, both levels        ``make clock-tree``           passes in every mode and corner (*Skew*)
IR drop and grid currents       ``make power-grid``           passes (see *Power*)
pad tables at the board load    ``make pad-tables``           see *Board load on the three-state pads*
TopMetal2 spacing               ``make check-tm2-spacing``    passes (see *Power*)
die GDS, seal ring and fill     ``make die-gds``              built (see *Die and pads*)
density                         ``make check-density``        passes (see *Die and pads*)
abutments of the pad ring       ``make pad-abutments``        passes (see *Die and pads*)
reply loop and trigger          ``make latency``              passes (see *Latencies*)
hand-off views                  ``make handoff``              built, with a manifest (*Integration notes*)
==============================  ============================  ================================================


RTL changes after the freeze
============================

The RTL was frozen at ``5bc61f2``. Each later change has a reason from a
report or a test, and the top's layout was redone or patched for it.

=========  ===================================  ==========================================  ===================
Release    Change                               Reason                                      Layout
=========  ===================================  ==========================================  ===================
1.0        top reset bypasses as mux cells      sign-off's crossing check                   top laid out again
1.0        upload pads on the 16 mA cell        upload switching noise (*Edge rates*)       top laid out again
1.1        upload arbiter order                 review finding L9 and the failing           ECO on the routed
                                                ``make test-arbiter-fairness``              top of release 1.0
                                                (*Upload arbitration*)
1.3        I3C reply bit after a word advance   run ``emulator_words``                      both levels laid
           (second held word)                                                               out again
1.3        ring writer drops only by free       runs ``ring_burst``, ``overflow_time``
           entries, overflow group time,        and ``make test-mark-spacing``
           trigger marks
1.3        partition ring reads ahead of        run ``upload_rate``
           writes, arbiter frees a pop's
           place when its answer arrives
1.3        stage count and timeout written      runs ``stage_count``, ``stage_timeout``
           while armed
1.3        collars: no asynchronous reset on    run ``sram_reset`` with the SRAM
           macro inputs, A_BIST_EN two edges    models' pin timing checks
           into a reset
1.3        partition ``pad_in`` bound 1.0 ns    ``make pad-skew`` (*Pad skew*)
           (constraint)
1.4        two trigger marks wait for the       run ``rearm_marks`` and                     both levels laid
           SRAM port, 12-entry write queue      ``make test-mark-spacing``                  out again
1.5        ring writer queue fields as flat     sign-off's register check pairs flops by    both levels laid
           vectors (no change of function)      name                                        out again
1.5        clock slew and shift hold ECO in     ``make clock-tree`` (a clock pin at
           the top's pad frame stage            0.278 ns), sign-off's shift hold
=========  ===================================  ==========================================  ===================

Each 1.3 run fails on the RTL of release 1.2 and each 1.4 run on that of
release 1.3, and all pass on the current RTL (``make directed-runs``, run
records *Release 1.3* and *Release 1.4*). The 1.1 change is kept as
a patch under ``eco/``, whose scripts build releases 1.0 to 1.2 at commit
``8b84321``.
