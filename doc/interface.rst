=========
Interface
=========

Elbe-BAE has two design levels with ports of their own: the chip ``elbe_top``
with its pads, and the hardened partition ``channel_pair``, of which the chip
holds four copies (``u_pair0`` to ``u_pair3``, channels 2p and 2p+1). The
core runs on ``core_clk`` (8 ns) and the SPI port on ``spi_clk``. The upload
port forwards ``upload_clk``, which is ``core_clk`` divided by 2.

The testbench checks the design against this note. The bus side of a channel
(filter, decoders, emulator, tracker and the payloads of the bus records) is
specified in *Bus protocols*. Board-level pad timing is in *Integration notes*,
section *Pads and board timing*.


Chip ports
==========

Supply pads (five core and five I/O pairs) are kit cells without a port.
"In reset" is the level while ``rst_n`` is low or the core has not yet left
reset. Inputs without a value there are ignored.

==================  =====  ===========================================================
Port                Dir    Function
==================  =====  ===========================================================
core_clk            in     core clock, 125 MHz
rst_n               in     chip reset, active low, asynchronous assertion
chan_io[31:0]       inout  channel k uses bits 4k+3:4k (pad 0 SCL or SCLK, pad 1 SDA or MOSI, pad 2 MISO, pad 3 CS_n). Asynchronous inputs. Output enables are off in reset, in test mode and during an MBIST run. In test mode chan_io[4k] is the scan input of chain k
spi_sclk            in     SPI clock, mode 0, up to 20 MHz, low between frames
spi_cs_n            in     SPI frame select, active low
spi_mosi            in     SPI data in, sampled on the rising edge of spi_sclk
spi_miso            out    SPI data out, changes on the falling edge of spi_sclk, driven only while spi_cs_n is low and test_mode is 0, high impedance otherwise. It is 1 while rst_n and spi_cs_n are both low
upload_clk          out    forwarded clock, core_clk / 2. Low in reset
upload_valid        out    1 on the first beat of a record only. 0 in reset
upload_data[15:0]   out    record beats, high half first. In test mode upload_data[k] (k = 0 to 7) is the scan output of chain k
trig_in             in     external trigger, asynchronous, a hit source of the trigger sequencer
trig_out            out    trigger output. 0 in reset
test_mode           in     1 selects scan (shift and capture). 0 in functional use and MBIST
scan_en             in     scan shift enable, used only while test_mode is 1
==================  =====  ===========================================================

``rst_n`` must rise while ``spi_cs_n`` is high. ``trig_in`` pulses must be at
least 20 ns high and 20 ns low. Each rising edge of ``trig_in`` counts as one
hit. ``trig_out`` rises when the sequencer triggers and stays high until the
sequencer is armed again or reset.


Partition ports
===============

All functional inputs and outputs of ``channel_pair`` are registered next to
their pins inside the partition. ``clk``, ``rst_n``, ``test_mode`` and
``scan_en`` feed the clock, reset and test trees directly. The top registers
every signal that it sends to or takes from a partition, except ``pad_out`` and
``pad_oe``, which go straight to the pad cells with no logic in the top. Cycle
counts below are counted at the partition pins.

