Shift reset budget and pad-side diodes
======================================

Flat timing missed in shift at the slow corner on ``rst_n`` into partition 2. This record covers
the fix, an antenna miss that the next top layout showed, and a trial on the reply loop that was
taken back. Figures are from layouts built at THREADS=8 from the sources of the commit that adds
this record.

The reset miss
--------------

In shift every asynchronous reset comes from ``rst_n`` through the test-mode bypass muxes. The pad
to flop path had one 8 ns bound, shared by both levels without a split::

    shift slow  setup     -0.239 ns  rst_n to ..u_image.u_collar.u_reset_late.stage1/D
    shift slow  recovery  -0.031 ns  rst_n to ..u_image.u_collar.bist_addr_q[2]/RESET_B

The top took 3.2 ns to the partition pin, 1.34 ns of it in the input pad with the 1 ns edge of
the board. Inside the partition the reset ran through 25 buffers in a chain, 4.6 ns, because the
partition's layout runs held ``test_mode`` low: the bypass path was never timed, and the buffers
came from slew repair alone.

- The bound is split: 3.4 ns for the top from the pad to the partition pin, 4.6 ns for the
  partition from its pin to every flop. The partition's shift constraints hold its share.
- The partition's layout runs leave ``test_mode`` free, so that the bypass path is timed against
  4.6 ns and repaired. ``test_mode`` has no input delay there, so no path starts at it.
- The timing views are still written with ``test_mode`` low, so that the top's functional timing
  does not see the test-mode reset arcs.

Partition alone, slow corner, from the pin (driven by a ``sg13g2_buf_4`` model)::

    before   recovery end at 5.93 ns, setup end at 5.12 ns (bound 8.0)
    after    recovery end at 3.18 ns (bound 4.6, slack +1.14 ns)

Antenna miss at the top
-----------------------

The first top layout on the new partition left one net after detailed routing::

    Net _1899_  Pin g_pair[1].u_pair/pad_in[0]  Metal5  cumulative area ratio 269.19 (limit 200)

Inside the partition the input buffer of ``pad_in[0]`` had been placed 540 um from its pin, and
the pin's own ratio was 195.7 with no diode, against 2.0 um2 of diode in the layout before. The
top has no rows between the pad ring and a partition's pad edge, so its boundary diodes are taken
out there (84 of 868). The partition now puts a diode beside each of its ten pad-side inputs
(``pad_in`` and ``scan_in``) before global routing (``flow/channel_pair/pad_antennas.tcl``); the
script stops if it finds other than ten or if legalization moves one more than 30 um (its first run
stopped on a count of 18, which was wrong: a partition has eight pad inputs). The abstract
gives the diode as the pin's diffusion area, and the top's router then finds no violation.

A trial on the reply loop, taken back
-------------------------------------

The reply loop came to 55.952 ns against 56.0 ns on these layouts. In the top, the output pad's
delay follows the edge that the partition gives it (0.41 ns at the pad input, 4.67 ns through the
pad). A trial gave the partition's pad outputs their real load (0.15 pF, the worst top net being
0.134 pF) and a 0.2 ns edge limit. The loop fell to 55.591 ns, but the top's clock tree came out
longer (latency 1.85 to 4.73 ns against 0.97 to 3.63 ns, with the same settings) and the top's
pad outputs missed at the routed stage::

    trig_out         -0.336 ns  (register clock at 4.93 ns)
    upload_data[11]  -0.227 ns
    flat timing, func slow: -0.522 ns at trig_out

The trial was taken back. The reply loop's margin of 48 ps stays a weakness, listed in the README.

Results
-------

The layouts were built twice from the same sources, with the same figures each time.

=====================================  ===================  ===================
Check                                  Before               After
=====================================  ===================  ===================
flat timing, shift slow, setup         -0.239 ns            +2.556 ns
flat timing, shift slow, recovery      -0.031 ns            +2.395 ns
flat timing, func slow, setup          +0.400 ns            +0.189 ns
flat timing, func fast, hold           +0.102 ns            +0.077 ns
partition, ECO stage, slow setup       +0.50 ns             +0.49 ns
partition, ECO stage, fast hold        +0.10 ns             +0.08 ns
partition sign-off slack (--only)      +0.573 / +0.104 ns   +0.499 / +0.081 ns
top sign-off slack (--only)            +0.433 / +0.071 ns   +0.238 / +0.121 ns
top router antenna violations          0                    0
reply loop, slow corner (limit 56.0)   55.80 ns             55.952 ns
trigger, E0 to trig_out (limit 96.0)   81.15 ns             81.296 ns
=====================================  ===================  ===================

The flat func slow worst end is now ``upload_data[1]`` (+0.189 ns); the bypass mux's ``rst_n``
input, where ``test_mode`` stops the path in func, has +0.305 ns. The top's worst routed setup
in the flow's report is the upload window (+0.23 ns).
