=============
Bus protocols
=============

Each channel follows one bus on its four pads. Pad 0 is SCL or SCLK, pad 1
SDA or MOSI, pad 2 MISO and pad 3 CS_n. The bus side of the channel
(``channel_bus``) samples the pads, filters them, decodes the selected
protocol (CONFIG bits 1:0), keeps the address tracker and runs the target
emulator. Its events become records in the record builder.

The configuration inputs are static while traffic runs. A decoder whose
protocol is not selected is held idle, gives no records and drives no pad.


Sampling and filter
-------------------

Sample n of a pad is the level that the first synchronizer stage captures at
the ``core_clk`` edge E0(n). Every edge takes a sample of all four pads. The
second stage holds it after E0(n)+1.

The glitch filter keeps an accepted level per pad. With FILTER 1 (CONFIG
bit 2 = 0) the accepted level after sample n is sample n. With FILTER 2 the
accepted level changes to v at sample n when samples n-1 and n are both v,
and is kept otherwise. In reset the accepted levels, and the samples before
the first, are 1.

The filter presents the accepted levels after sample n in cycle t(n), the
cycle after edge E0(n)+2. All edge and level conditions below are taken on
these presented samples. A pad has a rising edge at sample n when its
accepted level is 0 after sample n-1 and 1 after sample n.

Event timing
~~~~~~~~~~~~

The last sample of an event is the sample at which the filter accepts the
level change that completes the event. The last sample of each event is
named in the sections below.

- An event whose last sample is presented in cycle t is on the event outputs
  (``evt_valid``) in cycle t+1.
- A second record of the same sample (the MISO record of SPI) follows in
  cycle t+2 with ``evt_same_time`` = 1.
- The record time is the chip timestamp at E0 of the last sample.
- At most one event per cycle leaves the bus side.

Pad drive
~~~~~~~~~

``pad_out`` and ``pad_oe`` of ``channel_bus`` are registered. A drive change
that a presented sample causes in cycle t is on these outputs in cycle t+1
(edge E0+3 of that sample). The partition registers them once more, so the
chip pad changes after edge E0+4 of the sample. Output enables are 0 in
reset, while the emulator is disabled (CONFIG bit 9) and in HDR modes.
Open drain means ``pad_out`` = 0 with ``pad_oe`` = 1 for a low and
``pad_oe`` = 0 for a high. Push-pull means ``pad_oe`` = 1 with the level on
``pad_out``.

Reply loop
~~~~~~~~~~

The loop runs from a clock edge at the channel pad to the emulator's bit at
the pad. With FILTER 2 the edge is first captured at E0, accepted with the
second sample at E0+1 and reaches the pad register at E0+5. An edge that
just misses a capture waits at most one period, so the loop is 6 cycles plus
the pad's input and output time. With the pad timing of the routed chip it
fits the 56 ns limit (7 cycles), and FILTER 1 is one cycle shorter. The
figures are in *Elbe-BAE specification*, section *Latencies*.

Bus limits
~~~~~~~~~~

The decoders are exact when the bus keeps these limits at the pads, with
either filter setting. I3C SDR at 12.5 MHz (40 ns low, 40 ns high, 5 samples
each) is inside them.

.. list-table::
   :header-rows: 1
   :widths: 65 25

   * - rule
     - limit
   * - every SCL or SCLK level, and every CS_n level, lasts at least
     - 24 ns (3 samples)
   * - SDA, MOSI or MISO change to or from an SCL or SCLK edge
     - at least 10 ns
   * - CS_n change to or from an SCLK edge
     - at least 24 ns
   * - SCL low in a slot that the emulator drives (SCLK half period in SPI)
     - at least 64 ns (8 samples)
   * - SCL high after an I3C T bit that the emulator drives as 1, before the
       controller drives SDA
     - at least 64 ns
   * - CS_n falling to the first SCLK edge while the emulator drives MISO
     - at least 64 ns

