Release 1.6
===========

Release 1.6 changes the top's pad ring only: no supply pad abuts another pad. It adds an own check
that runs the kit's two DRC decks where the I/O cells abut, which sign-off's DRC does not look
into. The function, the partition's layout and every port are those of release 1.5.

Pad ring
--------

The kit's IOVdd and Vdd pads hold contacts 0.085 um from one side edge (IOVdd at its east edge,
Vdd at its west edge, in the cell's own frame); every other pad holds its contacts 0.09 um inside.
Two such edges side by side put contacts 0.175 um apart against the 0.18 um of ``Cnt.b``. On the
release 1.5 die the south I/O supply pair stood IOVdd beside IOVss at x = 1,500 um. The kit's main
deck on two rows of kit cells (``make test-pad-abutments``) gives 41 ``Cnt.b`` markers at that
abutment, from y = 87.5 to 101.3 um in the cell; the kit's maximal deck has no ``Cnt.b`` and gives
none. The same pads with the kit's 1 um filler (``sg13g2_Filler200``) on each side give no
marker in either deck.

``flow/elbe_top/pads.tcl`` now puts that filler between a supply pad and any pad beside it, and
stops if a supply pad touches a pad after the fill. Only the south cluster had supply pads beside
signal pads; it now spans x = 699 to 2,302 um, the supply pair's centres at 1,460 and 1,541 um,
the upload pads still at 80 um within each half. The floorplan check's upload cluster item allows
the filler between the pair.

Pad abutment check
------------------

``make pad-abutments`` finds every pair of ring cells (pads, fillers, corners) whose outlines share
an edge in the die GDS, cuts a window 20 um across each shared edge and 10 um past its ends, flat,
and runs the kit's main deck and its maximal deck on it, four threads each. Each cell of the ring
also runs alone, from the same GDS. Markers within 3 um of a window's cut edge are counted apart,
and so are markers that stand where the cell has the same marker alone; any other marker fails.

The first run on this die failed on 408 ``metal1_pin_Offgrid`` markers at 34 abutments: Metal1 pin
shapes off the 5 nm grid in the clamp of the kit's 30 mA pads, about 0.9 um from the cell's edge,
which those pads give alone. The check now lists such markers under their cell. The second run::

    234 abutments of 234 I/O cells in build/elbe_top/metal/final/elbe_top.gds, windows 20 um across each shared edge and 10 um past its ends; markers within 3 um of a window's cut edge, and those that a cell gives alone, are counted apart
      main metal1_pin_Offgrid: 384 markers that sg13g2_IOPadInOut30mA gives alone
      main metal1_pin_Offgrid: 12 markers that sg13g2_IOPadOut30mA gives alone
      main metal1_pin_Offgrid: 12 markers that sg13g2_IOPadTriOut30mA gives alone
    PAD ABUTMENTS PASS: no marker away from the cut edges at 234 abutments

The deck runs took 1,569 s beside the partition's sign-off run. The ``metal1_pin_Offgrid``
markers are on Metal1's pin purpose (8/2) of the kit's cells, not on its drawing layer; they are
listed in the README as a finding in the kit's cells.

Layout
------

The partition was built again in this clone from the same inputs; its views came out the same as
the committed ones (``make release-views`` changed no file) and sign-off recorded the same
figures. The top was laid out from synthesis with ``make THREADS=8 die-gds`` (about 45 minutes),
then ``make THREADS=8 handoff`` and ``make release-views``, which changed no committed view.

==========  =========  ========  =======  ============  ===========  ===========================
Level       Cells      Setup     Hold     Utilization   Router DRC   Stage
            (synth.)   (flow)    (flow)   (placed)
==========  =========  ========  =======  ============  ===========  ===========================
partition   27,441     +0.27     +0.10    67.5%         0            routed and repaired
top         8,043      +0.27     +0.17    64.8%         0            pad frame stage's ECOs
==========  =========  ========  =======  ============  ===========  ===========================