============================  ====  ======================================================
Port                          Dir   Function
============================  ====  ======================================================
clk                           in    core_clk
rst_n                         in    chip reset from the pad, synchronized inside the partition
chan_reset                    in    holds both channels in reset while 1 (level)
pad_in[7:0]                   in    pads of channel 2p (bits 3:0) and 2p+1 (bits 7:4), asynchronous
pad_out[7:0]                  out   pad levels, same bit order
pad_oe[7:0]                   out   pad output enables, 1 drives pad_out. Forced to 0 while test_mode is 1
reg_req                       in    register access request, one-cycle pulse
reg_write                     in    1 for a write, valid with reg_req
reg_addr[11:0]                in    partition register address, valid with reg_req
reg_wdata[31:0]               in    write data, valid with reg_req
reg_ack                       out   one-cycle pulse, at most 8 cycles after reg_req
reg_rdata[31:0]               out   read data, valid with reg_ack (0 for a write)
time_count[47:0]              in    time value for record stamping (see *Time alignment*)
rec_pop[1:0]                  in    pop request for channel 2p (bit 0) or 2p+1 (bit 1), one-cycle pulse
rec_avail[1:0]                out   1 while the channel's ring holds a record that has not been popped
rec_valid                     out   one-cycle pulse answering a pop
rec_chan                      out   channel within the pair of the answered pop (0 or 1)
rec_data[31:0]                out   the popped record, channel field (bits 31:29) 0
trig_mark                     in    one-cycle pulse, every channel writes a TRIGGER_MARK record (spacing in *Ring writer*)
trig_hit[2*COMPARATORS-1:0]   out   bit c*COMPARATORS+k is comparator k of channel 2p+c, one-cycle pulse
bist_enable                   in    MBIST enable (level)
bist_clear                    in    one-cycle pulse, clears the four sticky fail flags
bist_addr[8:0]                in    MBIST word address
bist_write                    in    one-cycle MBIST write at bist_addr
bist_read                     in    one-cycle MBIST read and compare at bist_addr
bist_background[1:0]          in    bit 0 pattern (0 solid, 1 checkerboard), bit 1 polarity (1 inverts)
bist_fail[3:0]                out   sticky fail flags: 0 ring of 2p, 1 ring of 2p+1, 2 image of 2p, 3 image of 2p+1
bist_done                     out   1 while bist_enable is 1 and no compare is pending in the partition
test_mode                     in    scan mode
scan_en                       in    scan shift enable
scan_in[1:0]                  in    scan chain inputs
scan_out[1:0]                 out   scan chain outputs, 0 in RTL, connected when the chains are stitched
============================  ====  ======================================================

Output levels while the partition is held in reset:

======================  ==========================  ==========================================
Output                  rst_n low or synchronizing  chan_reset high
======================  ==========================  ==========================================
pad_out, pad_oe         0                           0
reg_ack, reg_rdata      0                           answers every access (see *Register port*)
rec_avail, rec_valid    0                           0, rec_pop is ignored
rec_chan, rec_data      0                           0
trig_hit                0                           0, trig_mark is ignored
bist_fail, bist_done    0                           unaffected
======================  ==========================  ==========================================

``pad_oe`` goes to 0 as soon as ``rst_n`` falls, because the partition's reset
synchronizer asserts asynchronously. After ``chan_reset`` rises at the pin it
is 0 from the second clock edge on, once the pin register and one more stage
have taken the level into the channel reset. In test mode ``pad_oe`` is 0,
because its pin register is a scan flop that shifts random data while
``chan_io[4k]`` serves as a scan input, so the partition gates it with
``test_mode``.


Register port
-------------

The top sends one access at a time to each partition. ``reg_req`` is a
one-cycle pulse with ``reg_write``, ``reg_addr`` and ``reg_wdata``. The
partition answers every access with one ``reg_ack`` pulse, carrying
``reg_rdata`` for a read, at most 8 cycles after ``reg_req``. Reads of
unmapped addresses return 0 and writes to them or to read-only registers are
ignored, and both are acknowledged. While ``chan_reset`` is 1, channel
register reads return 0 and channel register writes are ignored, but
PARTITION_ID still reads its value. The top never sends channel accesses then.

The partition reads its rings only for pops, never for the register port.
A register access to an emulator image waits for cycles in which the
emulator does not read the image, and is still acknowledged within 8 cycles.


Record pop
----------

``rec_pop[c]`` asks for the oldest record of channel c that has not been
popped. The top keeps at most two pops outstanding per partition and issues
any two pops of a partition at least 4 cycles apart. A pop stops being
outstanding when its ``rec_valid`` pulse reaches the top's input register.
The pop that takes its place leaves the top's output register at the
earliest three cycles after the pulse at the partition pins.

Let a pop leave the top's output register in cycle n. The partition's pin
register holds it in cycle n+1, the channel's unpopped count changes in cycle
n+2, the partition's ``rec_avail`` output register shows it in cycle n+3, and
the top's input register in cycle n+4. The top pops channel c only when
``rec_avail[c]`` at its input register already reflects every earlier pop of
that channel, so it never pops an empty ring.

