Two SRAM rows in the partition
==============================

To bring the top to 66% we narrowed the core: each partition stacks its SRAMs in two rows of two
(1,100 x 1,210 um), which makes the core about 2,240 um wide instead of 3,660.

The first version put one staging SRAM on each side of the central column and a 174 um band.
Global routing failed (GRT-0116): 340 nets from the partitions' band pins had to cross each staging
SRAM to reach the column, where only Metal5 passes over the macro, and demand reached 272% over the
east SRAM near (1872, 1670) um.

We moved the staging SRAMs to the west and east ends of the band, pins still facing the band logic,
and put the partitions' band pins on the part of their edge nearest the column, so that no partition
net crosses a macro. Band cells had also filled the plain channels, and 203 nets had to leave the
south channel through its 40 um mouth; soft blockages over both channels cured that. At 174 um the
band still overflowed; at 210 um it routed.

==================================  ======================  ======================
Top, func, slow corner              Staging at the column   Staging at band ends
==================================  ======================  ======================
Band height                         174 um                  210 um
Global route                        failed, 272% peak       2 edges over, 93% peak
Routed core_clk setup               not reached             -1.17 ns (channel pads)
Routed hold (slow / fast)           not reached             +0.27 / +0.09 ns
Router markers                      not reached             0
==================================  ======================  ======================

The partition routed with no marker; an extraction run with propagated clocks found a -0.19 ns hold
miss on an image SRAM address pin that the flow's repair had not seen. A scripted ECO stage on the
routed partition now extracts, repairs setup and hold and reroutes incrementally; in this run it had
nothing left to repair (setup +0.68 slow, hold +0.29 slow and +0.11 fast).