The last three rules leave room for the reply loop and 8 ns of setup at the
controller. The emulator therefore cannot reply at 12.5 MHz, and the maxRd
byte of its GETMXDS reply says so.


Spike detector
--------------

In I2C mode, with CONFIG bits 5:3 (N) not 0, a detector watches SCL and SDA
on the synchronized samples ahead of the filter. A spike is a run of 1 to N
equal samples with the opposite level before and after it. The spike ends at
the first sample after the run. The first run after reset or after the
detector is switched on is never a spike. A change of the protocol clears a
spike not yet flagged; a change of N alone keeps it.

The detector only flags. Bit 11 (SPIKE) of an I2C record is 1 when a spike
on either line ended at a sample at or before the record's last sample and
after the last sample of the previous I2C record. Note that a spike of two
samples also passes FILTER 2 and can form a START or STOP of its own.


I2C
---

Bus conditions on presented samples:

- START: SDA falls while SCL is 1 before and after. Last sample: SDA low.
- STOP: SDA rises while SCL is 1 before and after. Last sample: SDA high.
- Bit: SCL rises. The bit is SDA in the same presented sample. A change of
  SDA in the sample in which SCL changes is not a START or STOP.

After START the decoder counts bits. The ninth bit of a byte is the
acknowledge, and its SCL rise is the last sample of the byte's record. The
first byte after a START is the address byte (bits 7:1 address, bit 0 R/W,
1 = read), the others are data bytes. 10-bit addresses and the general call
get no decoding of their own, and their bytes are recorded like any other.

A START seen while the bus is busy (no STOP since the last START) is a
repeated START. A STOP is recorded only while the bus is busy. Every START
or STOP is preceded by an SCL rise that samples one bit, so a byte counts as
cut only when two or more of its bits were sampled.

I2C records
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - kind
     - bits
     - field
   * - START
     - 0
     - repeated START
   * -
     - 1
     - cut: two or more bits of an unfinished byte were sampled
   * - STOP
     - 1
     - cut, as for START
   * - ADDRESS
     - 7:0
     - the byte (address in 7:1, R/W in 0)
   * -
     - 8
     - ACK: SDA was 0 at the ninth bit
   * -
     - 9
     - the emulator drove the ACK
   * - DATA
     - 7:0
     - the byte
   * -
     - 8
     - ACK: SDA was 0 at the ninth bit
   * -
     - 9
     - the emulator acknowledged this written byte or drove this read byte
   * -
     - 10
     - read: R/W of the last address byte was 1
   * - ERROR
     - 3:0
     - code 1: SCL fell while the bus was free (no START since the last
       STOP or reset), given once per free period. Every STOP condition,
       recorded or not, starts a new free period.
   * - every kind
     - 11
     - SPIKE

All other bits are 0.

I2C target
~~~~~~~~~~

The emulator answers as the target at ``cfg_i2c_address`` on pads 0 and 1,
open drain.

- Address byte with bits 7:1 equal to ``cfg_i2c_address``: the emulator
  drives SDA low from the SCL fall after the eighth bit to the SCL fall
  after the ninth.
- Write: the first data byte after its address is the word pointer. Every
  written byte is acknowledged (SDA low from the fall after its eighth bit to
  the fall after its ninth) and otherwise discarded.
- Read: from the SCL fall after the address ACK the emulator drives the
  bytes of the image (see `Target emulator`_), bit 7 first, each bit from
  one SCL fall to the next. It releases SDA for the controller's ACK. An ACK
  continues with the next byte at the following fall, a NACK ends the
  emulator's part until the next START.
- Clock stretching. If the prefetched word is not ready at the SCL fall at
  which bit 7 of a read byte is due, the emulator drives SCL low from that
  fall and keeps SDA released. In the cycle after the word is ready it
  drives bit 7 on SDA, and releases SCL one cycle later. SCL is never
  stretched otherwise.