Each pop is answered by one ``rec_valid`` pulse with ``rec_chan`` and
``rec_data``, in the order in which the pops were issued. A pop reads its ring
in cycle n+1, and the answer is in the partition's output registers in cycle
n+5, unless three or more entries wait for that ring's SRAM port (see *Ring
writer*). The read then waits until fewer wait, so the latency is not fixed. A
second pop is answered after the first even when its own ring is read
earlier. The record keeps channel field 0 until the upload arbiter fills in
the channel index.


Time alignment
--------------

Let T(k) be the chip timestamp in core cycle k (0 in the first cycle after
the core leaves reset). The record time is T(E0), the timestamp of the cycle
that starts at the edge at which the first synchronizer stage captured the
event's last sample. The partition adds no offset. The top drives
``time_count`` in cycle k with T(k) - 2 at the partition pin.

The partition's pin register holds that value one cycle later, in the cycle
in which the record builder takes an event from the bus side. For an event
whose last sample was captured at E0, that is cycle E0 + 3, and the pin
register then holds T(E0 + 2) - 2 = T(E0).

``time_count`` must advance by exactly one in every cycle in which the
channels are out of reset. The ring writers tell the epoch of a waiting
record (timestamp bits 47:12) from that of the channel time by bit 12 alone.
The steps of the counter at a reset fall while the channels are held in
reset or before any record can form.


MBIST bus
---------

The MBIST controller in the top drives ``bist_enable``, ``bist_clear``,
``bist_addr``, ``bist_write``, ``bist_read`` and ``bist_background``. Each
partition registers them at its pins and again at each macro's pin edge.

The data of a write, and the expected data of a read, is ``base`` for
polarity 0 and ``~base`` for polarity 1, where ``base`` is:

==================  ================================================
Pattern             base
==================  ================================================
solid               32'h0000_0000
checkerboard        32'h5555_5555 at even addresses, 32'hAAAA_AAAA at odd ones
==================  ================================================

The 256-word macros ignore every operation with ``bist_addr[8]`` = 1. A read
is compared in the macro's collar, and a mismatch sets that macro's sticky
``bist_fail`` bit until ``bist_clear`` or ``rst_n``. ``chan_reset`` does not
clear the flags. ``bist_done`` is 1 while ``bist_enable`` is 1 and every read
issued so far has been compared. The controller keeps ``chan_reset`` at 1
from at least 2 cycles before ``bist_enable`` rises until 2 cycles after it
falls, and issues no operation in the cycle before or after a change of
``bist_enable`` at the macros.

A reset during a run must keep the same rule. The operations stop at the
partition pins as ``rst_n`` reaches the top, and ``bist_enable`` falls there
four edges into the top's reset. Each collar gates its memory enables
(``A_MEN``, ``A_BIST_MEN``) from the first ``core_clk`` edge into its own
reset and clears ``A_BIST_EN`` at the third (see *Elbe-BAE specification*,
sections *Memories* and *Resets*).


SPI port
========

A frame starts when ``spi_cs_n`` falls and ends when it rises. The host
drives mode 0 (``spi_sclk`` low when ``spi_cs_n`` changes), most significant
bit first. Rising edges of ``spi_sclk`` are numbered from 1 within a frame.

================  ===============  ==================================================
Rising edges      spi_mosi         spi_miso
================  ===============  ==================================================
1 to 8            command byte     status byte
9 to 24           address 15:0     0
25 to 56 (write)  data 31:0        0
25 to 32 (read)   ignored          0 (turnaround)
33 to 64 (read)   ignored          read data 31:0
================  ===============  ==================================================

Command byte bit 7 is 1 for a read and 0 for a write. Bits 6:0 must be 0 and
are ignored. Bits after the last one in the table are ignored, and ``spi_miso``
is 0 for them.

::

  spi_cs_n  ---\_______________________________________________________ ... _____________ ... ___________________ ... _________/---
  spi_sclk  ______/--\__/--\__/--\__/--\__/--\__/--\__/--\__/--\__/--\  ... __/--\__/--\  ... __/--\__/--\__/--\  ... __/--\________
  edge            1     2     3     4     5     6     7     8     9           24    25          32    33    34          64
  spi_mosi  ---X  R  X  0  X  0  X  0  X  0  X  0  X  0  X  0  X A15 X  ...  A0  X  x  X  ...   x  X  x  X  x  X  ...   x  X-------
  spi_miso  ---X  1  X  0  X  d  X  f  X  r  X  0  X  0  X  0  X  0  X  ...   0  X  0  X  ...   0  X D31 X D30 X  ...  D0  X-------

