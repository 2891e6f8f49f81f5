Whole sign-off of both levels
=============================

The partition and then the top ran the whole sign-off command on the layouts of commit 0a655d9
(partition at 8e4c105, unchanged since). The partition passes. The top's first whole run stopped
early on its configuration and on the crossing check, which had never run at the top.

Partition
---------

The first whole run passed 28 checks and failed only on the pending row kept for its record,
which the run itself filled (``--record``). Without the row, the second run gave::

    SIGNOFF PASS channel_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Top: what the first runs found
------------------------------

- The scan entry named ``scan_in`` and ``scan_out`` ports, which the top does not have, since its
  chains use the channel and upload pads. The entry now adds no ports.
- Crossings: 85 crossings between ``spi_clk`` and ``core_clk`` had no entry. They are the request,
  answer and core-reset-flag toggles, through two-flop synchronizers, and the request and answer
  fields that those toggles qualify. The channel pads reach the partitions' pins, where the
  partitions' own crossing check proves the synchronizers, and are listed as such.
- Reset crossing in func and mbist: the raw ``rst_n`` reached the core and upload reset trees
  through the logic of the test-mode bypasses, which case analysis on ``test_mode`` does not cut::

      rst_n to u_mbist.wait_count[4]: stage 1 of 2 (u_mbist.wait_count[4]) must feed one flip-flop
      of its own clock and nothing else ... and 1518 more

  The reset synchronizer's bypass and both trees' selects are mux cells now (an RTL change after
  the freeze, for this report). The partitions' pad reset and the SPI flops' direct reset are
  listed with their reasons.
- Routing counts the die's 60 signal ports, which stand on the bond pads in TopMetal2, as nets
  above TopMetal1. No signal wire or via is above TopMetal1 (``make check-signal-layers``), and
  the item is listed as a fault of the check.

Top: results
------------

The whole run on the die GDS (seal ring, fill, 284 MB) took 32 minutes at eight threads, most of
it in DRC::

    SIGNOFF FAIL elbe_top (not signed off): 27 passed; failed: levels, record;
    open: routing, electrical; not applicable: frozen, rebuilt, faults
    fail channel_pair: build/signoff/channel_pair/report.json says PASS, but changed since:
    rtl/top/core_reset.sv

The partition's bench runs through the top's RTL, so its PASS no longer stood once the top's
reset bypass changed. The record row was the one kept for the run that fills it. The partition
was run again (SIGNOFF PASS, its figures within 2% of the record) and then the top, on the same
layouts and sources at commit 0e3e2c6::

    SIGNOFF OPEN elbe_top (not signed off): 29 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, faults

The levels check now finds the partition's passing run on the same GDS and RTL, and the top's
figures lie within 2% of those recorded by the first run. The two open checks are the ones
listed in ``signoff/pending``: the pad load beyond the pad tables and the bond-pad ports.

==================================  ====================================
Figure (top, sign-off)              Value
==================================  ====================================
setup slack, worst mode and corner  +0.433 ns (func, slow)
hold slack, worst mode and corner   +0.071 ns (shift, fast)
static IR drop, workload            1.88% VDD, 1.86% VSS (2% share)
power, workload, typical corner     220.5 mW (partitions 43.1 mW each)
DRC (main rules), LVS               no violation, match
coverage, lines and branches        95.3% and 95.3%
mutants, all and control            26 of 30, 15 of 20
clock skew, latency                 0.84 ns, 3.65 ns (slow corner)
==================================  ====================================

Not run: the kit's extra DRC rules, which a release of over 10,000 cells leaves out as well.