SPI
---

A frame runs from CS_n falling (START record, last sample CS_n low) to CS_n
rising (STOP record, last sample CS_n high). SCLK edges while CS_n is high
are ignored. SCLK must be at its idle level (CPOL) when CS_n falls.

MOSI and MISO are sampled on the sampling edge, in the presented sample that
shows the new SCLK level. The sampling edge is the rising edge when CPOL =
CPHA and the falling edge otherwise. The other edge is the shift edge. Bytes
are most significant bit first. The eighth sampling edge of a byte is the
last sample of its two records: the MOSI record in cycle t+1 and the MISO
record in cycle t+2 with ``evt_same_time`` = 1.

SPI records
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - kind
     - bits
     - field
   * - START
     - all
     - 0
   * - STOP
     - 1
     - cut: CS_n rose with 1 to 7 bits of a byte sampled
   * - DATA
     - 7:0
     - the byte
   * -
     - 8
     - 0 MOSI, 1 MISO
   * -
     - 9
     - first byte of the frame
   * -
     - 10
     - MISO record of a frame in which the emulator drives MISO

All other bits are 0.

SPI target
~~~~~~~~~~

While the emulator is enabled it drives MISO (pad 2) push-pull during every
frame, from the cycle after CS_n falls is presented to the cycle after CS_n
rises is presented. The first MOSI byte of a frame is the word pointer. The
first MISO byte is 0x00, and the following MISO bytes are the image bytes
(see `Target emulator`_). MISO is 0 from the CS_n fall, and at each shift
edge it takes bit 7-b of the current MISO byte, where b is the number of
bits of that byte sampled so far. The pointer takes effect for the
second byte, so with CPHA = 0 its bit 7 appears at the shift edge after the
eighth sampling edge.


I3C SDR
-------

I3C SDR uses the START, STOP, repeated START and bit rules of I2C. Every byte
is nine bits: after the address byte the ninth bit is the ACK, after a
written byte it is the parity bit T = ~^D[7:0] (odd parity), and after a
read byte it is the target's T bit (1 = more data). The ninth bit's SCL
rise is the last sample of the record. A CCC byte whose T is wrong starts no
action of the tracker, the emulator or the HDR decoders, but is recorded.

Frames
~~~~~~

- The byte after a 0x7E/W address is a CCC code. Codes 0x00 to 0x7F are
  broadcast, 0x80 to 0xFF direct.
- Broadcast CCC: the following written bytes up to the next repeated START or
  STOP are its data.
- Direct CCC: every repeated START with an address other than 0x7E starts a
  direct part to that target, with data in the direction of its R/W bit.
  A repeated START with 0x7E/W starts a new CCC. STOP ends the CCC.
- Any other address after START, or after a repeated START outside a direct
  CCC, is a private transfer.

CCCs followed by the channel:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - code
     - name
     - effect
   * - 0x06
     - RSTDAA
     - tracker: every valid bit cleared, replacement pointer 0. Emulator:
       dynamic address cleared. At the CCC record.
   * - 0x07
     - ENTDAA
     - DAA mode until STOP (see `ENTDAA`_)
   * - 0x20
     - ENTHDR0
     - ``hdr_enter_ddr`` pulse with the CCC record (cycle t+1), HDR-DDR
   * - 0x22
     - ENTHDR2
     - ``hdr_enter_ternary`` pulse with the CCC record, HDR-Ternary
   * - 0x87
     - SETDASA
     - direct write, one byte: new address in bits 7:1
   * - 0x88
     - SETNEWDA
     - direct write, one byte: new address in bits 7:1
   * - 0x8D
     - GETPID
     - direct read, 6 bytes
   * - 0x8E
     - GETBCR
     - direct read, 1 byte
   * - 0x8F
     - GETDCR
     - direct read, 1 byte
   * - 0x94
     - GETMXDS
     - direct read, 5 bytes

