Release 1.3
===========

Release 1.3 repairs defects at both levels that review and directed tests of release 1.2 found,
and lays out both levels again from the RTL. The partition and the top go through the stock
stages; the top's pad frame stage of release 1.2 (``flow/metal``) then moves the bond pads and adds
the north supply joins on the routed top. Its figures come from the build described in *Run*.

Repairs and their runs
----------------------

Each directed run was written from the specification by another engineer than the repair's, and
was first run on the RTL of release 1.2 (``8b84321``), where it failed:

===================  ========================================================================
Run                  First failure on the RTL of release 1.2
===================  ========================================================================
``emulator_words``   byte 4 (word 17 bits 31:24) reads 10 where the image gives 90, SCL high
                     3 samples after each T bit
``ring_burst``       OVERFLOW of time 4096 counts 2 dropped records with the ring nearly empty
``overflow_time``    OVERFLOW and its pair give time 3913, written between channel times
                     14670 and 14859, after 9,600 cycles of quiet bus
``upload_rate``      channel 2, a record every 2 cycles: 5.00 cycles a record while the ring
                     is written, 4.51 with the bus quiet
``stage_count``      STAGE_COUNT0 raised from 4 to 8 after two occurrences: trig_out rose on
                     the fourth
``stage_timeout``    timeout lowered from 4 units to 1 after 647 cycles in stage 1: TRIG_STATUS
                     0x11, expected 0x05
``sram_reset``       180 macro model errors at all 18 macros, such as A_BIST_EN changed to 0
                     at edge 1 after a memory enable fell between edges (the run's own image
                     word checks passed)
mark spacing         1 TRIGGER_MARK where 2 were due, dropped count unchanged (partition
(partition bench)    bench, 4 of 45 trials)
===================  ========================================================================

On the current RTL all eight pass (``make directed-runs``, ``make test-mark-spacing``). With the
SRAM models' new pin timing checks, the bench's ``resets`` run also fails on the RTL of release
1.2 (A_BIST_EN falling one edge into a reset) and passes now.

- I3C read. The emulator read word p+1 only at the advance, ready 5 to 7 cycles later, while the
  I3C target drives bit 7 at the SCL fall 3 or 4 samples after it. Driving the bit once the word
  arrives would have put it on the pad 2 cycles past the reply loop, so the emulator now holds
  word[pointer+1] as well and switches to it in the cycle after the fourth byte. I2C, I3C CCC
  replies, HDR and SPI MISO were checked for the same hazard: only I2C was touched by it (SCL was
  stretched at each advance), and it no longer is.
- Ring writer. Records, marks and overflow groups are decided in the cycle they arrive by the free
  entries alone, and written words wait in an 8-entry queue for the SRAM port, whose depth is
  derived in the specification (*Ring writer queue*) and held by an assertion. The group takes the
  channel time of its write. A mark that comes while the previous one waits or within 256 cycles
  of its write is dropped and counted; the sequencer never sends marks that close.
- Upload. The arbiter frees a pop's place when its answer reaches the top's input register, one
  cycle earlier, and a partition's ring read goes ahead of ring writes while fewer than three
  entries wait, so a pop is answered five cycles after its pin while the ring is written.
- Trigger sequencer. A stage counts occurrences since its entry against the count as it stands,
  compares elapsed units with the timeout as it stands (saturating), and checks the timeout ahead
  of a hit that leaves the stage open.
- Collars. No register that drives a macro pin has an asynchronous reset; the collars sample the
  synchronized reset in two flops, the first gating the memory enables and the second clearing
  A_BIST_EN, and the MBIST controller clears bist_enable at the third edge into its reset. The
  image request fields have no reset, so a reset can stop an image write but not write a partly
  cleared word.
- Pad skew. The partition's ``pad_in`` bound is 1.0 ns, and ``make pad-skew`` checks the flat
  spread of each channel's pads against 2.0 ns. The plan's 1.0 ns for the whole path could not
  hold: the kit's I/O cell alone passes a falling edge 1.19 ns later than a rising one at the slow
  corner with the derate.

Layout
------

Both levels were laid out from an empty build folder by make, at 8 threads, from commit
``aeb31ba`` for the partition and the top (the commits after it up to the release change tests,
checks, views and documents only):

==========  =========  ========  =======  ============  ===========  ======================
Level       Cells      Setup     Hold     Utilization   Router DRC   Stage
            (synth.)   (flow)    (flow)   (placed)