The diagram shows a read (R = 1). In a write, MOSI carries data bits 31:0 at
edges 25 to 56 and MISO stays 0. The status flags are d (done), f (failed)
and r (core in reset).

Status byte:

=====  =====================================================================
Bit    Meaning
=====  =====================================================================
7      1
6      0
5      done: the last access has completed, or was refused (1 after rst_n)
4      failed: the last access failed or was refused (0 after rst_n)
3      core in reset: the core domain is held in reset (rst_n release or software core reset)
2:0    0
=====  =====================================================================

Bits 5 to 3 show the state at rising edge 1 of the frame, because the
acknowledge and reset flags pass through two synchronizer stages clocked by
``spi_sclk``. A change that settles in the core less than one core cycle
before rising edge 1 can show either way.

Access rules:

- A write is issued when rising edge 56 has sampled its last data bit. A
  frame that ends earlier issues nothing.
- A read is issued when rising edge 24 has sampled the last address bit,
  even if the frame ends before the data is shifted out. Only the TIME_LOW
  read has a side effect.
- Read data is loaded at the falling edge after rising edge 32 if the core's
  acknowledge has been synchronized by then. Otherwise the frame returns
  32'hFFFF_FFFF and the read stays failed, also when the frame ends right
  after rising edge 32 and also when its acknowledge arrives later. At
  ``spi_sclk`` up to 20 MHz every read that is acknowledged within the
  32-cycle timeout returns its data.
- An access that completes while the previous one is still pending, or while
  status bit 3 is 1, is refused. Nothing is issued, and the next status byte
  shows done and failed at once. A later acknowledge of the earlier access
  changes neither flag.
- An access fails when it is not acknowledged within 32 core cycles, when it
  reaches the core while the core is in reset, when a core reset starts while
  it is pending, and when it addresses a partition (address bits 15:12 = 1 to
  4) during an MBIST run. A failed access has no effect. While the core is in
  reset the register master answers every request at once as failed, so
  nothing is pending when a reset ends.
- The software reset write is acknowledged at the core edge at which the
  core-in-reset flag rises, and the core reset asserts one cycle later at the
  earliest. An access can be issued into that reset only if the SPI port's
  two synchronizers (acknowledge and core-in-reset) resolve one SCLK edge
  apart. It is then answered as failed.
- ``spi_cs_n`` must rise at least 25 ns after the last rising edge and stay
  high for at least 50 ns. Raising it does not cancel an access that has been
  issued. At 20 MHz an access always completes before the next frame can
  issue one, so the host never waits between frames.


Register map
============

A register address is the 16-bit SPI address of a 32-bit word. Bits 15:12
select the top (0) or partition p (p+1). Addresses with bits 15:12 from 5 to
15 are not decoded: reads return 0, writes are ignored, and the access does
not fail. Undefined bits of a register read 0, and writes to them are ignored.

Every register takes its reset value on ``rst_n`` and on the software core
reset. An MBIST run also resets the channel registers, because the channels
are held in reset for the run. The exceptions are given with the registers.


Top registers
-------------