Other CCCs are recorded with their data and have no effect. Other ENTHDR
codes are recorded only, and the decoder goes on reading the bus as SDR.

After ENTHDR0 or ENTHDR2 the SDR decoder gives no record and the emulator
drives nothing until the HDR decoder reports the exit (see `HDR decoders`_).
The SDR decoder then waits for a START with the bus free.

SETDASA and SETNEWDA act on the first data byte of a direct part whose
address was acknowledged, and only when its T is correct.

ENTDAA
~~~~~~

In DAA mode every repeated START with 0x7E/R starts a round. The ADDRESS
record of 0x7E/R is followed, when acknowledged, by 64 bits of ID without T
bits: PID bits 47:0, BCR and DCR, most significant first. Each 8 bits give a
DATA record at the SCL rise of their eighth bit. The controller then sends
the dynamic address in bits 7:1 and a parity bit in bit 0, equal to
~^address[6:0], and the target acknowledges in the ninth bit. That ninth
bit's SCL rise is the last sample of the DAA record. A repeated START with
any other address ends DAA mode and is decoded as usual.

I3C records
~~~~~~~~~~~

START and STOP are as in I2C (bit 0 repeated, bit 1 cut), with bit 12 = 0
and no SPIKE.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - kind
     - bits
     - field
   * - ADDRESS
     - 7:0
     - the byte (address in 7:1, R/W in 0)
   * -
     - 8
     - ACK: SDA was 0 at the ninth bit
   * -
     - 9
     - the emulator drove the ACK
   * - CCC
     - 7:0
     - code
   * -
     - 8
     - T as sampled
   * -
     - 9
     - parity error
   * - DATA
     - 7:0
     - the byte
   * -
     - 8
     - T as sampled (0 for an ID byte)
   * -
     - 9
     - parity error of a written byte (0 for read and ID bytes)
   * -
     - 10
     - read: a read byte or an ID byte
   * -
     - 11
     - emulator: it drove this read byte, it was the addressed target of
       this written byte (0 for the data bytes of a broadcast CCC), or (ID byte) it was still in arbitration after the
       byte's last bit
   * - DAA
     - 6:0
     - dynamic address
   * -
     - 7
     - parity bit as sampled
   * -
     - 8
     - ACK
   * -
     - 9
     - parity error
   * -
     - 10
     - the emulator took this address
   * - ERROR
     - 3:0
     - code 1, as in I2C

All other bits are 0. ERROR codes 1 to 7 belong to the SDR decoders, 8 to 15
are left to the HDR decoders.

I3C target
~~~~~~~~~~

The emulator answers on pad 1. ACKs and ID bits are open drain, read data
and T bits push-pull. Each bit is driven from the SCL fall that opens its
slot. An open-drain low is released at the next SCL fall, a push-pull T bit
at the SCL rise of its slot. Its dynamic address (DA) is invalid after reset
and while CONFIG selects another protocol or disables the emulator.

It acknowledges:

- 0x7E/W, always.
- 0x7E/R of a DAA round while it has no DA.
- its DA, in a private transfer. A write's first data byte is the word
  pointer, and the others are discarded. A read returns image bytes with
  T = 1 after every byte, so the controller ends the read.
- its DA in a direct part of SETNEWDA (W), GETPID, GETBCR, GETDCR or
  GETMXDS (R). The reply bytes of a GET are below, most significant first,
  with T = 0 after the last byte and 1 otherwise.
- ``cfg_i3c_static_address`` in a direct part of SETDASA (W) while it has no
  DA.

It does not acknowledge any other address or any other CCC.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - CCC
     - reply bytes
   * - GETPID
     - ``cfg_pid`` bits 47:40, 39:32, 31:24, 23:16, 15:8, 7:0
   * - GETBCR
     - ``cfg_bcr``
   * - GETDCR
     - ``cfg_dcr``
   * - GETMXDS
     - ``cfg_mxds`` bits 31:24 (maxWr), 23:16 (maxRd), 15:8, 7:0, then 0x00
       (maxRdTurn, least significant byte first)