==========  =========  ========  =======  ============  ===========  ======================
partition   26,279     +0.400    +0.099   65.3%         0            routed and repaired
top         8,065      +0.301    +0.088   64.9%         0            pad frame stage
==========  =========  ========  =======  ============  ===========  ======================

Setup and hold are the landing gate's (``check-flow-pair``, ``check-flow-metal``), worst over
the flow's corners on extracted wires. The partition's ``pad_in`` paths keep +0.48 ns of the new 1.0 ns bound in the
flow's report. A trial of both levels on the RTL of release 1.2, made to shake out the flow, had
two ``pad_in`` paths over the 1.0 ns bound before it was in the layout's constraints
(-0.170 and -0.110 ns); with the bound in the constraints the repair closed them.

The floorplan check first failed on the final top's scan chains: shift-mode hold repair strings
more than eight delay cells on one hop of chain 4, and the check stopped tracing there. It now
follows up to 64 cells a hop, and every chain traces to its pad (3,243 to 3,244 flops).

Own checks
----------

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
flat timing             every mode passes at slow and fast: worst setup +0.302 ns (upload_data[10]),
                        hold +0.088 ns
pad skew                1.428 to 1.546 ns at slow, 1.004 to 1.040 ns at fast, against 2.0 ns; the
                        I/O cell's rise-to-fall difference is most of it (one edge: 0.287 to
                        0.401 ns at slow)
clock tree              worst pin 0.191 ns (slow), core_clk skew 0.310 ns (slow), 0.160 ns (fast)
latency                 reply loop 6 cycles, 55.265 of 56 ns; trigger 9 cycles from the last
                        sample, 81.055 of 96 ns
scan shift              3,213 bits through the eight chains of the routed netlists; the swapped
                        partition flops are caught (1,649 bits wrong)
MBIST on netlists       10,282 cycles, MBIST_FAIL 0; stuck bits in channel 5's ring and staging
                        buffer 1 give exactly flags 9 and 17
directed runs           all seven pass; the mark bench passes 45 of 45 trials
check-floorplan         partition and top targets pass; chains 3,243 to 3,244 flops, spread 0.0%
power grid              MBIST drop 1.28% VDD, 1.34% VSS; workload 0.61%, 0.62%; every core pair
                        carries at least half of an even share (middle north 31.2 and 28.3 mA of
                        279.1 mA); worst current 0.147 of the LEF limit
pad tables              no three-state pad beyond 10 pF; at 10.39 pF the reply loop keeps 0.690 ns,
                        MISO 12.933 ns
density, TopMetal2      density met (Metal2 36.6%, GatPoly 15.9%); TM2.bR closest 5.000 um
antennas (strict deck)  no marker on the die
signal layers           219,272 signal wires and vias, none above TopMetal1
======================  ==========================================================================

Run
---

The layouts, hand-off views and own checks above were made in one clone by the steps of ``make
signoff`` in order (``route-pair abstract-pair``, ``finish-top die-gds``, ``handoff``), from an
empty build folder, with the layout inputs of ``aeb31ba``. Sign-off ran with ``--record`` on that
build, the partition at ``2b42eae`` and the top at ``050e655``:

=========  ==============  ======  ======  ===========================================================
Level      Verdict         Passed  Setup   Not passed
=========  ==============  ======  ======  ===========================================================
partition  SIGNOFF FAIL    29      +0.475  rtl (registers): 126 of 5,416 registers of the ring writer
                                           and its collar reported as differing, 464 queue flops a side
                                           unpaired
top        SIGNOFF FAIL    28      +0.325  levels (the partition's report says FAIL); open: electrical
                                           capacitance and routing top_layer (pending rows)
=========  ==============  ======  ======  ===========================================================

Hold is +0.091 ns (partition) and +0.082 ns (top), power 40.6 and 204.6 mW, sign-off's IR drop
0.06% and 0.45%. The partition's register check names the RTL's queue bits flat
(``queue_kind[28]``) where synthesis names them by entry (``queue_kind[7][0]``), because it reads
the arrays written at a variable index as memories. ``make equiv-pair`` proves the routed netlist
equal to the RTL with registers free, and the item now stands as a ``tool:`` row in
``signoff/pending``. A rerun of the partition with the row was started and stopped to leave the
machine to the top's run, so the recorded report says FAIL and the top's ``levels`` fails on it.

Mutants: partition 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20; coverage: partition 97.3%
and 96.2%, top 96.0% and 95.2%. The survivors are listed in the README (*Open*).

Not run on this build: ``make signoff`` as one command, the release runs, the kit's extra rules
and ``make pad-rules``. CI passed from a fresh clone at ``0e7dea0`` (81 minutes).