The top's figures are the clock slew ECO's report (func constraints, worst of slow and fast; the
setup figure is ``upload_clk``'s group). The clock slew ECO resized 3 drivers (worst tree net
0.198 ns against its 0.20 ns target), the shift-mode hold ECO added 7 delay cells. The south fill
holds ``sg13g2_Filler200`` at x = 1,419, 1,500 and 1,581 um. Die density after fill: Metal2
35.95%, GatPoly 15.83%.

Sign-off
--------

Both runs with ``--record``, the partition's at ``-j 8`` beside the pad abutment check and the
own checks, the top's at ``-j 10`` after it.

=========  ==============  ======  ======  ===========================================================
Level      Verdict         Passed  Setup   Not passed
=========  ==============  ======  ======  ===========================================================
partition  SIGNOFF PASS    30      +0.241  none
top        SIGNOFF OPEN    29      +0.282  open: electrical capacitance and routing top_layer
                                           (pending rows)
=========  ==============  ======  ======  ===========================================================

Hold +0.095 ns (partition) and +0.172 ns (top), power 42.2 and 211.1 mW, sign-off's IR drop
0.05% and 0.47%. Mutants: partition 28 of 30 and 19 of 20 (survivors 11, 17, 95), top 29 of 30
and 17 of 20 (survivors 20, 97, 103, 107). Coverage: partition 96.8% and 95.9%, top 95.7% and
95.0%. Bench runs 65 s and 58 s. The top's DRC passed all 3 items (4,709 s into the run), LVS
28 of 28. The routing row was tried again and gave the same 60 bond pad ports::

    SIGNOFF PASS channel_pair: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN elbe_top (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, faults, record

Own checks
----------

Every own check of ``make signoff`` passed on this build, run by its targets in separate make calls
(``THREADS=4`` beside the sign-off runs, then ``power-grid`` and ``pad-tables`` with their tests
after the top's run). ``power-grid`` first stopped because SciPy was missing on this machine; it
passed once SciPy was installed.

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
pad abutments           234 abutments of 234 cells, no marker made by an abutment; 408 pin-grid
                        markers listed under the kit's 30 mA pads
flat timing             every mode passes at slow and fast: worst setup +0.268 ns (upload_data[4]),
                        hold +0.103 ns (an HDR-DDR CRC flop's scan input)
clock tree              worst pin 0.198 ns (slow); skew over every flop 0.296 ns (slow), top flops
                        within 0.296 ns
pad skew                1.410 to 1.781 ns at slow, 1.004 to 1.131 ns at fast, against 2.0 ns
latency                 reply loop 55.608 of 56 ns; trigger 80.605 of 96 ns
pad tables              at 10.39 pF the reply loop keeps 0.347 ns, MISO 12.938 ns
power grid              MBIST 1.33% VDD, 1.36% VSS; workload 0.62%, 0.64%; middle north pair 32.1
                        and 29.0 mA of 287.0 mA (half a share 28.7 mA); worst current 0.151
scan, MBIST, X          3,213 bits shift; MBIST 10,282 cycles, flags 9 and 17 caught; xprop passes
density, TopMetal2      met (Metal2 35.95%, GatPoly 15.83%); closest TM2 space 5.000 um
antennas (strict deck)  no marker on the die
signal layers           218,387 signal wires and vias, none above TopMetal1
directed, mark bench    all pass
======================  ==========================================================================

Not run on this build: ``make signoff`` as one command, the release runs, the kit's extra rules
on the whole die and ``make pad-rules``; the equivalence runs (``make equiv-pair``, ``equiv-top``)
were not repeated, and sign-off's own ``rtl`` and ``equiv`` checks passed at both levels.

The top's clock tree spreads its own flops over 0.296 ns at the slow corner against 0.237 ns on
release 1.5's layout; the skew still passes the 0.35 ns budget, and the cause was not studied.