Software loads EMU_MXDS. The emulator's clock-to-data time is over 12 ns, so
maxRd bits 5:3 should read 7.

The DA (``emu_dynamic_address`` and ``emu_dynamic_valid``) changes in the
cycle in which the record that carries the change leaves the bus side:

- SETDASA or SETNEWDA acknowledged by the emulator: DA = data bits 7:1.
- ENTDAA: the emulator ACKs 0x7E/R, drives ``{cfg_pid, cfg_bcr, cfg_dcr}``
  open drain, and stops for the round when it releases SDA for a 1 but
  samples 0. If it still drives after the 64th bit, it acknowledges the
  address byte when the parity bit is correct and takes the address as DA.
  Otherwise it does not acknowledge.
- RSTDAA clears the DA.


Address tracker
---------------

The tracker holds 16 entries of {valid, address[6:0], pid[47:0], bcr[7:0],
dcr[7:0]}, which ``tracker_entry`` shows for ``tracker_index`` one cycle
later. All fields are 0 after reset. It follows every target on the bus,
not only the emulator.

- ENTDAA: a DAA record with ACK assigns its address, with PID, BCR and DCR
  as sampled on the bus.
- SETDASA: assigns the new address with PID, BCR and DCR of 0.
- SETNEWDA: every valid entry whose address equals the addressed target takes
  the new address and keeps its other fields.
- RSTDAA: clears every valid bit and sets the replacement pointer to 0. The
  other fields keep their values.

An assignment writes all fields and the valid bit of one entry: the lowest
valid entry with the same address, else the lowest invalid entry, else the
entry at the replacement pointer, which then advances by one (modulo 16).
The pointer is 0 after reset. Every update is in the table 3 cycles after its
record leaves the bus side.


Target emulator
---------------

The emulator replies from the channel's 256-word image. It holds a word
pointer and two prefetched words, word[pointer] and word[pointer+1].

- The pointer is 0 after reset and while the emulator is disabled or CONFIG
  selects no protocol; a change from one protocol to another keeps the
  pointer and the held word. A pointer byte (I2C or I3C write, SPI first MOSI
  byte) sets it.
- A read starts at byte 0 of word[pointer] and sends bits 31:24, 23:16, 15:8,
  7:0. After the fourth byte the pointer advances by one (modulo 256), and
  the next byte is bits 31:24 of the new word.
- A new read transfer (address match with R/W = 1, or an SPI frame's second
  byte) starts again at byte 0 of word[pointer].
- A byte counts as sent at its ninth bit (I2C, I3C) or its eighth sampling
  edge (SPI), whether or not the controller acknowledges it.
- The emulator reads one word at a time through ``image_read``, first
  word[pointer] and then word[pointer+1], whenever it does not hold them.
  After enabling and after a pointer write it reads both. If the last
  sample of the pointer byte is presented in cycle t, word[pointer] is
  ready in cycle t+5 and word[pointer+1] in t+9. A read still in flight
  from before can delay both by up to three cycles.
- At an advance the held word[pointer+1] is taken over in the next cycle,
  so bit 7 of the new word is driven at the SCL fall or shift edge that
  opens its slot, within the same reply loop as every other bit. The
  emulator then reads the word after it, which makes one image read for
  every four bytes sent.
- A word that an image write changes after the emulator has read it is sent
  as it was read.

The emulator never writes the image.

.. HDR sections below

HDR decoders
------------

Two decoders follow the bus while it is in an HDR mode: ``hdr_ddr_decoder``
for HDR-DDR and ``hdr_ternary_decoder`` for HDR-Ternary. Both sit in
``channel_bus`` next to the SDR decoder and read the same filtered levels of
pad 0 (SCL) and pad 1 (SDA). The SDR decoder hands the bus over with a pulse
when it has decoded ENTHDR0 or ENTHDR2, and takes it back when the decoder
reports the end of HDR. While a decoder is active the SDR decoder, the address
tracker and the target emulator ignore the bus, and the emulator does not
drive.

