Release 1.2
===========

Release 1.2 changes the top's routed layout of release 1.1 in metal only: every bond pad moves
5.0 um away from its I/O cell and is joined to it, and the north supply ring gets jumpers to the
core grid. The RTL, the partition, every cell, macro, I/O cell and filler, the outline, the seal
ring and every layer below Metal1 stay as released. Its figures come from a clean clone whose final build is at ``7d5b356``, the release commit; the
commits after it change documents and the pad ring summary's test input only (see *Clean run* for how that run went).

Base
----

The base is release 1.1's top, rebuilt by make in the clean clone: release 1.0 from the reversed
patch, then the release 1.1 ECO stage, its finishing step and its die. ``make check-base-1-1``
compares eight files with ``eco/release_1.1.sha256``, written with the same generator as release
1.0's record from the clean build of release 1.1 at ``4ae0201``: the ECO stage's database, the
final database, DEF, netlist, SPEF and merged GDS, the final DEF and the die, whose digest with the
dates zeroed is the run record's ``8c549a1d...``. All eight are the same. Release 1.1
still builds at its commit with ``make signoff``.

Bond pads
---------

The hierarchical run of the extra rules on release 1.1 printed 81 ``Pad.d1R`` markers: 80 at top
level and one "in cell bondpad_70x70:r0". The kit's bond pad cell holds no Activ, so that marker
was on our layout, held in the variant that every south bond pad uses. ``scripts/extra_rules.py``
now counts a marker held in a cell at every instance of that variant and lists ``Pad.d1R`` per bond
pad. On the release 1.1 deep run it gives 100 markers on all 80 bond pads, the south row's 20
included::

    Pad.d1R                      100  100 in kit pad ring (bondpad_70x70)
    IO_BOND_u_pad_upload_data_0.u_cell   south  upload_data[0]  ...  1

Measured flat on the die, every bond pad's opening (Passiv over dfpad, 2.135 um inside the pad's
outline) is 8.14 um from Activ 1/0 inside the I/O cell it abuts, on every edge and for every pad
cell, since every I/O cell has Activ 6.0 um inside its bond edge. The rule asks 11.2 um. The seal
ring's Activ is 35.7 um from the openings, against the 25 um of ``Pad.dR``, so every pad can move
out. ``make pad-rules`` runs the deck flat on a clip of the pad ring. On the release 1.1 die the
first clip reached 60 um into the core, held 11.4 million shapes and did not finish. With the cut
40 um inside the I/O cells, at least 42 um from every opening, the flat run finished in 80 minutes
(4.25 GB) and gave 100 ``Pad.d1R`` markers at all 80 bond pads, pad for pad as the deep run. The
pads with three markers (both east and west IOVDD pads and eight north supply pads) also face an
``sg13g2_Filler200`` whose Activ corner is 10.97 um from the opening.
The per-instance counts come from the deep run on the whole die.

Metal stage
-----------

``flow/metal/elbe_top.tcl`` runs in the flow variant ``metal`` on the ECO stage's database
(``eco/6_1_fill.odb``), which CI builds. It finds every bond pad by its cell and the I/O cell it
abuts, moves the pad 5.0 um away from that cell, moves the port pin that stands on it, and draws
the join. ``flow/metal/supply_joins.tcl`` then adds the north jumpers, the router's checker runs on
the result, and the stage writes ``6_1_fill.odb``. Its own final step (``flow/metal/final.tcl``)
takes the place of the flow's final report.

===================================  ===========================================================
Item                                 Result
===================================  ===========================================================
bond pads moved                      80 (20 a side), 5.0 um away from the core
opening to the I/O cells' Activ      8.14 um before, 13.14 um after, every pad
opening to the seal ring's Activ     35.7 um before, 30.7 um after (25 um recommended)
port pins moved                      64 ports (60 signals, VDD, VSS, IOVDD, IOVSS)
TopMetal1 joins                      80, 70 x 10 um, from 2 um inside the pad over the pin
TopMetal2 joins                      20, on the supply pads only
north jumpers                        32 VDD, 37 VSS in TopMetal1, 20 um where there is room
inner ring widening                  TopMetal2, x 358.2 to 2,643.7 um, 7.64 um
router checker markers               0 (one same-net notch filled; first run 68, see below)
cells added, removed, resized        0, 0, 0
===================================  ===========================================================

