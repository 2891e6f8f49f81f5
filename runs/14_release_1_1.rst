Release 1.1
===========

Release 1.1 changes the upload arbiter's order (review finding L9) by a functional ECO on the
routed top of release 1.0. The partition, the pads, the macros, the grid and the rest of the top's
layout are kept as released. Its figures come from ``make signoff --record`` in a clean clone at
``4ae0201``; the release commit ``a2daf05`` adds the figures that run recorded.

Own checks from a clean checkout
--------------------------------

Release 1.0 was rebuilt once from a fresh clone at ``cf48614``. Layouts, verdicts and figures came
out as released, but ``make signoff`` exited 1: ``pad-tables`` ran before ``latency`` and stopped
on ``PAD TABLES ERROR: cannot read latency log build/latency/pads.log``. The release record's exit
0 came from a clone where the latency check had already run. Every own check now names the files
it reads as make prerequisites. Layout files are named by absolute path, so a check reads them as
they stand and never starts the flow, and the outputs of other checks (the pad timing log, the
scan netlists) have file rules that make runs first. From a clean checkout at ``4ae0201``
``make signoff`` now exits 0, after 148 minutes for the layouts, the hand-off views, both sign-off
runs and every own check.

Fairness test
-------------

The specification now bounds a ring's wait at 7 pops of other rings, counted only while its
partition can take a pop and the staging buffers have space, and asks the two channels of a
partition to alternate (*Upload arbitration*). ``make test-arbiter-fairness`` runs the arbiter
and the four pair ports against behavioural partitions in five runs. It was committed ahead of the
fix and fails on the release 1.0 RTL in every run::

    FAIRNESS FAIL ring 7: 200 pops of other rings counted over 1005 cycles, from cycle 3
    5 of 5 cases miss the bound on release 1.0

On the new RTL every ring's longest wait is exactly 7 pops, the bound, and no record is lost or
reordered. Of 23 mutants of the new order logic, 19 are caught; the other four meet both rules
(partitions in falling order, other reset values, a channel choice without reset).

RTL change
----------

The arbiter takes the four partitions in turn and, within a partition, the channel it served less
recently (registers ``last_pair`` and ``next_odd``, ``last_grant`` removed). The grant still
reaches the pop registers of ``pair_port`` in the same cycle. The change is
``eco/upload_arbiter_fairness.patch``; the base is built from a copy of the RTL with that patch
reversed.

The testbench passes at both levels. The top still catches 29 of 30 mutants; its control draw
moved with the changed RTL and now holds top 104, a mutant of the I3C decoder that, by the argued
case in the specification (*Verification*), equals the RTL in every reachable state, so it gives
19 of 20.

ECO
---

``make check-base`` compares the rebuilt base with release 1.0's clean build: the top's and the
partition's databases, DEFs, netlists, SPEF and views are the same byte for byte at 8 threads,
and both GDS files the same once their dates are zeroed (13 of 13 files).

``make eco-diff`` synthesizes the new RTL and compares every register of the base's routed
netlist with it, by name, over 4,096 random states: 40 registers changed (the 8 pop registers of
``pair_port``, 16 blocking bits, 8 spacing and 8 outstanding bits), 6 were added and 3 removed.
With those cut from both netlists the equivalence checker proves the rest equal register by
register, and with one of them left in it fails (``test-eco-diff``).

The ECO stage (``flow/eco/elbe_top.tcl``) starts from the base's final database:

=======================================  ===============================================
Step                                     Result
=======================================  ===============================================
cones of the 46 registers copied         268 cells from the new synthesis
registers added, removed                 6 scan flops, 3 scan flops
old gates swept                          84
outputs of removed flops tied low        3, which still fed logic proved independent of them
placement, base cells locked             306 new cells; 44 of them land up to 177 um from
                                         their first place, since the band is full
clock leaves                             3 flops on existing leaves, 3 on one new leaf
                                         buffer beside them (a sibling of the nearest leaf)
scan                                     6 flops spliced behind their nearest flops, 3
                                         relinked; chains hold 3,344 to 3,346 flops
fanout repair                            27 buffers on 24 nets
routing                                  only the touched nets, no router violation
timing repair                            3 cells sized, 1 hold buffer
=======================================  ===============================================

Sign-off's frozen check compares the layout with the base's DEF. It passes with placement, pins,
pin order, outline and clock tree kept, and with the exceptions that the stage writes
(``signoff/elbe_top.frozen.toml``, equal to the built copy by the rebuilt check)::

    cells_added 306   cells_removed 87   cells_resized 0   cells_moved 0   nets_rerouted 644

No cell of the base moved, so no partition, pad, macro or locked cell did. The 87 removed cells
are the 84 swept gates and the 3 flops; the fillers that the stage took out and put back do not
count as placement. Sign-off's equivalence of the ECO netlist with the new synthesis passes.

The first ECO layouts failed sign-off in ways that its checks found:

- the global router had been started after the edits, so 30 nets kept open wiring;
- new names lacked the database's escaped brackets, which stopped the power and IR checks;
- the buffers behind a removed flop that carried its scan link also fed logic, and moving them to
  the scan path gave that logic two values of one register (equivalence failed on 10 registers);
- clock leaves chosen before placement left three added flops 180 um from their leaf's driver
  (474 ps clock slew at the typical corner).