Both decoders have the same ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, asynchronous active-low reset
   * - ``enable``
     - in
     - channel protocol is I3C (level); low returns the decoder to idle at once
   * - ``enter``
     - in
     - one-cycle pulse from the SDR decoder: ENTHDR0 (DDR decoder) or
       ENTHDR2 (Ternary decoder) has been decoded, including its T bit
   * - ``sample_valid``
     - in
     - the filter presents a new sample in this cycle (1 in every cycle in
       this design)
   * - ``scl``, ``sda``
     - in
     - filtered levels of pad 0 and pad 1 presented in this cycle
   * - ``active``
     - out
     - HDR mode in progress, registered
   * - ``exit_detected``
     - out
     - one-cycle pulse in the first cycle with ``active`` low after an exit
   * - ``evt_valid``, ``evt_kind[3:0]``, ``evt_payload[12:0]``, ``evt_same_time``
     - out
     - event outputs, registered, as for every decoder of the channel

``active`` rises in the cycle after ``enter`` and falls in the cycle in which
``exit_detected`` is 1. ``channel_bus`` forwards ``exit_detected`` to the SDR
decoder as ``hdr_exit``. The SDR decoder then resumes in the bus-free state
and expects a START, so the STOP condition that closes the exit pattern
gives no record of its own.

Common rules
~~~~~~~~~~~~

Event timing is the channel rule. An event whose last sample is presented by
the filter in cycle t is on the event outputs in cycle t+1. A word gives two
records, HDR_HIGH in cycle t+1 and HDR_LOW in cycle t+2 with
``evt_same_time`` = 1, so both carry the time of the last sample. Every flag
in a word's payload is the same in both halves.

After ``enter`` and after every restart the decoder first waits for a sample
with SCL low. A command word is then expected, and the patterns below are
recognized from then on. ``enter`` must therefore come no later than the SCL
low phase that follows the T bit of ENTHDR0 or ENTHDR2.

The restart and exit patterns are recognized by counting SDA changes
during which SCL does not change. Two counters are kept: SDA toggles and SDA
falling edges. Both are cleared at every SCL change (and, in HDR-Ternary,
at every word boundary).

- Exit. The fourth SDA falling edge with no SCL change in between ends HDR.
  The decoder gives a STOP record with the HDR flag, whose last sample is the
  one that shows SDA low for the fourth time. It then waits for a sample with
  SCL and SDA both high (the STOP condition), lowers ``active`` and pulses
  ``exit_detected``.
- Restart. An SCL change that follows at least four SDA toggles (and fewer
  than four falling edges) is a restart. The decoder gives a START record with
  the HDR flag, whose last sample is the one that shows the SCL change. This
  SCL change carries no bit or symbol.
- A word in progress when the fourth toggle is seen is dropped without a
  record.

The I3C patterns begin with SDA high and SCL low. The restart pattern is then
SDA high, low, high, low, high followed by SCL rising (four toggles, two
falling edges), and the exit pattern is four SDA pulses low (seven toggles)
followed by the STOP condition.

The bus must keep these limits at the pads. They hold for I3C at 12.5 MHz and
cover both filter settings.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - rule
     - limit
   * - every SCL and SDA level lasts at least
     - 32 ns (4 samples)
   * - SDA change to or from an SCL edge (HDR-DDR and patterns)
     - at least 10 ns
   * - skew between the two changes of a both-lines symbol (HDR-Ternary)
     - at most 4 ns
   * - first change of one symbol to the first change of the next
     - at least 32 ns

HDR-DDR
~~~~~~~

