Release 1.4
===========

Release 1.4 repairs the ring writer's handling of trigger marks that come close together, and
lays out both levels again. Its figures come from the build described in *Run*.

Repair and its runs
-------------------

A mark was taken only while no other mark waited and 255 cycles had passed since the last was
written. The sequencer re-arms when the SPI write of TRIG_CONTROL ends, and that write can be under
way when the previous trigger comes, so the next trigger and its mark can follow within a few
cycles. The second mark was then dropped and counted with the ring nearly empty. Two marks now wait
for the SRAM port beside the write queue, each with the number of entries taken before it, and the
younger moves up when the older is written. A mark is dropped only by the free entries. The queue
grows from 8 to 12 entries, since a stretch of back-to-back writes can now hold four marks
(specification, *Ring writer queue*).

The runs were written from the specification, apart from the repair, and were first run on the RTL
of release 1.3 (``8f9fd99``), where they failed:

=====================  =======================================================================
Run                    First failure on the RTL of release 1.3
=====================  =======================================================================
``rearm_marks``        channel 2, records 40 cycles apart around a re-arm: 1 TRIGGER_MARK,
                       RING_STATUS 00010000 (48 errors, every round below 300 cycles)
mark spacing           1 TRIGGER_MARK written where 2 were due, dropped count raised by 1
(partition bench)      (460 errors; only the trials 300 cycles apart pass)
=====================  =======================================================================

On the current RTL both pass, with the seven runs of release 1.3 and the bench's own eight runs.
The partition bench's burst case (records in every cycle, four marks, two 4096-cycle boundaries,
no pops) peaks at 9 of the 12 queue entries in each of its 7 trials; with the queue cut to 6
entries the RTL's assertion fires in every trial.

Layout
------

Both levels were laid out again at 8 threads in the existing build folder, where make reran every
stage whose inputs had changed: the partition from synthesis, and the top from its floorplan, since
the top's synthesized netlist does not contain the partition.

==========  =========  ========  =======  ============  ===========  ======================
Level       Cells      Setup     Hold     Utilization   Router DRC   Stage
            (synth.)   (flow)    (flow)   (placed)
==========  =========  ========  =======  ============  ===========  ======================
partition   27,437     +0.37     +0.10    67.1%         0            routed and repaired
top         8,043      +0.37     +0.24    64.8%         0            routed, then pad frame
==========  =========  ========  =======  ============  ===========  ======================

Setup and hold are the flow's reports on extracted wires, worst over the slow and fast corners
(``eco_timing.rpt`` of the partition, ``routed_timing.rpt`` of the top before its pad frame stage).
The partition's worst setup is a ``pad_in`` path, 0.37 ns inside the 1.0 ns bound. The partition
grew by 1,158 cells, most of them the four extra queue entries of each ring writer.

Own checks
----------

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
flat timing             every mode passes at slow and fast: worst setup +0.333 ns (upload_data[2]),
                        hold +0.099 ns (a ring writer queue entry's scan input)
pad skew                1.422 to 1.611 ns at slow, 1.010 to 1.072 ns at fast, against 2.0 ns (one
                        edge: 0.311 to 0.503 ns at slow)
clock tree              worst pin 0.216 ns (slow); core_clk skew over every flop 0.404 ns (slow),
                        0.187 ns (fast); 0.239 ns at slow without the upload port's 36 flops
latency                 reply loop 6 cycles, 55.456 of 56 ns; trigger 9 cycles from the last
                        sample, 80.325 of 96 ns
scan shift              3,213 bits through the eight chains of the routed netlists; the swapped
                        partition flops are caught (1,623 bits wrong)
MBIST on netlists       10,282 cycles, MBIST_FAIL 0; stuck bits in channel 5's ring and staging
                        buffer 1 give exactly flags 9 and 17
directed runs           all eight pass; the mark bench passes every case (burst peak 9 of 12)
check-floorplan         partition and top targets pass; chains 3,379 to 3,380 flops, spread 0.0%
power grid              MBIST drop 1.36% VDD, 1.40% VSS; workload 0.63%, 0.64%; every core pair
                        carries at least half of an even share (middle north 32.9 and 29.7 mA of
                        294.3 mA, half a share 29.4 mA); worst current 0.155 of the LEF limit
pad tables              no three-state pad beyond 10 pF; at 10.39 pF the reply loop keeps 0.499 ns,
                        MISO 12.882 ns
density, TopMetal2      density met (Metal2 36.0%, GatPoly 15.9%); TM2.bR met
antennas (strict deck)  no marker on the die
signal layers           220,035 signal wires and vias, none above TopMetal1
equivalence             partition and top routed netlists equal to the RTL (``make equiv-pair``,
                        ``equiv-top``)
======================  ==========================================================================

Over every flop the skew exceeds the 0.35 ns budget of the specification's *Skew* section. The
upload port's flops arrive 2.73 to 2.93 ns after the edge against 2.94 to 3.13 ns for the other
top flops and 2.90 to 3.09 ns for the partitions' (pad synchronizer first stages, behind delay
cells, left out). Those flops drive only the upload pads, and the budget is for top registers on
partition port paths, which stay within 0.239 ns. Flat timing of every path passes.

Run
---

The layouts, hand-off views and own checks above were made in one clone by the steps of ``make
signoff`` in order (``abstract-pair``, ``die-gds``, ``handoff``), from the layout inputs of
``52d3d38``. Sign-off ran with ``--record`` on that build, the partition at ``354834c`` and the top
at ``21a9f49``. The first partition run was stopped after a few minutes because it started before
``make handoff`` had rebuilt the views that its ``rebuilt`` check compares, and was started again
once the views were committed.

=========  ==============  ======  ======  ===========================================================
Level      Verdict         Passed  Setup   Not passed
=========  ==============  ======  ======  ===========================================================
partition  SIGNOFF OPEN    29      +0.357  open: rtl (registers), a ``tool:`` row: 192 of 5,452
                                           registers reported as differing, 696 queue flops a side
                                           unpaired
top        SIGNOFF OPEN    28      +0.352  open: electrical capacitance and routing top_layer
                                           (pending rows), levels (the partition's OPEN)
=========  ==============  ======  ======  ===========================================================

Hold is +0.110 ns (partition) and +0.126 ns (top), power 42.1 and 210.8 mW, sign-off's IR drop
0.06% and 0.47%. The register check still names the queue's bits flat (``queue_kind[44]``) where
synthesis names them by entry and bit (``queue_kind[11][0]``), now that the queue is written entry
by entry at constant indices; release 1.3's record put the naming down to the variable index,
which this run shows was not the cause. ``make equiv-pair`` and ``equiv-top`` prove both routed
netlists equal to the RTL. The routing row was tried again and gave the same 60 bond pad ports.

Mutants: partition 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20; coverage: partition 96.8%
and 95.9%, top 95.7% and 95.0%. The top's control survivor 97 reloads every queue entry's time bit
12 in every cycle; the partition bench's waiting pair case fails on a copy of the RTL with that
change, outside sign-off's bench. The other survivors are listed in the README (*Open*). Sign-off's
partition bench took 55 s for its runs, over the 40 s it advises.

CI passed from a fresh clone with an empty HOME at ``21a9f49`` (86 minutes, beside the partition's
sign-off). Not run on this build: ``make signoff`` as one command, the release runs, the kit's
extra rules and ``make pad-rules``.
