Sign-off from a clean checkout
==============================

``make signoff`` had never run end to end. It ran once from a fresh clone of commit ce39316,
with ``build`` linked to an empty folder, at eight threads, and recorded the figures
(``SIGNOFF_ARGS=--record``). It rebuilt both levels from synthesis to the die GDS, ran the whole
sign-off on the partition and then on the top, and ran every own check. It took 116 minutes and
ended with exit code 0::

    SIGNOFF PASS channel_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN elbe_top (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, faults, record
    floorplan check: 0 failed
    PASS latency
    POWER GRID PASS elbe_top
    0 antenna markers

The layouts came out equal to those of *Shift reset budget and pad-side diodes*, built in the working tree at the same thread
count: the same slacks to the picosecond, flat timing and latency alike. CI passed on the same
commit from a fresh clone with an empty HOME in 25 minutes.

North supply pads
-----------------

The north edge holds three VDD and three VSS pads, but the grid joined the ring only to the east
and west pads, along its TopMetal2 stripes. The north pads fed the core through the pad ring's
rails alone, and the project's IR check gave one pair no current. A hook after the grid now adds
straps from the rings to each north pad (``flow/elbe_top/pad_straps.tcl``): three TopMetal2
straps 15 um wide from the outer VDD ring to a VDD pad's TopMetal2 rail, and three TopMetal1
straps from the inner VSS ring, under the VDD ring, to a VSS pad's TopMetal1 rail, with TopVia2
arrays on the ring. The kit wants slots in TopMetal1 and TopMetal2 wider than 30 um, so a pad gets
three narrow straps rather than one. The straps change no placement or routing: the routed timing
report is the same to the picosecond.

The top was rebuilt from the floorplan in the same clone (``make finish-top die-gds``,
15 minutes), and the own checks and both whole sign-off runs were repeated on it, with the
testbench of commit a858208, which adds a tracker run and MBIST race checks.

Results
-------

Whole sign-off, on the layouts of commit 0b5c430 and the sources of a9f87c9, recorded with
``--record``::

    SIGNOFF PASS channel_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN elbe_top (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, faults, record

The top's levels check found the partition's passing run on the same GDS and RTL, so the
partition stood as a black box at the top's DRC and LVS. The two open checks are the rows of
``signoff/pending``. The partition took 31 minutes and the top 37, side by side with the own
checks (38 minutes), which all passed again.

==================================  =====================  =====================
Figure                              ce39316                0b5c430 / a9f87c9
==================================  =====================  =====================
partition setup / hold (sign-off)   +0.573 / +0.077 ns     +0.573 / +0.077 ns
top setup / hold (sign-off)         +0.238 / +0.121 ns     +0.238 / +0.121 ns
top IR drop, workload, VDD / VSS    1.89% / 1.86%          1.87% / 1.85%
top IR drop, MBIST, VDD / VSS       1.18% / 0.94%          1.17% / 0.94%
top mutants, all / control          26 of 30 / 15 of 20    27 of 30 / 20 of 20
partition mutants, all / control    28 of 30 / 18 of 20    28 of 30 / 19 of 20
top coverage, lines / branches      95.3% / 95.3%          96.0% / 95.6%
flat timing, worst setup / hold     +0.189 / +0.077 ns     +0.189 / +0.077 ns
reply loop (limit 56.0 ns)          55.952 ns              55.952 ns
power, workload                     220.7 mW               220.7 mW
==================================  =====================  =====================

The straps barely move the drop. Its worst point lies in the middle of the die, and the
sign-off check feeds each pad only at its TopMetal2 pin shapes: a north VSS pad has TopMetal2 only
at its bond edge, inside the pad cell, so its straps on TopMetal1 do not count there. The
project's IR check also still gives the middle north pair almost no current, because it hands
each strap end to the nearest pad.

The figures in ``runs/signoff.csv`` were renewed by these runs. The first clean run had recorded
the partition's, whose reset budget (*Shift reset budget and pad-side diodes*) moved the hold slack and the bound on ``rst_n``
(``max_delays_ns`` from 11 to 7.6), and the second renewed both levels.