Data moves on both SCL edges. The decoder takes one bit at every SCL edge,
which is the SDA level in the first sample that shows the new SCL level. The
first bit of a command word is taken at the first SCL rising edge after the
wait for SCL low.

Every word begins with a two-bit preamble. Command and data words carry 16
payload bits, most significant first, and two parity bits, so they are 20
bits (10 SCL periods) long.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - word
     - preamble
     - bits after the preamble
   * - command
     - 01
     - D15 R/W (1 read), D14:D8 command code, D7:D1 target address, D0
       parity adjust, then PA1, PA0
   * - data
     - 10
     - D15:D0, then PA1, PA0
   * - CRC
     - 01
     - token 1100, then CRC5 bits C4:C0 (11 bits with the preamble)

The parity bits are PA1 = D15 ^ D13 ^ ... ^ D1 and PA0 = D14 ^ D12 ^ ... ^
D0 ^ 1. A word whose PA1 or PA0 differs has the parity error flag set.

A message is one command word, any number of data words and one CRC word.
The preamble is read as the levels on the bus, whichever side drives them.
After the command word and after each data word, preamble 10 starts a data
word and 01 starts the CRC word. A command word must start with 01. Any other
preamble gives an HDR_CONTROL record (code 2, last sample at the second
preamble bit), and the decoder then ignores SCL edges until a restart or an
exit. This covers a target that does not acknowledge a read (preamble 11) and
an aborted read. After the CRC word the decoder also ignores SCL edges
(including the falling edge right after C0) until a restart or an exit.

The CRC5 (see `CRC5 and CRC16`_) is computed over D15:D0 of every data word
of the message, in bus order, starting from 0x1F at the command word. The
command word, preambles, parity bits and token are not included. The
received C4:C0 is compared with the computed value when C0 arrives.

The last sample of a command or data word is the one that shows the SCL edge
of PA0, and that of a CRC word the one that shows the SCL edge of C0.

HDR-Ternary
~~~~~~~~~~~

Each symbol is a change of SCL, SDA or both, and carries one trit.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - change
     - trit
   * - SCL only
     - 0
   * - SDA only
     - 1
   * - SCL and SDA
     - 2

A symbol starts at the first sample (t0) whose SCL or SDA level differs from
the levels after the previous symbol. The trit is decided from the levels
in sample t0+1, which is the last sample of the symbol. If both levels are
back to their old values in t0+1 no symbol is counted. After the wait for SCL
low, the levels of that sample are the reference for the first symbol.

Every word is 12 symbols, most significant trit first, and is read as a
12-digit base-3 number V.

- Command and data words have a first trit of 0 or 1. V holds 18 bits:
  D15:D0 in V[17:2], PA1 in V[1] and PA0 in V[0], with the same parity rule
  as HDR-DDR. A value of 2\ :sup:`18` or more sets the coding error flag.
- The CRC word has a first trit of 2. The other 11 trits form a number R
  that holds CRC16 bits 15:0 in R[16:1] and a parity bit P in R[0], with
  P = ^CRC16 ^ 1. A value of 2\ :sup:`17` or more sets the coding error flag.

A message is one command word, any number of data words and one CRC word.
The first word after the wait for SCL low is the command word, and every
following word with a first trit of 0 or 1 is a data word. After the CRC
word the decoder ignores symbols until a restart or an exit.

Data words never begin with four or more SDA-only symbols (V would be at
least 262,440), and the CRC word begins with a both-lines symbol. The
pattern counters therefore run only from a word boundary. An SDA-only run
that starts inside a word is data, and the first SCL change inside a word
stops the counting until the next word boundary. While the decoder ignores
symbols, every SCL change clears the counters as in HDR-DDR. When the fourth
SDA-only symbol of a run is seen, the word in progress is dropped.
In HDR-Ternary every SDA or SCL change named in the pattern rules is a
symbol (a both-lines symbol counts as an SCL change), and the last sample of
a START or STOP record is the last sample of that symbol.