=======  ============  ======  ===========  ===================================================
Address  Name          Access  Reset        Fields
=======  ============  ======  ===========  ===================================================
0x0000   ID            RO      E1BE_0001
0x0001   CONTROL       RW      0            bit 0 software core reset (write 1 starts it, reads 0), bit 1 upload hold, bit 2 MBIST start (write 1 starts a run, reads 0)
0x0002   MBIST_STATUS  RO      0            bit 0 busy, bit 1 done, bit 2 fail, bits 8:4 first failing macro index
0x0003   MBIST_FAIL    RO      0            bits 17:0 sticky fail flag per macro (see below)
0x0004   MBIST_CYCLES  RO      0            core cycles of the last completed run
0x0005   TIME_LOW      RO      counter      timestamp bits 31:0, a read copies bits 47:32 into TIME_HIGH
0x0006   TIME_HIGH     RO      0            bits 15:0 timestamp bits 47:32 from the last TIME_LOW read
0x0007   UPLOAD_COUNT  RO      0            records uploaded since reset (wraps)
0x0008   TRIG_CONTROL  RW      0            bit 0 arm (write 1 restarts at stage 0, write 0 stops), bits 6:4 last stage (0 to 7)
0x0009   TRIG_STATUS   RO      0            bit 0 armed, bit 1 triggered, bit 2 a stage timed out, bits 6:4 current stage
0x0010   STAGE_MASK0   RW      0            stage s at 0x0010 + 4s (s = 0 to 7): hit mask bits 31:0, mask bits from 8 x COMPARATORS up read 0 and ignore writes
0x0011   STAGE_MASK1   RW      0            hit mask bits 63:32, mask bits from 8 x COMPARATORS up read 0 and ignore writes
0x0012   STAGE_MASK2   RW      0            bits 15:0 hit mask bits 79:64, bit 31 trig_in, mask bits from 8 x COMPARATORS up read 0 and ignore writes
0x0013   STAGE_COUNT   RW      0            bits 15:0 occurrences needed (0 counts as 1), bits 31:16 timeout in units of 256 cycles (0 none)
=======  ============  ======  ===========  ===================================================

Top addresses not listed read 0.

- MBIST_FAIL bit 4p+m belongs to partition p, macro m: 0 ring of channel 2p,
  1 ring of channel 2p+1, 2 image of channel 2p, 3 image of channel 2p+1.
  Bits 16 and 17 are staging buffers 0 and 1.
- MBIST_STATUS.fail is 1 when any MBIST_FAIL bit is 1. The first failing
  macro index is the lowest set bit of MBIST_FAIL, and 0 when none is set.
- busy is 1 from the start write until the run ends. done is set when a run
  ends and cleared by the next start. The MBIST registers read 0 after
  ``rst_n`` and after a software core reset until a new run starts, and a
  reset during a run discards its result. A start while busy is ignored.
- The timestamp counts ``core_clk`` cycles from 0, starting when the core
  leaves reset. An MBIST run does not stop it. The counter behind TIME_LOW
  runs one cycle behind the timestamp (see *Time alignment*), so a TIME_LOW
  read in core cycle k returns T(k) - 1.
- UPLOAD_COUNT counts records whose first beat has left the upload port. An
  MBIST run does not clear it.
- The trigger registers (TRIG_*, STAGE_*) and CONTROL.upload_hold keep their
  values across an MBIST run. TRIG_CONTROL reads back the value written.
- The write that starts a software core reset is acknowledged and reported
  done before the reset starts. When the same write sets bits 0 and 2, only
  the software core reset is carried out, and a start written while a
  software core reset waits is ignored too.


Trigger sequencer
-----------------

The hit vector has 80 bits. Bit ``channel * COMPARATORS + comparator`` is a
comparator hit, and bits from ``8 * COMPARATORS`` up are always 0. A stage
sees an occurrence in every cycle in which at least one hit selected by its
mask, or a ``trig_in`` rising edge with STAGE_MASK2 bit 31 set, is present.
Several hits in one cycle count once.

- Arming (TRIG_CONTROL bit 0 written 1) clears the stage counters, triggered,
  the timeout flag and ``trig_out``, and starts stage 0.
- When a stage has seen its number of occurrences, the sequencer moves to
  the next stage, or triggers if the stage is the last one. The occurrence
  that completes a stage does not count for the next. A stage counts its
  occurrences from its entry, also when it is entered again after a
  timeout. A count written at or below the occurrences the stage has seen
  completes it at its next occurrence.
- A stage with a timeout of N units that has not completed within N
  256-cycle units after it was entered returns the sequencer to stage 0 and
  sets the timeout flag, which stays set until the next arm. A stage's first
  cycle is the cycle after the completing hit of the previous stage, the arm
  or the timeout that entered it. A completing hit up to 256 x N cycles
  after that first cycle still counts; otherwise the stage times out at the
  end of that cycle. Hits that do not complete the stage do not delay its
  timeout. A timeout written at or below the whole units the stage has
  already spent times it out at the end of the first cycle in which the
  write is in effect, unless that cycle holds its completing hit.
