Release 1.0
===========

Release 1.0 is commit 2b84299. Its layouts and figures come from ``make signoff`` in a clean clone
under ``/work`` with ``build/`` linked to an empty folder, and its release verdicts from
``signoff run --release`` on both levels in the same clone at 2b84299.

How the run went
----------------

- ``make signoff SIGNOFF_ARGS="--record --release"`` was started at 31d29f2. It built both levels
  from synthesis to the die GDS and the hand-off views in an empty build folder, but the sign-off
  command refused the pair of options ("CI and releases compare figures with the record; write it
  in a run of your own"), so neither level was signed off, and the run was stopped in its own
  checks.
- In the same clone, pulled to 5f8a3c8 (a testbench check, the mutant proofs and documents; no
  layout input changed), ``make signoff SIGNOFF_ARGS=--record`` found every layout stage up to
  date by its content hashes, built the hand-off views again, ran sign-off on the partition and
  then the top, and ran the own checks. Its recorded figures are commit 2b84299.
- ``signoff run --release`` then ran on the partition and the top at 2b84299, each with an
  output folder of its own, on the same build.

Sign-off
--------

::

    SIGNOFF PASS channel_pair: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN elbe_top (not signed off): 29 passed; open: routing, electrical;
        not applicable: frozen, faults, record
    PASS  rebuilt      7 of 7 items passed (partition), 3 of 3 (top)
    PASS  drc          3 of 3 items passed, 2429 s (top)
    PASS  lvs          28 of 28 items passed, 1520 s (top)
    PASS  ir           drop/VDD 0.67617 % (at most 2), drop/VSS 0.62158 % (top)

The release runs at 2b84299, with the release bars, on the same build::

    SIGNOFF PASS channel_pair: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL elbe_top (not signed off): 30 passed; failed: routing, electrical;
        not applicable: frozen, faults
    PASS  record       21 of 21 items passed (top)
    PASS  drc          3 of 3 items passed, 2741 s (top)

Under the release bars an open row fails, so the top's two pending rows are its two failures.

The top's two open checks are the rows of ``signoff/pending``: the 10.39 pF on the three-state
pads, beyond every table of the kit, and the 60 signal ports on the kit's TopMetal2 bond pads,
which the routing check counts as nets above TopMetal1 (a ``tool:`` row, tried again in this run
with the same result).

=====================================  ==================  ==================
Figure                                 channel_pair        elbe_top
=====================================  ==================  ==================
setup slack, worst mode and corner     +0.553 ns           +0.411 ns
hold slack, worst mode and corner      +0.117 ns           +0.124 ns
clock pin slew, typical corner         91.3 ps             106.1 ps
power, workload, typical corner        42.2 mW             211.0 mW
static IR drop, workload (sign-off)    0.05%               0.68% VDD, 0.62% VSS
mutants, all and control               28 of 30, 19 of 20  29 of 30, 20 of 20
coverage, lines and branches           97.4%, 97.0%        96.1%, 95.7%
cells after synthesis                  26,713              8,056
=====================================  ==================  ==================

Own checks
----------

Every own check and its ``test-`` target passed (``make signoff`` exit 0, 125 minutes for the
sign-off runs and own checks after the layouts). The layouts and hand-off views had taken about
30 minutes in the first invocation.

Correction. The exit 0 depended on the clone's history: the latency check had already written its
pad timing log there, which ``pad-tables`` reads. From a clean checkout (a fresh clone of
``cf48614``, 191 minutes) ``make signoff`` gave the same layouts, verdicts and figures but exited
1, because ``pad-tables`` ran before ``latency`` and stopped on ``PAD TABLES ERROR: cannot read
latency log build/latency/pads.log``. Run again after the latency check, it passed. Release 1.1
names every own check's inputs as make prerequisites (run record *Release 1.1*).

::

    PASS  floorplan_top_channels   north 39.68 um wide, nearest macro 40.22 um; south 39.68 um wide
    SCAN SHIFT PASS, 3207 bits checked
    MBIST GATE PASS: 10282 cycles (82.26 us at 125 MHz), done read 84.58 us after the start write,
    MBIST_FAIL 00000000
    MBIST GATE FAULT CAUGHT: MBIST_FAIL 00000200, first failing macro 9, 10282 cycles
    MBIST GATE FAULT CAUGHT: MBIST_FAIL 00020000, first failing macro 17, 10282 cycles
    func   slow   core_clk     26657   2.635   2.834   0.199   0.176  0.564..0.918  0.210  0.230  0  PASS
    POWER GRID PASS elbe_top   (MBIST 1.59% VDD, 1.41% VSS; workload 0.81%, 0.69%)
    reply loop, pad to pad                        6   55.835     56.0  pass
    trigger, last sample to trig_out              9   80.978     96.0  pass
    PASS 224247 signal wires and vias, none above TopMetal1
    0 antenna markers
    partition 17 and 97 proved

==========================  =================================================================
Check                       Result
==========================  =================================================================
flat timing                 every mode at both corners, worst setup +0.380 ns, hold +0.120 ns
clock trees                 worst pin 0.210 ns of 0.23 (slow), skew across levels 0.20 ns
IR drop, own solve          MBIST top 1.59% / 1.41%, partition 0.36% / 0.29%; worst grid
                            current 0.22 of its limit
density                     Metal2 36.28% (at least 35), GatPoly 16.26% (at least 15)
TopMetal2 spacing           closest 5.000 um
pad tables                  no three-state pad characterized at 10.39 pF; upload skew 0.636 ns
==========================  =================================================================

Not run or not checked: the kit's extra DRC rules, which sign-off leaves out above 10,000 cells
(they ran on the partition GDS of the first full pass and found nothing of ours), a package model
for the upload switching noise, and timing of the gate-level MBIST run (zero-delay simulation).

After the release runs the specification's latency figures were renewed to the release layout
(reply loop 55.835 ns, margin 0.165 ns). The pad-table check of the release build had read the
loop from the specification before that, 55.952 ns, and so gave the capacitance row 0.003 ns of
margin at 10.39 pF; run again on the same build with the renewed figures it gives 0.120 ns, and
MISO 12.96 ns (``make pad-tables``). The pending row now carries those figures.