The CRC16 is computed over D15:D0 of every data word of the message, most
significant bit first, starting from 0xFFFF at the command word. The last
sample of a word is the last sample of its twelfth symbol.

Example: the data word 0x1234 has PA1 = 0 and PA0 = 0, so V = 18,640 and
the trits are 0 0 0 2 2 1 1 2 0 1 0 1. A message with this one data word
has the CRC16 0x0EC9 and P = 1, so R = 7,570 and the CRC word is
2 0 0 1 0 1 1 0 1 1 0 1.

HDR records
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - event
     - kind
     - records
   * - command word
     - 6, 7
     - HDR_HIGH with D15:D8, then HDR_LOW with D7:D0 (same time)
   * - data word
     - 6, 7
     - HDR_HIGH with D15:D8, then HDR_LOW with D7:D0 (same time)
   * - HDR-DDR CRC word
     - 13
     - one HDR_CONTROL, code 0
   * - HDR-Ternary CRC word
     - 13
     - HDR_CONTROL code 0 with CRC bits 15:8, then HDR_CONTROL code 1 with
       CRC bits 7:0 (same time)
   * - unexpected HDR-DDR preamble
     - 13
     - one HDR_CONTROL, code 2
   * - restart
     - 0
     - START with the HDR flag
   * - exit
     - 1
     - STOP with the HDR flag

HDR_HIGH and HDR_LOW payload:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 7:0
     - D15:D8 (HDR_HIGH) or D7:D0 (HDR_LOW)
   * - 8
     - 1 command word, 0 data word
   * - 9
     - parity error
   * - 10
     - mode: 0 HDR-DDR, 1 HDR-Ternary
   * - 11
     - read: D15 of the message's command word (for the command word, its own D15)
   * - 12
     - coding error (HDR-Ternary only, 0 in HDR-DDR)

HDR_CONTROL payload:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 7:0
     - code 0 HDR-DDR: received C4:C0 in bits 4:0, bits 7:5 zero.
       Code 0 HDR-Ternary: received CRC bits 15:8. Code 1: received CRC bits
       7:0. Code 2: bits 1:0 the received preamble, bit 2 set if a command
       word was expected, bits 7:3 zero
   * - 8
     - CRC error: received CRC differs from the computed one (0 for code 2)
   * - 9
     - word error: HDR-DDR token not 1100, or HDR-Ternary parity or coding
       error of the CRC word (0 for code 2)
   * - 10
     - mode: 0 HDR-DDR, 1 HDR-Ternary
   * - 12:11
     - code: 0 CRC word, 1 second half of an HDR-Ternary CRC word, 2
       unexpected preamble

START and STOP records from an HDR decoder have bit 12 set (HDR flag) and
the mode in bit 10, as the other HDR records. A restart is a repeated START,
so its bit 0 is 1. All other payload bits are zero.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - record
     - HDR-DDR
     - HDR-Ternary
   * - START (restart)
     - 0x1001
     - 0x1401
   * - STOP (exit)
     - 0x1000
     - 0x1400

CRC5 and CRC16
~~~~~~~~~~~~~~

Both checks are plain shift-register CRCs with the data entering most
significant bit first, no reflection and no final inversion. For every
data bit b the register c is updated as ``f = c[msb] ^ b``, then c shifted
left by one, then XORed with the polynomial if f is 1. The hardware applies
the 16 bits of a data word in one step.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - check
     - polynomial
     - initial
     - check values
   * - CRC5 (HDR-DDR)
     - x\ :sup:`5` + x\ :sup:`2` + 1 (0x05)
     - 0x1F
     - no data words 0x1F, 0x1234 gives 0x10, 0x1234 0xABCD give 0x0C
   * - CRC16 (HDR-Ternary)
     - CRC-16-CCITT, 0x1021
     - 0xFFFF
     - 0x1234 gives 0x0EC9, 0x1234 0xABCD give 0xA20F