Each was fixed in the stage, and the record lists them in the review table (E3).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone at ``4ae0201`` (build folder linked to an
empty folder) built the partition, the release 1.0 base, the ECO and the die, wrote the hand-off
views, and signed off both levels::

    SIGNOFF PASS channel_pair: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN elbe_top (not signed off): 30 passed; open: routing, electrical;
        not applicable: faults, record
    PASS  frozen       6 of 6 items passed (top)
    PASS  equiv        6 of 6 items passed (top)
    PASS  lvs          28 of 28 items passed, 1001 s (top)
    PASS  drc          3 of 3 items passed, 2310 s (top)
    PASS  rebuilt      7 of 7 items passed (partition), 4 of 4 (top)

The top's two open checks are the rows of ``signoff/pending``, as in release 1.0. Its ECO layout
went through the same checks as release 1.0's, plus frozen.

The release runs, in the same clone on the same build, started while the own checks of
``make signoff`` were still running (the partition's at 21:14, the top's at 21:50, one after the
other)::

    SIGNOFF PASS channel_pair: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL elbe_top (not signed off): 31 passed; failed: routing, electrical;
        not applicable: faults
    PASS  record       21 of 21 items passed (top)
    PASS  drc          3 of 3 items passed, 2131 s (top)

Under the release bars an open row fails, so the top's two pending rows are its two failures.

=====================================  ==================  ==========================================
Figure                                 channel_pair        elbe_top (release 1.0 in brackets)
=====================================  ==================  ==========================================
setup slack, worst mode and corner     +0.553 ns           +0.177 ns (+0.411 ns)
hold slack, worst mode and corner      +0.117 ns           +0.125 ns (+0.124 ns)
clock pin slew, typical corner         91.3 ps             106.1 ps (106.1 ps)
power, workload, typical corner        42.2 mW             211.0 mW (211.0 mW)
static IR drop, workload (sign-off)    0.05%               0.68% (0.68%)
mutants, all and control               28 of 30, 19 of 20  29 of 30, 19 of 20 (29 of 30, 20 of 20)
coverage, lines and branches           97.4%, 97.0%        96.1%, 95.7%
cells after synthesis                  26,713              8,065 (8,056)
=====================================  ==================  ==========================================

The top's worst setup path is now the ECO's: from ``committed`` to the new ``last_pair``, through
the copied cone whose cells the legalizer had to spread over the full band.

Own checks
----------

Every own check and its ``test-`` target ran in the same ``make signoff``, which exited 0. The checks that
read the layout read the ECO's::

    func   slow     0.380 ...  0.362 ...  PASS        (flat timing, setup and hold, top row)
    func   fast     0.628 ...  0.120 ...  PASS
    func   slow   core_clk  26660  2.636  2.834  0.198  ...  0.210  0.230  0  PASS   (clock tree)
    MBIST VDD: worst drop 17.24 mV (1.60%) at g_pair[2].u_pair, fed from u_pad_vdd_east
    POWER GRID PASS elbe_top
    reply loop, pad to pad                        6   55.835     56.0  pass
    trigger, last sample to trig_out              9   80.980     96.0  pass
    MBIST GATE PASS: 10282 cycles (82.26 us at 125 MHz), done read 84.58 us after the start write
    SCAN SHIFT PASS, 3217 bits checked
    PASS  floorplan_top_final_scan_chains   lengths 3345 3344 3345 3345 3346 3346 3344 3345
    0 antenna markers                                           (strict antenna deck, die)
    BASE PASS: 13 of 13 files as recorded

Flat timing, clock tree, latency, IR and the pad tables give release 1.0's figures within a few
picoseconds: the ECO touched no pad path and no partition, and the clock tree check sees the new
leaf buffer within the skew of the old ones (0.198 ns across both levels at the slow corner).

Extra rules
-----------

The kit's extra rules (``sg13g2_maximal.drc``, hierarchical, 4 threads, no time limit) ran to the
end on the release 1.0 die, which is the rebuilt base's (its top GDS matches): 292 rule counts in
14,607 s (4 h 3 min, 18.0 GB), 657 markers, all in two recommended rules
(``runs/14_extra_rules_base.txt`` holds every count)::

    Pad.d1R       81  80 in kit pad ring (bondpad_70x70), 1 in cell bondpad_70x70:r0
    Pad.kR       576  144 in each of the four placements of the kit's bond pad cell

- ``Pad.kR`` (TopVia2 under a pad) and one ``Pad.d1R`` lie inside the kit's bond pad cell, on its
  own shapes. They would need a change of the kit's cell.
- 80 ``Pad.d1R`` (pad opening to Activ, 11.2 um recommended) lie where our pad script places the
  bond pads against the north, west and east I/O cells: Activ inside the kit's I/O cells comes
  8.1 um from the pad opening. The south edge gives none. The fix is to set those bond pads 3.1 um
  further out in ``flow/elbe_top/pads.tcl``, which moves pads and is outside this frozen ECO.
- No marker lies in our own cells or wiring, so the ECO stage had nothing to fix.

On the release 1.1 die, the die of the clean build (GDS digest ``8c549a1d``, dates zeroed), the
same deck ran with ``make extra-rules`` to the end in 14,879 s (4 h 8 min): the same 292 counts
and the same 657 markers in ``Pad.d1R`` (81) and ``Pad.kR`` (576), none in our cells or in the
ECO's (``runs/14_extra_rules_1_1.txt``).

Not checked
-----------

- The protocol models' note on the pop path gives two cycles from a ring read to the partition's
  ``rec_valid`` pin register; the fairness bench, written from the partition's RTL, found four.
  The model's rules were not reviewed against this.
- The fairness bench models the partitions; the chip testbench runs the real ones but does not
  count waits. The bound is checked at unit level only.
- CI ran from a fresh clone with an empty HOME at ``cddbb8d`` (29 minutes), the layout flow of
  this release, not at the release commit, whose later changes are documents and the recorded
  figures.