- On a trigger the sequencer sets triggered, clears armed, raises
  ``trig_out`` and sends one ``trig_mark`` to every partition.
- ``trig_out`` rises within 12 core cycles of the last sample of the record
  that caused the final hit.


Partition registers
-------------------

Partition p answers at SPI addresses with bits 15:12 = p+1. Address bits 11:10
select channel 2p (0), channel 2p+1 (1), the partition registers (2) or
nothing (3, reads 0). The channel base addresses are:

=======  =======  =======  =======  =======  =======  =======  =======
ch 0     ch 1     ch 2     ch 3     ch 4     ch 5     ch 6     ch 7
=======  =======  =======  =======  =======  =======  =======  =======
0x1000   0x1400   0x2000   0x2400   0x3000   0x3400   0x4000   0x4400
=======  =======  =======  =======  =======  =======  =======  =======

PARTITION_ID is at 0x800 of the partition (SPI 0x1800, 0x2800, 0x3800,
0x4800). It is read-only and reads 32'h0000_C0DE.

Channel registers, by offset (address bits 9:0):

===============  ===============  ======  =====  ===================================================
Offset           Name             Access  Reset  Fields
===============  ===============  ======  =====  ===================================================
0x000            CONFIG           RW      0      bits 1:0 protocol (0 off, 1 I2C, 2 SPI, 3 I3C), bit 2 FILTER 2 (0 selects FILTER 1), bits 5:3 spike samples (0 off), bit 6 SPI CPOL, bit 7 SPI CPHA, bit 8 capture enable, bit 9 emulator enable
0x001            EMU_ADDRESS      RW      0      bits 6:0 I2C address, bits 14:8 I3C static address
0x002            EMU_PID_LOW      RW      0      PID bits 31:0
0x003            EMU_PID_HIGH     RW      0      bits 15:0 PID bits 47:32, bits 23:16 BCR, bits 31:24 DCR
0x004            EMU_MXDS         RW      0      GETMXDS reply bytes (see *Bus protocols*)
0x005            EMU_STATUS       RO      0      bit 7 dynamic address valid, bits 6:0 dynamic address, bits 6:0 keep the last dynamic address while bit 7 is 0 (0 after reset)
0x006            RING_STATUS      RO      0      bits 9:0 ring fill level (0 to 512), bits 31:16 dropped records (saturates at 0xFFFF)
0x007            RECORD_COUNT     RO      0      records written to the ring (wraps)
0x010 + 4k       COMP_PATTERN     RW      0      comparator k (k < COMPARATORS): pattern
0x011 + 4k       COMP_MASK        RW      0      1 = bit compared
0x012 + 4k       COMP_CONTROL     RW      0      bits 15:0 occurrence target (0 counts as 1), bit 31 enable. A write clears the occurrence counter
0x013 + 4k       COMP_COUNT       RO      0      bits 15:0 occurrence counter (saturates at 0xFFFF)
0x040 + 4e       TRACK_ADDRESS    RO      0      tracker entry e (0 to 15): bit 7 valid, bits 6:0 dynamic address
0x041 + 4e       TRACK_PID_LOW    RO      0      PID bits 31:0
0x042 + 4e       TRACK_PID_HIGH   RO      0      bits 15:0 PID bits 47:32, bits 23:16 BCR, bits 31:24 DCR
0x100 to 0x1FF   IMAGE            RW      none   emulator image word (offset - 0x100)
===============  ===============  ======  =====  ===================================================

Offsets not listed, and comparator offsets with k >= COMPARATORS, read 0.

- The ring fill level counts entries written and not yet popped, including
  those still waiting for the SRAM port. RECORD_COUNT counts every entry as
  it reaches the SRAM, extension, overflow and mark records included, so it
  can trail the fill level by the waiting entries. The dropped count includes
  dropped trigger marks.
- CONFIG and the EMU registers must be written while the channel's bus is
  idle. Records and replies from a transfer during which they change are not
  defined.
- The image is SRAM and has no reset value. A reset keeps it, and an MBIST
  run leaves test patterns in it. A write to an image word that is under way
  when ``rst_n`` falls may be lost, and no other word changes.
