First synthesis and the comparator count
========================================

The first synthesis of the partition at eight comparators a channel gave 34,731 cells against
the planned 24,000 (the limit's ceiling is 48,000). The top gave 10,575. Cells by unit, one channel:

=============================  ======
Unit                           Cells
=============================  ======
Bus side (sampler to emulator)  8,320
Channel registers               3,776
Ring writer and ring            2,657
Record builder                    287
Image port                        229
One comparator                    185
=============================  ======

Each comparator step costs about 1,170 cells in a partition (the comparator and its pattern, mask,
target and counter registers in both channels). Eight steps down to one comparator a channel gives
26,566 cells, the nearest to 24,000 that the range allows, and the top falls to 8,168 because the
sequencer masks shrink with it. COMPARATORS is therefore 1, set once in the package.

The partition was then placed and routed at 1,810 x 820 um with four SRAMs in one row: placed WNS
0.00 ns (worst setup +0.44, hold +0.06), detailed routing with no violation. The figures come from
the flow's own timing at the slow corner with placement parasitics.
