=============
Release notes
=============

Release 1.6
===========

Release 1.6 of Elbe-BAE is the current main branch (figures from the build of run record *Release
1.6*). The chip's function, register map, ports and pad order, and the partition's layout, are
those of release 1.5. The top is laid out again.

Findings
--------

- The south I/O supply pair abutted, IOVdd beside IOVss. The kit's IOVdd and Vdd pads hold
  contacts 0.085 um from one side edge, and the other pads 0.09 um inside theirs, so the contacts
  stood 0.175 um apart against the 0.18 um of ``Cnt.b``. Sign-off's DRC takes the kit's I/O cells
  as black boxes, and the kit's maximal deck has no ``Cnt.b``.
- The kit's 30 mA pads hold Metal1 pin shapes off the 5 nm grid in their clamp
  (``metal1_pin_Offgrid`` of the kit's main deck, in the cell alone).

Fix
---

- No supply pad abuts another pad: the kit's 1 um filler stands between them, three in the
  south cluster, and the floorplan stops if a supply pad touches a pad (specification, *Die and
  pads*).
- ``make pad-abutments`` runs the kit's main and maximal decks at every abutment of the ring's
  cells in the die GDS and lists a cell's own markers under that cell; it is an own check of
  ``make signoff``, and its test runs in CI.

Verdicts
--------

- Partition: SIGNOFF PASS, 30 checks passed. Setup +0.241 ns, hold +0.095 ns, 42.2 mW.
- Top: SIGNOFF OPEN, 29 checks passed, DRC, LVS and ``levels`` among them, open only on the
  capacitance and top_layer rows. Setup +0.282 ns, hold +0.172 ns, 211.1 mW.
- Pad abutments: no marker made by an abutment at 234 abutments.
- The release runs were not made.

Release 1.5
===========

Release 1.5 of Elbe-BAE is commit ``779f112`` (figures from the build of run record *Release
1.5*). The chip's function, register map, ports and pad order are those of release 1.4. Both
levels are laid out again.

Findings
--------

- Sign-off's register check could not pair the ring writer's queue flops. The RTL declared the
  queue's multi-bit fields as arrays of entries, which the check's reader names flat
  (``queue_kind[44]``) and synthesis by entry and bit (``queue_kind[11][0]``).
- On the new top, a clock tree buffer of the smallest size drove three leaf buffers across 190 um
  at 0.278 ns against the 0.23 ns clock-path limit (``make clock-tree``).
- With that fixed, sign-off read shift-mode hold of -0.019 ns at the fast corner from
  ``spi_mosi`` into the SPI port.

Fix
---

- The queue's multi-bit fields are flat vectors; the register check passes and its pending row
  is removed.
- The pad frame stage begins with a clock slew ECO (drivers over 0.20 ns one size up) and a
  shift-mode hold ECO on extracted wires with a 0.1 ns margin (specification, *Skew*).
- The testbench's SRAM models reject a write-through, and the mbist run reads image words back
  after its first run (specification, *Memories* and *MBIST*).

Verdicts
--------

- Partition: SIGNOFF PASS, 30 checks passed. Setup +0.241 ns, hold +0.095 ns, 42.2 mW.
- Top: SIGNOFF OPEN, 29 checks passed, DRC, LVS and ``levels`` among them, open only on the
  capacitance and top_layer rows. Setup +0.260 ns, hold +0.073 ns, 211.1 mW.
- The release runs were not made.

Release 1.4
===========

Release 1.4 of Elbe-BAE is commit ``1534999`` (figures from the build of run record *Release
1.4*). It repairs the ring writer's handling of trigger marks that come close together and lays
out both levels again. Register map, ports and pad order are unchanged.

Findings
--------

- A trigger mark within 256 cycles of the previous one was dropped and counted with the ring
  nearly empty. The chip's sequencer sends such marks when the SPI write that re-arms it is under
  way as the previous trigger comes, so the next trigger can follow within a few cycles of the
  re-arm.

Fix
---

- Two marks can wait for the SRAM port beside the write queue, each written after the entries
  taken before it. A mark is dropped only by the free entries, and then counted with an overflow
  group following. The spacing of marks at the partition pin is stated in *Interface*, *Ring
  writer* (Mark spacing).
- The write queue holds 12 entries, derived for four marks in a stretch of writes
  (specification, *Ring writer queue*).

Tests
-----

The directed run ``rearm_marks`` (``make directed-runs``) re-arms the trigger while a record
triggers and requires both marks in every capturing ring; ``make test-mark-spacing`` requires
every mark at spacings from 2 to 300 cycles and drives the write queue with four marks in a burst
of records. Both fail on the RTL of release 1.3 and pass on this release.

Verdicts
--------

- Partition: SIGNOFF OPEN, 29 checks passed, open only on the register item of ``rtl``, a
  ``tool:`` row of ``signoff/pending``: the check names the queue's bits flat, also now that they
  are written at constant indices, and the equivalence run proves the routed netlist equal to the
  RTL. Setup +0.357 ns, hold +0.110 ns.
- Top: SIGNOFF OPEN, 28 checks passed, DRC and LVS among them, open on the capacitance and
  top_layer rows and on ``levels``, which takes the partition's OPEN as open. Setup +0.352 ns,
  hold +0.126 ns, 210.8 mW.
- Neither level is signed off in this release. The release runs were not made.

Release 1.3
===========

Release 1.3 of Elbe-BAE is commit ``8f9fd99`` (figures from the build of run record *Release 1.3*). It repairs defects of release 1.2 at both levels
and lays out both levels again from the RTL. Register map, ports and pad order are unchanged.

Findings
--------

- I3C private read: with SCL high for 3 or 4 samples after the T bit of a fourth byte, bit 7 of the
  next byte came from the old image word.
- Ring writer: a full 4-entry queue dropped records with the ring nearly empty, and the overflow
  group was written ahead of older records; the OVERFLOW took the last dropped record's time,
  not the channel time of its write; a trigger mark waiting behind records absorbed the next one.
- Upload: a backlog in one partition left at 4.5 cycles a record, and at up to 5.0 while its
  rings were written.
- Trigger sequencer: a STAGE_COUNT write to the running stage was ignored until the stage was
  entered again; a timeout lowered below the time spent, or first set late, waited for the unit
  counter to wrap; hits that did not complete a stage postponed its timeout.
- SRAM collars: ``rst_n`` changed macro inputs between clock edges, so an image write in flight
  could land partly cleared, and A_BIST_EN fell one edge into a reset instead of two.
- Pad skew within a channel was held by no constraint or check.
- The documents misstated the stage mask bits, the scan port budgets and the upload order, and
  left several behaviours unstated (*Interface*, *Bus protocols*).

Fix
---

- The target emulator holds word[pointer+1] as well as word[pointer].
- The ring writer decides every record, mark and group in the cycle it arrives by the free
  entries alone; an 8-entry queue, whose depth the specification derives, only carries the
  written words to the SRAM port. The overflow group takes the channel time of its write. A mark
  within 256 cycles of the previous one is dropped and counted.
- The arbiter frees a pop's place when its answer reaches the top's input register, and a ring
  read goes ahead of the ring's writes while fewer than three entries wait.
- The sequencer counts occurrences since a stage's entry against the count as it stands, and
  compares elapsed units with the timeout as it stands, ahead of a hit that leaves the stage open.
- No register that drives a macro pin is reset asynchronously. The collars gate the memory
  enables from the first edge into their reset and clear A_BIST_EN at the third; the MBIST
  controller drops bist_enable two edges after its operations.
- The partition bounds ``pad_in`` at 1.0 ns to the first synchronizer stage, and
  ``make pad-skew`` checks each channel's spread flat against 2.0 ns.
- The top is synthesized from the current RTL and laid out through the stock stages and the pad
  frame stage of release 1.2; the ECO and metal-only rules of releases 1.1 and 1.2 left the build
  (``eco/README.rst``).

Tests
-----

Seven directed runs of the chip testbench (``make directed-runs``) and a partition testbench of
trigger marks (``make test-mark-spacing``) each fail on the RTL of release 1.2 and pass on this
release. The SRAM models now flag a pin change inside the setup or hold window and an A_BIST_EN
change within two edges of an access.

Verdicts
--------

- Partition: SIGNOFF FAIL, 29 checks passed, failing only the register item of ``rtl``, which
  cannot pair the ring writer's queue flops across its RTL reader's memory naming; the
  equivalence run proves the routed netlist equal to the RTL, and the item is now a ``tool:`` row
  of ``signoff/pending``. Setup +0.475 ns, hold +0.091 ns.
- Top: SIGNOFF FAIL, 28 checks passed, DRC and LVS among them, failing only ``levels`` on the
  partition's FAIL, and open on the capacitance and top_layer rows. Setup +0.325 ns, hold
  +0.082 ns, 204.6 mW.
- Neither level is signed off in this release. The release runs were not made.

Release 1.2
===========

Release 1.2 of Elbe-BAE is commit ``7d5b356``. It changes the top's routed layout of release 1.1
in metal only; the RTL, the partition and every layer below Metal1 are release 1.1's.

Findings
--------

- Counted per bond pad, the kit's recommended rule ``Pad.d1R`` (11.2 um from the pad opening to
  Activ) failed at all 80 bond pads: 8.14 um to the Activ of the I/O cell each abuts. Release
  1.1's hierarchical count had shown the south row as one marker held in the bond pad's cell
  (review table, P1).