- A disabled comparator counts nothing. An enabled one counts every record
  that matches, ``((record ^ pattern) & mask) == 0``, and gives a one-cycle
  hit on the match that brings the counter to the target and on every later
  match, also after the counter has saturated.


Records
=======

========  ==========================================================
Bits      Field
========  ==========================================================
31:29     channel (0 to 7)
28:25     kind
24:12     payload
11:0      time, bits 11:0 of the record's 48-bit timestamp
========  ==========================================================

======  ==============  =====================================================
Code    Kind            Written by
======  ==============  =====================================================
0       START           bus side (also repeated START)
1       STOP            bus side
2       ADDRESS         bus side
3       DATA            bus side
4       CCC             bus side
5       DAA             bus side (dynamic address assignment result)
6       HDR_HIGH        bus side (HDR word, first half)
7       HDR_LOW         bus side (HDR word, second half)
8       ERROR           bus side
9       TRIGGER_MARK    ring writer
10      OVERFLOW        ring writer
11      TIME_LOW        ring writer, bits 24:0 = timestamp bits 36:12
12      TIME_HIGH       ring writer, bits 10:0 = timestamp bits 47:37, bits 24:11 = 0
13      HDR_CONTROL     bus side (HDR command or CRC word summary)
14, 15  reserved        never written
======  ==============  =====================================================

Payloads and times of the bus-side kinds are given in *Bus protocols*. The
comparators see every bus-side record as it is formed, with bits 31:29 set
to the channel's index within its partition (0 for channel 2p, 1 for channel
2p+1, because the four partitions are identical). They see it whether or not
capture is enabled and whether or not the ring keeps it, and they never see
the records written by the ring writer.


Ring writer
-----------

Each channel has a ring of 512 entries, written at up to one record per cycle
while CONFIG.capture is 1. Bus-side records are written in the order formed.
Every record and mark is written or dropped in the cycle in which it reaches
the ring writer, by the rules below and the free entries alone. The written
words then wait in order for the ring's single SRAM port, which takes one
word a cycle, so the SRAM trails the decisions by a few cycles (see *Elbe-BAE
specification*, *Ring writer queue*).

- Time extension. A TIME_LOW and TIME_HIGH pair, in that order, is written
  immediately ahead of any record whose timestamp bits 47:12 differ from
  those of the last record written into the ring. After any reset the first
  record gets a pair. The pair carries the timestamp of the record it
  precedes. A host rebuilds a record's 48-bit time from the last pair before
  it and the record's bits 11:0.
- Reserve. Three entries are kept for a trigger mark with its pair. A
  bus-side record, with its pair if it needs one, is written only if three
  entries stay free afterwards. Otherwise it is dropped and counted.
- Overflow group. After a drop, bus-side records are dropped until six
  entries are free. The ring writer then writes TIME_LOW, TIME_HIGH and
  OVERFLOW, and normal writing resumes. The OVERFLOW payload is the number of
  records dropped since the previous overflow group (or reset), saturating at
  8191. Its time is the channel time in the cycle in which it is written, and
  every record it counts was dropped in an earlier cycle. A record dropped in
  the group's own cycle is counted by the next group.
- Trigger mark. On ``trig_mark`` every channel with capture enabled writes a
  TRIGGER_MARK record (payload 0), with a pair if it needs one, using the
  reserve. The mark is written after the record of its cycle. When that
  record is the first half of an HDR word, the mark follows the second half,
  so the two halves share one pair. The mark's time is the channel time in the
  cycle in which the mark reaches the ring writer. It is not earlier than the
  time of the record that caused the final hit and at most 16 cycles later. A
  mark that finds fewer entries free than it needs is dropped and counted like
  a record, and the overflow group follows.
- Mark spacing. At the partition pin, ``trig_mark`` pulses are at least two
  cycles apart and any three span more than 350 cycles. Other spacing is
  forbidden input, and a mark may then be dropped and counted, with an
  overflow group following. Two marks can wait for the SRAM port, so marks
  within this spacing are written like any other. The top's sequencer keeps
  to it: it sends one mark per trigger, and each trigger after the first
  needs an arming, an SPI write of 56 SCLK periods (350 cycles at 20 MHz).