A join carries 1,050 mA in TopMetal1 at the LEF's 15 mA/um and 1,120 mA in TopMetal2 at
16 mA/um. The worst pad currents are 16 mA on an upload pad and 85.9 mA on a core supply pad under
MBIST, so the margin is more than tenfold. Every join is 10 um wide, under the LEF's 30 um
maximum and the kit's slot rule.

The first stage runs taught four things:

- The first release candidate moved the pads 3.1 um, which gives 11.24 um and meets ``Pad.d1R``.
  The clean run's own TopMetal2 check then failed on the 60 signal pads: their bond pad's
  TopMetal2, a wide line, stood 3.1 um from the I/O cell's 3 um TopMetal2 pin strip over the full
  70 um, and TM2.bR asks 5 um beside a wide line. The supply pads' TopMetal2 joins fill that gap;
  the signal pads are joined in TopMetal1 only. The pads now move 5.0 um (13.14 um to Activ,
  30.7 um to the seal ring)::

      violation 60: space 3.100 um, run 70.0 um, box (2860.000, 885.000) to (2863.100, 955.000)
      FAIL build/elbe_top/metal/final/elbe_top.gds: 60 TopMetal2 spacing violations

- The router's extractor reads every signal pad net joined in TopMetal1 alone as open (``metal
  does not reach all its pins``), because it treats the bond pad's layers as separate shapes and
  does not see the pad's own TopVia2 array. With a TopMetal2 copy of the join in the same wire
  it passes. The stage's final step therefore checks every join itself
  (``flow/metal/pad_joins.tcl``: a TopMetal1 shape of the pad's net over both the bond pad and
  the I/O cell's 3 um pin strip, and TopMetal2 too on a supply pad) and both core grids, then keeps
  the parasitics with the hook in ``tools/``. LVS of the die is the proof of the joins.
- The first jumpers touched the partitions' abstract, which blocks all of its TopMetal1, along their
  20 um width: 67 markers. They now leave the pin end at the pin's own 4 um width for 2 um and only
  then widen.
- One VSS jumper left a 0.94 um notch to a pad strap extended onto the widening. Notches to shapes
  of the same net are now filled once every shape is in place.

The landing gate (``make check-flow-metal``) runs on the stage's database in CI::

    PASS  flow_metal_pad_joins               0 bond pads not joined to their I/O cells
    PASS  flow_metal_router_drc              0 markers
    PASS  flow_metal_grid_VDD                all shapes connected

and ``test-flow-check-metal`` fails it on a copy with the join of ``chan_io[0]`` taken out::

    FAIL  flow_metal_pad_joins               1 bond pads not joined to their I/O cells

North supply joins
------------------

The own IR check solves the grid from the pads with MBIST activity (266.1 mA):

======================  ======================  ======================
Pad pair                VDD, 1.1 and 1.2        VSS, 1.1 and 1.2
======================  ======================  ======================
west                    88.3, 76.8 mA           100.3, 84.8 mA
east                    90.0, 78.0 mA           101.6, 85.9 mA
north, west             45.2, 31.3 mA           34.5, 27.9 mA
north, middle           6.2, 29.7 mA            0.8, 26.9 mA
north, east             36.0, 50.4 mA           28.6, 40.6 mA
======================  ======================  ======================

Every pair carries at least half of an even share (26.6 mA). The middle VSS pad has 0.3 mA to
spare; it is bound by its own three pad straps and the partitions' 4 um pins, and jumper widths
of 14 to 26 um moved it by less than 0.3 mA. Four VDD pin ends got no jumper, because the north VSS
pad straps cross them in TopMetal1, and TopMetal2 cannot run down from the ring, since the VSS ring
lies between the VDD ring and the top VDD stripe. The MBIST drop fell from 1.60% to 1.27% on VDD
and from 1.41% to 1.25% on VSS, the workload drop from 0.87% to 0.72% and from 0.72% to 0.64%. The
worst grid current is 0.163 of its limit (a Metal1 rail).

Die
---

``scripts/die_finish.py --base-die`` takes every shape of release 1.1's die on a layer below
Metal1 (the kit's layer list, 101 front-end layers, seal ring and fill included) and refills only
the metals around the moved pads. ``make check-base-layers`` runs KLayout's XOR (``strmxor``) of
the two dies over every layer below Metal1::

    layer             GDS      XOR um2   shapes  labels
    Activ             1/0        0.000        0       0
    Activ            1/22        0.000        0       0
    GatPoly           5/0        0.000        0       0
    GatPoly          5/22        0.000        0       0
    Cont              6/0        0.000        0       0
    ...
    EdgeSeal         39/0        0.000        0       0
    prBoundary      189/4        0.000        0       0
    unlisted        235/4        0.000        0       0
    BASE LAYERS PASS: 19 layers below Metal1 equal, no XOR shape and no label differs

No layer below Metal1 changed (259 s at 4 threads).

``test-base-layers`` moves one ``sg13g2_fill_2`` of the top cell by 0.1 um in a copy of the base
die and sees the check fail::

    BASE LAYERS FAIL: 5 of 19 layers below Metal1 differ: Activ 1/0 (0.266 um2, 5 shapes, 0 labels);
    GatPoly 5/0 (0.304 um2, 2 shapes, 0 labels); Cont 6/0 (0.096 um2, 6 shapes, 0 labels); pSD 14/0
    (0.220 um2, 2 shapes, 0 labels); NWell 31/0 (0.242 um2, 1 shapes, 0 labels)

Built from release 1.1's own flow GDS, the same step gives release 1.1's die with the same digest.
247 Activ and 247 GatPoly fill tiles now lie under the moved bond pads' outlines, none under an
opening; the kit's rules read drawn Activ, not fill, and both decks pass (below).

Files read
----------

====================================  ==========================================================
Check                                 Files
====================================  ==========================================================
sign-off ``[files]``                  ``build/elbe_top/metal/final/elbe_top.def`` and ``.gds``,
                                      synthesis ``build/elbe_top/eco/synth.v`` (release 1.1's)
sign-off ``[frozen]``                 start ``build/elbe_top/final/elbe_top.def`` (release
                                      1.1's final DEF)
sign-off ``[[rebuilt]]``              ``build/elbe_top/metal/frozen.toml``, ``build/handoff``
flat timing, clock tree               ``results/.../elbe_top/metal/6_final.v`` and ``.spef``
IR check, latency                     ``results/.../elbe_top/metal/6_final.odb`` and ``.spef``
floorplan check                       ``build/elbe_top/metal/routed.def``
scan and MBIST simulations            ``build/elbe_top/metal/final/elbe_top.def``
signal layers                         ``build/elbe_top/metal/final/elbe_top.def``
density, TM2 spacing, strict antenna  ``build/elbe_top/metal/final/elbe_top.gds``
hand-off                              the metal die, flow GDS and final DEF
base layers                           the 1.2 die against ``build/elbe_top/final/elbe_top.gds``
metal landing gate                    ``results/.../elbe_top/metal/6_1_fill.odb``
====================================  ==========================================================

Clean run
---------

The clean clone started at ``212e8cf`` with an empty build folder:

===================  ===========================================================================
Commit               What ran, and how it ended
===================  ===========================================================================
``212e8cf``          ``make signoff``: both levels, the release 1.0 base, the 1.1 ECO and its
                     die, the metal stage at 3.1 um and its die, all from scratch; stopped in
                     ``make handoff``, whose extraction of the top read the pad nets as open
``00a45a9``          ``make signoff`` again in the same clone, nothing rebuilt: the hand-off
                     views, then the partition's sign-off, SIGNOFF PASS with 30 checks passed
                     (recorded); the top's run failed ``rebuilt`` on the header line of the
                     committed views and was stopped
``3ec3e94``          views rebuilt; the top's run and the own checks started; the own TopMetal2
                     check failed on the 60 signal pads, and both were stopped
``7d5b356``          pads at 5.0 um: ``make finish-top die-gds`` rebuilt the metal stage, its
                     final files and the die; then the top's sign-off with ``--record`` and every
                     own check, in three make runs side by side
===================  ===========================================================================

So ``make signoff`` did not run from start to end as one command at the release commit. Every
stage and check that it runs did run on the final build, with the partition's sign-off at
``00a45a9`` (its inputs did not change afterwards).

Sign-off
--------

==============  ==========================================================================
Level           Result
==============  ==========================================================================
channel_pair    SIGNOFF PASS, 30 checks passed (``make signoff`` at ``00a45a9``, recorded).
                Release run on the working build at ``3413c9b``: SIGNOFF PASS, 31 passed.
elbe_top        SIGNOFF OPEN, 30 checks passed, open on routing (top_layer, the tool row)
                and electrical (capacitance), at ``7d5b356`` with ``--record``. The
                recorded figures equal release 1.1's.
==============  ==========================================================================

From the top's report::

    PASS  frozen       8 of 8 items passed, 132 s
            note: placement: frozen.except allows 80 changes
            note: base_layers: frozen.except allows 160 changes
    PASS  drc          3 of 3 items passed, 3532 s
    SIGNOFF OPEN elbe_top (not signed off): 30 passed; open: routing, electrical

Frozen figures: cells added 0, removed 0, resized 0, moved 80, nets rerouted 64 (the 60 signal
pad nets and VDD, VSS, IOVDD and IOVSS). Setup +0.177 ns and hold +0.125 ns, as in release 1.1;
workload IR drop 0.47% (0.68% in release 1.1); 211.0 mW. The capacitance row still reads
10.388 pF at ``chan_io``: sign-off's extraction gives the pad nets the same load as in release
1.1, while the flow's own extraction adds 0.011 pF for the joins. The routing row was tried again
on this layout with signoff 1.6d and gives the same result.

Own checks on the same build: floorplan, scan shift, MBIST on the routed netlists (10,282 cycles,
both stuck bits caught), four-state run, flat timing and the clock tree (skew 0.198 ns) as in
release 1.1; density (Metal2 36.1%, GatPoly 16.3%); TopMetal2 spacing (closest 5.000 um); latency
(reply loop 55.800 ns, trigger 80.976 ns); signal layers; the release bases (13 of 13 and 8 of 8
files); the base layers (19 of 19 equal); the metal landing gate; the IR check (POWER GRID PASS);
and their tests; the pad-table check (reply loop 0.155 ns and MISO 12.96 ns at 10.39 pF). The
test of the pad ring summary failed at ``7d5b356``, because its synthetic marker sat on the release
1.1 bond pads, which the final DEF no longer has; it now reads release 1.0's top, as the extra
rules' test does, and passed at ``42771df`` in the same clone.
The strict antenna deck found no marker on the final die. The first make run of the own checks
was stopped after it, since the checks after it had already passed in the second one.

Extra rules
-----------

The deck takes about four hours on the die. It has not run on the release 1.2 die. A deep run on
the 3.1 um candidate's die started at 01:39 at 6 threads, beside the sign-off runs, and had not
ended when the release landed; its counts will be recorded with the next run on the final die.
The per-instance counting was checked on release 1.1's deep run (all 80 bond pads listed) and by
``test-extra-rules``.

Not checked
-----------

- The flat clip of the pad ring ran only on release 1.1's die, not on the release 1.2 die.
- ``make signoff`` as one command from a clean checkout of the release commit (see *Clean run*).
- The top's release run (``signoff run --release``) on the final build: it was not made after the
  plain run. The partition's release run gave SIGNOFF PASS, 31 checks
  passed, on the working build at ``3413c9b`` (partition inputs as released).
- The extractor's faults on the pad nets are accepted once the stage's own join check has passed;
  no second extractor was run on them.
- The middle north VSS pad keeps 0.3 mA above half of an even share.