- Under MBIST the middle north supply pair carried 6.2 mA of 265.7 mA VDD and 0.8 mA of VSS,
  since the north ring met the core only at its corners and one TopMetal1 stripe (P7).
- The protocol model of the pop path took two cycles where the partition takes four and could not
  reach two pops of one partition in flight (P8).

Fix
---

Every bond pad moves 5.0 um away from its I/O cell (13.14 um) and is joined to the cell's pad pin
across its width: TopMetal1 for the 60 signal pads, TopMetal1 and TopMetal2 for the 20 supply pads.
A join is 10 um wide and carries 1,050 mA in TopMetal1, against at most 86 mA on a supply pad.
The ports move with the bond pads; the hand-off pad list gives each bond pad's centre. North
jumpers in TopMetal1 join 68 partition pin ends and one band stripe to the ring, and the inner ring
is widened in TopMetal2. The protocol model follows the RTL's pipeline and passes.

Metal only
----------

====================================  ==========================================================
Item                                  Figure
====================================  ==========================================================
cells added, removed, resized         0, 0, 0 (sign-off's frozen check against release 1.1)
cells moved                           80, the bond pads
nets rerouted                         64: 60 signal pads and VDD, VSS, IOVDD, IOVSS
layers below Metal1 against 1.1       19 of 19 equal (KLayout's XOR, ``make check-base-layers``)
release 1.1 base                      8 of 8 files the same (``make check-base-1-1``)
====================================  ==========================================================

Extra rules
-----------

The kit's extra rules take about four hours on the die and have not yet run to the end on the
release 1.2 die. A run on the first candidate's die (pads at 3.1 um) was still going when the
release landed. Measured flat, every bond pad's opening is 13.14 um from Activ and 30.7 um from
the seal ring's Activ, and ``make check-tm2-spacing`` passes (closest 5.000 um).

Verdicts
--------

================  ==========================================================================
Level             Verdict
================  ==========================================================================
``channel_pair``  SIGNOFF PASS, 30 checks passed. Release run: SIGNOFF PASS, 31 checks passed.
                  GDS (dates aside), LEF and Liberty are release 1.0's.
``elbe_top``      SIGNOFF OPEN, 30 checks passed (frozen, equivalence, DRC and LVS among
                  them), open on the two rows of ``signoff/pending``. The release run has not
                  been made.
================  ==========================================================================

The verdicts come from a clean clone whose ``make signoff`` did not run as one command: it
stopped in the hand-off, on the released views' header and on the 3.1 um candidate's TopMetal2
spacing, each fixed before the next step (run record *Release 1.2*, *Clean run*).

Results
-------

=====================================  ======================  ==================================
Target                                 Release 1.1             Release 1.2
=====================================  ======================  ==================================
Bond pad opening to I/O cell Activ     8.14 um                 13.14 um (11.2 recommended)
Middle north pair, MBIST               6.2 mA VDD, 0.8 mA VSS  29.7 mA, 26.9 mA
Top MBIST drop (own check)             1.60%, 1.41%            1.27%, 1.25%
Reply loop                             55.835 ns of 56         55.800 ns of 56
Trigger latency                        80.980 ns of 96         80.976 ns of 96
Top setup and hold slack (sign-off)    +0.177 ns, +0.125 ns    +0.177 ns, +0.125 ns
Top IR drop, workload (sign-off)       0.68%                   0.47%
Power, workload                        211.0 mW                211.0 mW
=====================================  ======================  ==================================

Release 1.1
===========

Release 1.1 of Elbe-BAE is commit ``a2daf05``. It changes one function, the upload arbiter's
order, by an ECO on the routed top of release 1.0; the partition is release 1.0's.

Finding
-------

While the staging buffers filled, release 1.0's round robin over the eight rings skipped the odd
channel of each partition every time, because that partition had popped within four cycles. The
even channels were served first, and an odd ring could wait about 700 cycles (review table, L9).

Fix
---

The arbiter takes the four partitions in turn and, within a partition, the channel it served less
recently. No ring that holds records waits for more than 7 pops of other rings, counted over the
cycles in which its partition can take a pop and the staging buffers have space, and the two
channels of a partition alternate (specification, *Upload arbitration*). *Interface*, section
*Upload port*, gives the resulting order. The grant still reaches the pop registers in the same
cycle, so one busy channel is still popped every fourth cycle.

Test
----

``make test-arbiter-fairness`` runs the arbiter and the pair ports against behavioural partitions
with the staging buffers filling from empty, the odd channels' backlog and random mixes. It was
committed before the fix and fails on release 1.0 in all five runs (ring 7 waits 200 pops over
1,005 cycles). On release 1.1 every ring's longest wait is 7 pops and every channel's records
arrive in order. It catches 19 mutants of the new order logic.

ECO
---

====================================  ==========================================================
Item                                  Figure
====================================  ==========================================================
registers changed, added, removed     40, 6, 3 (equivalence run over the whole top)
cells added, removed                  306, 87 (sign-off's frozen check)
cells resized, moved                  0, 0
nets rerouted                         644
scan chains                           3,344 to 3,346 flops, 0.1% spread
base against release 1.0              13 of 13 files the same (``make check-base``)
====================================  ==========================================================

Verdicts
--------

================  ==========================================================================
Level             Verdict
================  ==========================================================================
``channel_pair``  ``make signoff``: SIGNOFF PASS, 30 checks passed. Release run: SIGNOFF PASS,
                  31 checks passed. GDS (dates aside), LEF, Liberty, netlist and SPEF are
                  release 1.0's.
``elbe_top``      ``make signoff``: SIGNOFF OPEN, 30 checks passed (frozen and equivalence
                  among them), open on the two rows of ``signoff/pending``. Release run:
                  SIGNOFF FAIL, 31 passed, failed on the same two rows (routing,
                  electrical).
================  ==========================================================================

The figures come from ``make signoff --record`` in a clean clone at ``4ae0201``, which exited 0
after 148 minutes, and the verdicts of the release runs from the same build (run record
*Release 1.1*).

Results
-------

=====================================  ======================  ==================================
Target                                 Release 1.0             Release 1.1
=====================================  ======================  ==================================
Top setup and hold slack (sign-off)    +0.411 ns, +0.124 ns    +0.177 ns, +0.125 ns
Flat timing, worst setup and hold      +0.380 ns, +0.120 ns    +0.380 ns, +0.120 ns
Clock skew across both levels (slow)   0.20 ns                 0.198 ns
Reply loop                             55.835 ns of 56         55.835 ns of 56
Trigger latency                        80.978 ns of 96         80.980 ns of 96
MBIST IR drop, top (own check)         1.59%, 1.41%            1.60%, 1.41%
Scan chains                            3,344 to 3,345 flops    3,344 to 3,346 flops
Top mutants, all and control           29 of 30, 20 of 20      29 of 30, 19 of 20
Longest ring wait (counted pops)       200                     7
=====================================  ======================  ==================================

Every other figure of release 1.0 stands.

Open items
----------

- The two pending rows of release 1.0 stay: the 10.39 pF board load beyond the pad tables, and
  the routing check, which counts the die's ports, all of them kit bond pads in TopMetal2.
- Upload switching noise needs the package model.
- Mutants top 20, top 104 and partition 10 survive, argued.
- The kit's extra rules mark the bond pads of the north, west and east edges (``Pad.d1R``,
  recommended); moving them is outside the ECO.
- The kit's extra rules on the release 1.1 die give release 1.0's 657 markers, none in our
  cells (run record *Release 1.1*).

Release 1.0
===========

Release 1.0 of Elbe-BAE is commit ``2b84299``. It holds one hardened partition, ``channel_pair``,
placed four times, and the top ``elbe_top`` with the pad ring, on a 3,000 x 3,452 um die in IHP
SG13G2. Its layouts and figures come from ``make signoff`` in a clean clone, and its verdicts
from ``signoff run --release`` on both levels of the same build (run record *Release 1.0*).

================  ==========================================================================
Level             Verdict
================  ==========================================================================
``channel_pair``  ``make signoff``: SIGNOFF PASS, 30 checks passed. Release run: SIGNOFF PASS,
                  31 checks passed.
``elbe_top``      ``make signoff``: SIGNOFF OPEN, 29 checks passed, open on the two rows of
                  ``signoff/pending``. Release run: SIGNOFF FAIL, 30 passed,
                  failed on the same two rows (routing, electrical).
================  ==========================================================================

Results
-------

=====================================  ======================  ==================================
Target                                 Required                Measured
=====================================  ======================  ==================================
Core clock, slow corner                125 MHz, 0.25 ns unc.   met in func, mbist and shift at
                                                               every corner (sign-off):
                                                               partition setup +0.553 ns, hold
                                                               +0.117 ns; top +0.411 ns,
                                                               +0.124 ns
Flat timing across both levels         closes in all modes     met in func, mbist and shift at
                                                               both corners: worst setup
                                                               +0.380 ns, hold +0.120 ns
Clock pin edges                        0.23 ns, every corner   worst 0.210 ns (slow); sign-off's
                                       (constraints)           typical bar of 150 ps: 91 and
                                                               106 ps
Clock skew across both levels          0.35 ns budget          0.20 ns (slow), 0.15 ns (fast)
Size                                   about 118,000 cells     114,908 (26,713 a partition,
                                                               8,056 top), COMPARATORS = 1
SRAMs                                  18                      18 (16 in partitions, 2 staging)
Upload rate, record waiting            one per 4 cycles        4.00
Upload clock-to-data skew at 10 pF     within 1.5 ns           met at every corner (sign-off);
                                                               0.636 ns from the 16 mA pad
                                                               tables with derate
MISO valid after SCLK falling          within 25 ns            met (sign-off), 12.9 ns to spare
Reply loop                             at most 7 cycles        6 cycles, 55.835 ns of 56 with
                                       (56 ns)                 pad timing
Trigger latency                        at most 12 cycles       11 cycles; 80.978 ns of 96 from
                                                               the last sample
MBIST run                              under 40,000 cycles     10,282, in the bench and on the
                                                               routed netlists
Utilization                            66% both levels         partition 66.1%, top 64.6% placed
Plain channels                         at most 40 um           39.68 um
Scan chains                            8, within 5%            8 of 3,344 or 3,345 flops
                                                               (0.03%), shift passes on the
                                                               routed netlists
Static IR drop                         3% per rail             workload (sign-off): top 0.68%,
                                                               partition 0.05%; MBIST (own
                                                               check from the pads): top 1.59%,
                                                               partition 0.36%
Grid currents                          within the LEF limits   worst 0.22 of the limit
Antennas                               kit's rules             clean (sign-off); die: no marker
                                                               with the strict deck
TopMetal2 spacing (TM2.bR)             5 um beside wide lines  met, closest 5.000 um
Die density                            kit's rules             met (Metal2 36.3%, GatPoly 16.3%)
Router violations                      none                    0 at both levels
DRC and LVS                            clean                   clean at both levels (sign-off,
                                                               main rules)
Power, workload, typical corner        none given              211.0 mW (42.2 mW a partition)
Mutants, all and control               85% and 70%             partition 28 of 30, 19 of 20;
                                                               top 29 of 30, 20 of 20
Coverage                               90% lines and branches  partition 97.4% and 97.0%, top
                                                               96.1% and 95.7%
=====================================  ======================  ==================================

Sign-off figures come from the release run and ``runs/signoff.csv``; the others from the own
checks that ``make signoff`` ran on the same layouts.

Open items
----------

- The 33 three-state pads see 10.39 pF, beyond every table of the kit (pending row). By the
  tables extrapolated to that load the reply loop keeps at least 0.120 ns and MISO 12.96 ns.
- Sign-off's routing check counts the 60 signal ports on the TopMetal2 bond pads as nets above
  TopMetal1 (pending ``tool:`` row). ``make check-signal-layers`` finds no signal wire above
  TopMetal1.
- Upload switching noise is estimated at 0.64 V for each nH of IOVSS return (fast corner), and
  needs the package model and a shared return.
- Mutants top 20 and partition 10 survive, argued unobservable at the chip's pins.
- The arbiter serves the even channel of each pair first while the staging buffers fill (review
  table, L9).

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the final layouts, with
``MANIFEST.csv`` giving each file's size, sha256 and the commit that built it:

- the die GDS with seal ring and fill, and the partition GDS,
- the partition LEF and its Liberty at the slow, typical and fast corners,
- the final netlists of both levels, with the scan chains stitched,
- SPEF of both levels for each corner,
- the SDC of each mode (func, mbist, shift) at both levels,
- the pad list with the board timing of each port.

The partition's LEF and Liberty and the SDCs are also committed in ``views/``, and sign-off's
rebuilt check proves them equal to the views that were just built. The use of each view, the
partition budgets, the pad list and the MBIST and scan procedures are given in *Integration
notes*.

Rebuilding
----------

The build needs the tools listed in the README. From a clean clone::

    ln -sfn /path/to/an/empty/folder build
    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/channel_pair.toml --release --out build/release/channel_pair
    signoff run signoff/elbe_top.toml --release --out build/release/elbe_top

``make signoff`` builds the partition from synthesis through routing, its ECO stage and one
timing view per corner, then the top and the die GDS, then the hand-off views, signs off both
levels and runs the project's own checks. At eight threads the release build took about
30 minutes for the layouts and views and 125 minutes for sign-off and the own checks. ``--record`` renews ``runs/signoff.csv``, which the release runs compare with.
