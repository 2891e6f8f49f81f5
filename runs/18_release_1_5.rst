Release 1.5
===========

Release 1.5 changes no function. It makes the partition's register check pair every flop, closes
the top's clock pin slew and shift-mode hold by two ECOs at the start of the pad frame stage, and
strengthens the testbench against three mutants. Both levels were laid out again.

Register names
--------------

The ring writer declared its queue's multi-bit fields as arrays of entries
(``logic [3:0] queue_kind [12]``). Sign-off's reader of the RTL names such bits flat
(``queue_kind[44]``) and synthesis by entry and bit (``queue_kind[11][0]``), so 696 flops a side
stayed unpaired and the registers that read them were reported as differing. Release 1.3's record
blamed the variable index and release 1.4's the tool; the one-bit fields (``queue_pair``,
``queue_tag``) paired all along, which pointed at the declaration. The fields are now flat vectors
(entry i at ``[W*i +: W]``). On the new partition ``--only rtl`` passed all 6 items in 65 s, and
the whole run passed. The mark spacing bench and the eight directed runs pass on the new RTL.

Top ECOs
--------

On the new top ``make clock-tree`` failed: ``clkbuf_28_21__f__1928_`` (a buf_1) drove three leaf
buffers across 190 um, 0.278 ns at the slow corner against 0.23 ns, and 8 pins were over. The
tree builder sizes on placement estimates, so the pad frame stage now starts with
``flow/metal/clock_slew.tcl``: every tree driver whose net exceeds 0.20 ns on extracted wires
goes up one size, and only its nets are routed again::

    CLOCK SLEW clkbuf_28_21__f__1928_ sg13g2_buf_1 to sg13g2_buf_2, net clknet_28_21__f__1928_ at 0.278 ns
    CLOCK SLEW: 7 cells resized, 13 nets routed again
    CLOCK SLEW worst tree net clknet_leaf_291__1928_ 0.199 ns (target 0.200)

The first top sign-off run on that layout then failed on shift-mode hold (stopped once this was
seen)::

    FAIL  slack        68 of 69 items passed
          fail hold/shift/fast_1p32V_m40C: -0.019175 ns (at least 0), spi_mosi to u_spi_port.request_address[0]$_DFFE_PN0P_/D

In test mode the SPI flops take ``core_clk`` through the test clock mux, and their pad inputs hold
by delay cells that the tree stage sized on placement parasitics. The flow read +0.09 ns on this
path. ``flow/metal/shift_hold.tcl`` repairs shift-mode hold on extracted wires with a 0.1 ns
margin: 11 delay cells, 20 nets routed again, router clean. Sign-off's slack check then passed
all 69 items (hold +0.073 ns, setup +0.260 ns).

Testbench
---------

The SRAM models reject a write-through (``A_WEN`` and ``A_REN`` both high), which the collars
never issue, and the mbist run reads image words 0 and 255 of every channel after its first run.
Partition mutants 3 and 100 and top mutant 19 fail on them (``make test-bench-mutants``); the
eight runs pass on the RTL. These changes landed after both sign-off runs. Sign-off's function
checks of the partition with them (``--only lock,design,bench,coverage,mutants``) gave bench PASS
(58 s of runs), coverage 96.8% and 95.9%, and mutants 28 of 30 and 19 of 20 (survivors 11, 17
and 95). Sign-off's gatesim of the partition with the new models passed all 16 items (every run on the
synthesized and final netlists, from three random starts and all ones). The function checks at
the top were started with the new testbench and stopped before they finished.

Layout
------

==========  =========  ========  =======  ============  ===========  ===========================
Level       Cells      Setup     Hold     Utilization   Router DRC   Stage
            (synth.)   (flow)    (flow)   (placed)
==========  =========  ========  =======  ============  ===========  ===========================
partition   27,441     +0.27     +0.10    67.5%         0            routed and repaired
top         8,043      +0.23     +0.10    64.9%         0            pad frame stage's ECOs
==========  =========  ========  =======  ============  ===========  ===========================

Partition figures are its ECO stage's on extracted wires, the top's the clock slew ECO's report
(func constraints, worst of slow and fast).

Sign-off
--------

=========  ==============  ======  ======  ===========================================================
Level      Verdict         Passed  Setup   Not passed
=========  ==============  ======  ======  ===========================================================
partition  SIGNOFF PASS    30      +0.241  none
top        SIGNOFF OPEN    29      +0.260  open: electrical capacitance and routing top_layer
                                           (pending rows)
=========  ==============  ======  ======  ===========================================================

Hold +0.095 ns (partition) and +0.073 ns (top), power 42.2 and 211.1 mW, sign-off's IR drop
0.05% and 0.47%. Mutants: partition 27 of 30 and 18 of 20, top 28 of 30 and 17 of 20 (control
survivors 97, 103 and 107; 103 is new in this draw and was not studied). Coverage: partition
96.8% and 95.9%, top 95.7% and 95.0%. The routing row was tried again and gave the same 60 bond
pad ports.

Own checks
----------

======================  ==========================================================================
Check                   Result
======================  ==========================================================================
flat timing             every mode passes at slow and fast: worst setup +0.229 ns (upload_data[5]),
                        hold +0.097 ns (a staging SRAM's BIST address)
clock tree              worst pin 0.199 ns (slow); skew over every flop 0.257 ns (slow), top flops
                        within 0.237 ns
pad skew                1.410 to 1.776 ns at slow, 1.004 to 1.129 ns at fast, against 2.0 ns
latency                 reply loop 55.625 of 56 ns; trigger 80.403 of 96 ns
pad tables              at 10.39 pF the reply loop keeps 0.330 ns, MISO 12.940 ns
power grid              MBIST 1.33% VDD, 1.36% VSS; workload 0.62%, 0.64%; middle north pair 32.1
                        and 29.0 mA of 287.1 mA (half a share 28.7 mA); worst current 0.151
scan, MBIST, X          3,213 bits shift; MBIST 10,282 cycles, flags 9 and 17 caught; xprop passes
density, TopMetal2      met (Metal2 35.9%, GatPoly 15.8%); closest TM2 space 5.000 um
antennas (strict deck)  no marker on the die
signal layers           223,534 signal wires and vias, none above TopMetal1
directed, mark bench    all pass
======================  ==========================================================================

Every own check of ``make signoff`` passed on this build, by its targets run in two and three
make calls. Not run on this build: ``make signoff`` as one command, the release runs, the kit's
extra rules and ``make pad-rules``; the equivalence runs (``make equiv-pair``, ``equiv-top``) were
not repeated, and sign-off's own ``rtl`` and ``equiv`` checks passed at both levels.