Extension pairs are decided together with the write from the records actually
written, so a pair never goes missing with dropped records.


Upload port
===========

A record leaves as two 16-bit beats, bits 31:16 first. ``upload_valid`` is 1
on the first beat and 0 on the second. Beats that carry no record have
``upload_valid`` = 0 and do not follow a first beat, and their data is not
defined. ``upload_data`` and ``upload_valid`` change at the falling edge of
``upload_clk`` and are sampled by the receiver at its rising edge. One beat
lasts one ``upload_clk`` period (16 ns).

::

  upload_clk    _________/-----\_____/-----\_____/-----\_____/-----\_____/-----\
  upload_valid  ___X     1     X     0     X     1     X     0     X     0     X
  upload_data   ___X R0 31:16  X  R0 15:0  X R1 31:16  X  R1 15:0  X   idle    X

While records wait, the port sends one record every four core cycles (two
beats). The receiver starts a record at a beat with ``upload_valid`` = 1 and
takes the next beat as its low half, and it restarts this framing after
``rst_n``. ``upload_clk`` runs continuously once the core has left reset
after ``rst_n``, also through a software core reset and an MBIST run.

Records of one channel leave in ring order. The arbiter takes the four
partitions in turn and the two channels of each partition alternately, and
writes the channel index into bits 31:29. A partition is skipped while it
has two pops outstanding or popped within the last four cycles. When all
eight rings hold records, the port serves the partitions in turn and the two
channels of each alternately, so the order repeats every eight records (2, 4,
6, 0, 3, 5, 7, 1 when every ring fills from reset), both while the staging
buffers fill (one pop a cycle) and once they are full, when each pop follows
an upload. Where a partition answers late because three or more entries wait
for a ring's SRAM port, its turn passes to the next partition and comes back
within four pops. CONTROL
bit 1 (upload hold) stops the port after the record in progress, and records
collect in the staging buffers and the rings until it is cleared.


Simultaneous requests
=====================

Where two requests meet on one address or resource, the outcome is:

==================================================  ==================================================================
Case                                                Outcome
==================================================  ==================================================================
ring write and pop read in one cycle                the read goes first while fewer than three entries wait for the ring's SRAM port, otherwise the write goes first and the read waits
two outstanding pops and ring writes                each read follows the row above for its own ring, answers stay in pop order
emulator image read and register access to it       the emulator goes first, the register access waits and is still acknowledged within 8 cycles
register write of an image word the emulator holds  the emulator sends the word it prefetched (it holds word[pointer] and word[pointer+1]), the new value is used from its next read of that word
comparator register write and a matching record     the write takes effect from the next record, a record compared in the cycle of the write uses the old settings, then a COMP_CONTROL write clears the counter (COMP_PATTERN and COMP_MASK writes keep it)
stage register write while armed                    takes effect in the next cycle, a hit in the cycle of the write uses the old settings
trigger mark and a record in the same cycle         both are written, the mark after the record (after both halves of an HDR word)
trigger mark while the reserve is in use            written if it finds the entries it needs (one, or three with a pair), otherwise dropped and counted, and an overflow group follows
trigger mark soon after the previous one            written like any other mark, after the records taken before it (two marks can wait for the SRAM port)
MBIST start and channel traffic                     the channels, arbiter and upload logic are held in reset for the run, records in flight are lost, ring, image and staging contents are lost
software core reset and channel traffic             every record in the rings, the arbiter and the staging buffers is lost, the record on the upload port is completed
MBIST start or software reset during an upload      delayed until the record's second beat has ended (at most 4 core cycles)
SPI access during a core reset                      reported failed, nothing is issued
software core reset and a pending SPI access        the access is reported failed
SPI register access to a partition during MBIST     reported failed
rst_n during an MBIST run                           the run is aborted and its result discarded
software core reset during an MBIST run             the run ends first (no further operation, bist_enable drops after one idle cycle, the hold is released 8 cycles later), then the reset starts. The result is discarded
MBIST start with or behind a software core reset    ignored
TIME_LOW read and counter carry                     TIME_LOW and the TIME_HIGH snapshot come from the same cycle
two hits for one stage in one cycle                 counted once
==================================================  ==================================================================

Cases not listed do not share a resource, so their order is free.
