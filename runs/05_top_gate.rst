Closing the top's landing gate
==============================

After the channel pad enables moved into the partition, the routed top met func timing in the flow's
own report (core_clk +0.21 ns, upload_clk +0.03 ns), but the landing gate, which extracts every net
including the pad nets and reads the flow constraints, failed on three items:

- The forwarded clock's own output port (``upload_clk``) was an unconstrained endpoint. The timer
  drops an output delay on a clock's source pin; in the flow the pin now has a one-period bound on
  the clock's own arrival. Sign-off's mode constraints need nothing, since its check exempts clock
  source pins.
- The partitions' ``scan_en`` pins missed by 0.57 ns, because the flow timed ``scan_en`` at the
  8 ns period with a 4 ns input delay. It is 0 by case analysis in func and mbist and has 20 ns of
  its 40 ns period in shift; the flow now gives it the whole 8 ns period, which is still tighter.
- ``upload_data[12]`` missed by 0.01 ns with the pad nets extracted. The divider flop reached its pad
  through a weak buffer and 700 um of wire, so the forwarded clock was late, hold repair put 1.07 ns
  of delay cells on the data, and the delay cell's slow edge added 0.25 ns inside the pad. Every
  upload port now has its own pad driver, and the upload registers, test multiplexers and drivers
  are placed as one group in pad order at the south channel mouth.

==========================================  ===============  ==============
Landing gate, top (func)                    before           after
==========================================  ===============  ==============
Unconstrained endpoints                     1                0
Setup / hold, all groups (ns)               -0.566 / +0.101  +0.456 / +0.076
Upload, pad nets extracted, setup slow/fast -0.01 / +0.42    +0.46 / +0.63
Upload, hold slow/fast                      +0.57 / +1.12    +0.75 / +1.19
==========================================  ===============  ==============

A sign-off run of slack, electrical and constraint checks on this layout (with the pad LEFs, which
the configuration lacked until then) passed constrained, clocks, sdc and exceptions, and slack in
func and mbist at every corner. It failed in shift mode: recovery -0.86 ns from ``spi_cs_n``,
setup -3.99 ns from ``scan_en`` to the SPI port's falling-edge flops, output setup -9.84 ns to
``spi_miso``, and hold -2.92 ns from ``chan_io`` to the partitions' ``scan_in`` (the flow never
repairs that hold, since its constraints drop hold from the channel pads). Electrical failed on 52
pad pins over the pads' own limits at the 10 pF board load, which the configuration now lists as
macro pins. These stay open.

Later runs of the same flow lowered the band to 232 um (the top at 65.2% placed by the row-area
rule) and kept the partition's scan port buffers through repair, which a whole sign-off run of the
partition had found missing. The landing gate then read +0.30 ns setup and +0.093 ns hold at the
top, and +0.68 and +0.094 ns at the partition.
