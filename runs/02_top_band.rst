Top with a full-width band
==========================

The first top placement used the planned floorplan: four partitions of 1,810 x 740 um with their
SRAMs in one row, a 240 um band across the full core width and two 40 um plain channels.

- The floorplan check measured 31.8% utilization for the top (0.331 of 1.041 mm2), against 66%.
  At 66% the band would be about 120 um high, which cannot hold a 119 um staging SRAM with its
  pin-edge registers. The die height is set by the pad frame, so narrowing the band does not help.
- Every channel pad input missed its 8 ns bound by 15.8 ns. The locked board model drives the pad
  with a buf_4 into the chip's own 10 pF output load, which gives a 13 ns edge. The pads now get an
  input edge of 1 ns in place of a driver, which the sign-off rules allow for pads; the path then
  takes about 5.3 ns.
- One pad enable register fed all 32 channel pads and missed by 1.44 ns; the constraints had
  covered it with a multicycle path. It is now one register a partition, at its pads.

The top routed with no router violation. We then stacked each partition's SRAMs in two rows to
narrow the core (run record *Two SRAM rows in the partition*).
