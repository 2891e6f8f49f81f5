Closure of clock trees, grid and upload pads
============================================

This record covers the changes after the first full pass, each made at its cause: limits on clock
edges, a top tree that was balanced to the wrong flops, SRAM clock taps that overloaded their
nets, an IR check that handed the pads' current out by distance, a grid whose stripes stopped
short of the ring, and the upload pads' drive strength. The partition was laid out again at
commit 98a2853 (clock taps), the top at 120ec66 (pads and grid). Figures marked "quick" come from
``signoff run --only slack,electrical,clocks`` on these layouts; the whole runs are in *Release
1.0*.

Edge rates
----------

The constraints set no limit on clock edges. Both levels now hold every clock pin to 0.23 ns
(``set_max_transition -clock_path``), sign-off's 0.15 ns bar at the typical corner carried to the
slow corner by the tree cells' slow-to-typical ratio of 1.53 to 1.55 (specification, *Edge
rates*). The partition holds its data pins to 1.2 ns. The tree builder reads the clock limit and
aims its leaves at 0.167 ns.

The new check (``make clock-tree``) then found 20 partition pins and 8 top pins over the limit at
the slow corner, at 0.26 to 0.28 ns. All of them were on the tree nets that the early SRAM clock
taps: each tap adds a ``buf_8`` input to a net whose driver was sized before the tap existed (an
``inv_4`` with 0.175 pF). The tap step now raises that driver by one size. The SPI tree's root
pin, the ``spi_sclk`` pad's own output, came to 0.232 ns, since the root buffer stands in the
north channel 400 um from the pad. The pad now sits next to ``core_clk`` at the channel.

Skew across the levels
----------------------

The flat check showed ``core_clk`` skew of 1.71 ns across both levels at the slow corner. Each
partition's flops lay within 0.32 ns of each other, the top's flops within 0.31 ns, but the top's
flops arrived about 1.2 ns after the partitions' flops. The tree builder balances a block by the
clock tree path of its timing view, which ends at the block's latest flop. In the partition these
are the pad synchronizers' first stages, clocked 1.2 ns late on purpose. The top's layout now reads
a copy of each view whose path ends at the middle of the partition's other flops; the copies'
timing arcs are the views' own (the top's slack read the same with either copy).

Sign-off's skew figure for the top, 0.84 ns in the first full pass, is the latest top flop against
the staging SRAMs' early clock pins. That advance is built on purpose, so it stays.

Grid and supply pads
--------------------

The own IR check now solves the top's grid with every core supply pad as a source. On the layout
before the grid change it gave 3.39% on VDD and 3.95% on VSS with MBIST activity, against the
top's 2% share, and 1.80% and 2.08% with the workload. The drop built up along the west and east
pad ring, between the core supply pads, which stood in the upper band slots, and the south half of
the die. Two causes were fixed:

- The west and east core pairs now take the two lower band slots and the I/O pairs the upper two.
- ``-connect_to_pads`` had put stubs at every west and east pad, and the grid generator cut the
  other net's stripes back around them, so only 9 of 45 VDD and 29 of 45 VSS TopMetal2 stripes
  reached their ring legs. The ring is no longer joined by the generator. A hook carries every
  stripe on past its ring leg onto the pad ring's TopMetal1 rail of its net, at its own 5 um
  width, with a TopVia2 array on the rail.

The middle north pair still carries little (2.3% of VDD, 0.3% of VSS), because the north ring
joins the core only at its corners and one TopMetal1 stripe. Jumpers from the partitions' pin ends
to the ring would change that; with the margins below they were not made.

Upload pads
-----------

The 18 upload pads now use the kit's 16 mA output cell, a change after the RTL freeze whose reason
is the switching-noise estimate (1.19 V for each nH of IOVSS return with the 30 mA cell, 0.64 V
with the 16 mA cell, fast corner). The pad tables give 0.636 ns of clock-to-data skew at worst
with the derate, within 1.5 ns (``make pad-tables``).

Results
-------

=========================================  ======================  ======================
Figure                                     first full pass         this record
=========================================  ======================  ======================
clock pins over 0.23 ns, slow (own check)  no limit set            0
core_clk skew, both levels, slow           1.71 ns                 0.20 ns
top flops' spread, slow                    0.31 ns                 0.18 ns
top clock latency (sign-off, quick)        3.90 ns                 2.67 ns
partition setup / hold (quick)             +0.573 / +0.077 ns      +0.553 / +0.117 ns
top setup / hold (quick)                   +0.238 / +0.121 ns      +0.411 / +0.124 ns
flat timing, worst setup / hold            +0.189 / +0.077 ns      +0.380 / +0.120 ns
reply loop with pad timing                 55.952 of 56 ns         55.835 of 56 ns
top MBIST drop VDD / VSS (pads solved)     3.39 / 3.95%            1.59 / 1.41%
top workload drop VDD / VSS (pads solved)  1.80 / 2.08%            0.83 / 0.71%
worst grid current against the LEF limit   0.53 (Metal1 rail)      0.23 (Metal1 rail)
upload bounce, fast corner                 1.19 V/nH               0.64 V/nH
=========================================  ======================  ======================

The first column gives the first full pass (layouts of commit 0b5c430) for timing, latency and
noise. The clock and drop figures there come from the new checks on the first layout with the new
limits and pads but the old tree and grid (commit 798e997), since the checks did not exist before.

Not checked here: the kit's extra DRC rules on the new grid (sign-off leaves them out at this
size), and a package model for the upload noise.
