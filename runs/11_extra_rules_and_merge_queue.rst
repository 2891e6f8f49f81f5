Extra rules, merge queue and switching noise
============================================

No layout changed in this record. It covers a test for the last surviving mutant that could be
reached, a fault of the arbiter that the new test showed, a testbench check that passed a bad
input, the kit's extra DRC rules, which the sign-off configuration leaves out, and a first
estimate of the upload pads' switching noise.
The layouts are those of *Sign-off from a clean checkout* (commit 0b5c430).

Merge queue mutant
------------------

Top mutant 23 keeps a partition's merge queue tail unchanged when an answer arrives while the
queue holds a record that the merge does not take in that cycle. No run reached that case: with
every answer at its nominal latency, each one finds an empty queue and leaves in the next cycle.
An answer waits only when its ring is written in the cycle of the pop, and a second pop of the
same partition is answered right behind it.

Two facts of the design decided the stimulus:

- Pops run at the full rate only while the staging buffers have room. After a held upload is
  released, each pop follows an upload, so the backlog phase never reached the case.
- At the full rate the arbiter gave every pop of a partition to its even channel while that
  channel held a record (see below), so both pops of a partition read one ring and their
  answers came at least three cycles apart.

The backlog run now ends with twelve rounds of 150 cycles on all eight channels, with the upload
running and the staging buffers empty at the start. Odd channels write runs of twelve records
in consecutive cycles with a gap of one to three cycles, and even channels one record every 24
cycles. An odd pop then waits for the gap and the even answer follows it at once. A count in a
copy of the RTL saw the case (an answer, one record queued, no merge) 33 times in the backlog
run and never in the other runs. The same copy with the mutation failed the run on a stale
record ("time goes back"), followed by dropped records. The bench takes 2.4 s for the backlog
run (1.8 s before) and the FIGURE lines are unchanged.

The whole sign-off runs of both levels were repeated on the same layouts with the testbench of
commit 1031d9d::

    SIGNOFF PASS channel_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN elbe_top (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, faults, record
    23,all,caught,test=backlog,"rtl/top/upload_arbiter.sv:154: bit 0 of a constant inverted ..."

=================================  =================  =================
Figure                             testbench a858208  testbench 1031d9d
=================================  =================  =================
top mutants, all / control         27 of 30 / 20      28 of 30 / 20
top coverage, lines / branches     96.0% / 95.6%      96.1% / 95.7%
partition mutants, all / control   28 of 30 / 19      28 of 30 / 19
partition coverage                 97.4% / 97.0%      97.4% / 97.0%
=================================  =================  =================

The recorded figures in ``runs/signoff.csv`` came out unchanged. The routing check's tool row
was tried again with signoff 1.6d and gave the same result.

Upload edge check
-----------------

The multicycle pair at the upload pads rests on data and valid changing with the forwarded
clock's falling edge. The receiver's check, that data changes at least half a period before a
rising edge, was tried on a copy of the upload port that loads its beats on the rising edge
instead: every run passed. Both changes fall in one time step of a simulation without delays,
and the receiver read the edge first. A second check now takes data and valid in the low half
of ``upload_clk`` and compares them in the high half. On the same copy it fails all seven test
runs at their first uploads::

    BENCH FAIL upload data or valid changed at a rising upload_clk edge (at 23088000, cycle 2886)

On the real RTL all runs pass. Top mutant 17 (``second_shown`` stuck at 0) was run against it
as well and still passes every run, as the specification argues. With this testbench (commit
50f44ec) sign-off's bench, mutant and coverage checks gave the same figures as above at the top
(28 of 30, 20 of 20, 96.1% and 95.7%), and its bench and coverage checks the same at the
partition. The whole runs were not repeated for it.

Arbiter order at the full pop rate
----------------------------------

The round robin skips a channel whose partition popped within the last four cycles. With every
ring holding records, the pointer reaches the odd channel of a pair right after its even
neighbour was granted, so the odd channel is always the one skipped, and the even channels take
every pop until their rings are empty or the staging buffers are full. That lasts about 700
cycles from empty buffers (512 entries filling at three records in four cycles). Once the
buffers are full, each pop follows an upload, the spacing has run out by then, and the eight
rings are taken in turn, which is the case of every channel in HDR-DDR at once. The RTL is
frozen, so the order is stated in the interface notes and listed as L9 in the review table. An
odd ring overflows only if it takes more records than it has free entries in those 700 cycles.

The kit's extra DRC rules
-------------------------

Sign-off runs the kit's main rule tables. We ran the whole deck, extra rules included, with the
kit's ``run_drc.py`` on the partition GDS (``--mp=4 --no_density``, 48 minutes, the extra rules
on one core)::

    Number of DRC errors for maximum rule set: 0
    Violated rules are : {'metal1_pin_Offgrid'}

All 1,024 markers of ``metal1_pin_Offgrid`` lie inside the kit's SRAM macros (512 each in
``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``), on their own
Metal1 pin shapes. None lies in our cells or wiring.

The extra rules alone on the die GDS (the deck ``sg13g2_maximal.drc`` run by KLayout with the
kit's switches, four threads) reached their 3.5-hour limit while printing the rule counts, so
the die's result is incomplete. 235 of the 292 counts were printed, and the report holds 220
rule categories. Only two recommended rules have markers, all on the kit's pad frame::

    Rule Pad.d1R: 81 error(s)     Pad to Activ space 11.2 um (recommended)
    Rule Pad.kR: 576 error(s)     TopVia2 under a pad (recommended)

The 576 ``Pad.kR`` markers lie inside the kit's bond pad cell, on its own TopVia2. Of the
``Pad.d1R`` markers, one lies inside the bond pad cell and 80 at the top on the north, west and
east edges (38, 21 and 21), where Activ inside the kit's I/O cells, 6 um from their outer edge,
comes 8.1 um from the passivation opening of the bond pad placed against them. The south
edge's cells give none. The counts of the other 57 rules, among them the latch-up, slot
and N-well rules of the partition's run, were not printed.

Upload switching noise
----------------------

``make sso-estimate`` reads the kit's pad Liberty and gives the bounce of the 18 upload outputs,
10 pF each, switching on one edge, for each nH of shared IOVSS return inductance. Each pad's
current is taken as a triangle over the full swing, scaled from the 10-90% transition::

    pad                    corner  IOVDD  transition   di/dt a pad  bounce a nH  inductance for 0.4 V
    sg13g2_IOPadOut30mA    fast    3.60 V    1.181 ns     66.1 mA/ns    1.190 V     0.34 nH
    sg13g2_IOPadOut16mA    fast    3.60 V    1.614 ns     35.4 mA/ns    0.637 V     0.63 nH
    sg13g2_IOPadOut30mA    typ     3.30 V    1.623 ns     32.1 mA/ns    0.577 V     0.69 nH

The built pads need less than 0.34 nH of return at the fast corner, less than one bond wire with
its lead. The first version of the script assumed 20-80% thresholds. The library states 10-90%,
which raised the figure by a third, and the script now reads them. The point stays open (review
finding F3) until a package model is given.
