=============
Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and who reported faults only with a failing case.
Findings R1 to R10 were serious and M1 to M14 minor. The fixed plan was
reviewed again, which gave S1 to S6. Faults that later work on the design
found are listed as L1 to L13. The changed floorplan was reviewed in the same
way, which gave F1 to F3 (serious) and F4 to F9 (minor). E1 to E5 are the
points of the release 1.1 ECO, and P1 to P8 those of the release 1.2 metal
ECO. Every fix below is
part of the specification.

Bench runs are named by their ``test`` argument. "Open" means that no run
covers the case yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SPI reset synchronizer on ``spi_clk`` releases only at the second
       SCLK edge of the first frame, so that frame loses its first two bits.
     - serious
     - No reset synchronizer in the SPI domain. Bit counter and shift
       register reset while ``spi_cs_n`` is high, released by its fall.
     - test=resets, recovery check in func timing
   * - R2
     - CS rising after a write clears the held access and flips the request
       toggle back, which the core takes as a second write to 0x0000.
     - serious
     - ``spi_cs_n`` resets only the bit counter and shift register. The
       handshake and status flags are reset by ``rst_n`` alone.
     - test=resets
   * - R3
     - A software reset bit in the core clears itself into a runt pulse, and
       on release the core replays the reset write.
     - serious
     - Reset bit and length counter in logic reset by ``rst_n`` only,
       16 cycles. The register master loads the request toggle as seen.
     - test=resets
   * - R4
     - A filter of 3 or more samples misses the reply loop (58 ns at 3) and
       the trigger limit (12.25 cycles at 4).
     - serious
     - FILTER is 1 or 2 on every path. The I2C spike detector only flags.
     - test=latency
   * - R5
     - MBIST started during traffic accesses a macro next to an
       ``A_BIST_EN`` edge, uploads March data as records and leaves ring
       pointers over pattern words.
     - serious
     - Channels, arbiter and upload held in reset for the run, guard cycle
       on each side of ``A_BIST_EN`` edges, SRAM contents lost.
     - test=mbist, test=resets, with the SRAM models checking the rule at
       every macro in every run
   * - R6
     - A registered ``scan_en`` or ``test_mode`` at a partition pin is
       itself shifted, turning shift into capture.
     - serious
     - ``clk``, ``rst_n``, ``test_mode`` and ``scan_en`` feed the trees
       directly, with budgets of their own.
     - scan shift simulation (``make scan-shift-sim``)
   * - R7
     - Extension pairs decided in the record builder are dropped with a full
       ring, and later records carry 12-bit times in an unknown epoch.
     - serious
     - Extension pairs decided in the ring writer from the records written.
       A pair precedes every overflow record.
     - test=backlog
   * - R8
     - A START after a long idle waits behind its extension pair and
       ``trig_out`` reaches the pad at 12.25 cycles.
     - serious
     - Comparators see each record as it is formed, before the queue.
     - test=latency
   * - R9
     - A 2.2 mm edge leaves 1,560 um between corner pads for 20 pads of
       80 um, and the core does not fit the opening.
     - serious
     - Die derived from the pad frame and the outlines, 20 pads per edge.
       Now 3,000 x 3,452 um (see F7).
     - floorplan check (``make check-floorplan``), top global and detailed
       routing
   * - R10
     - A 170 um band is 90% full with the top's cells and SRAMs, and the
       SRAMs block the band centre.
     - serious
     - Band height from the top's area, staging SRAMs at the band ends,
       partition band pins between them. The band is now 232 um (see F2).
     - floorplan check (``make check-floorplan``), top global and detailed
       routing
   * - M1
     - The scan flop's 0.34 ns setup leaves 0.39 ns for wire and skew on the
       SRAM read.
     - minor
     - SRAM clock pins about 0.5 ns early.
     - partition routed timing, func
   * - M2
     - SRAM input hold of 0.78 to 0.97 ns would need about 2,700 delay cells
       per partition.
     - minor
     - The same early SRAM clock.
     - hold at both corners
   * - M3
     - Four 416.64 um macros fill a 1,700 um row with no gaps.
     - minor
     - Two rows of two SRAMs in a 1,100 um wide partition, 186 um between
       the columns and 40 um from the edges.
     - floorplan check (``make check-floorplan``)
   * - M4
     - MISO drives while the chip is deselected.
     - minor
     - Tristate MISO pad, enabled while ``spi_cs_n`` is low and
       ``test_mode`` is 0.
     - test=resets
   * - M5
     - In mode 0 the first MISO bit has no falling edge to launch it.
     - minor
     - First two status bits constant, flags after two synchronizing edges.
     - test=resets
   * - M6
     - A reset during MBIST drops ``A_BIST_EN`` and ``A_BIST_MEN`` together.
     - minor
     - The run is aborted and its result discarded. The collars clear
       ``A_BIST_EN`` two edges after the memory enables (see L1).
     - test=mbist, test=resets, with the SRAM models
   * - M7
     - Drop and occurrence counters could wrap.
     - minor
     - Both saturate.
     - test=backlog
   * - M8
     - A trigger mark into a full ring is lost.
     - minor
     - Ring entries kept for the mark (see S3).
     - test=backlog
   * - M9
     - Several hits in one cycle could count several times.
     - minor
     - They count once in a sequencer stage.
     - test=latency
   * - M10
     - 36 timestamp bits do not fit in two 13-bit payloads.
     - minor
     - Extension kinds use bits 24:0.
     - test=workload
   * - M11
     - Eight full-duplex SPI channels at 20 MHz make 40 M records/s against
       31.25 M.
     - minor
     - The specification bounds the all-channel SPI rate at 15.6 MHz.
     - open
   * - M12
     - The address tracker takes about 2,500 cells per channel, and a
       partition about 25,600.
     - minor
     - COMPARATORS set to 1 from the first synthesis (26,566 cells a
       partition).
     - partition synthesis
   * - M13
     - Upload pads spread along the south edge add about 0.3 ns to the
       0.7 ns the pads use of the 1.5 ns window.
     - minor
     - Upload pads clustered at the south channel, matched routes.
     - top timing, upload ports
   * - M14
     - ``A_DOUT`` is timed from ``A_CLK`` only, so a separate BIST clock
       leaves the BIST read untimed.
     - minor
     - ``A_CLK`` and ``A_BIST_CLK`` share one net.
     - mbist timing
   * - S1
     - MBIST must hold the channels in reset while ``rst_n`` stays high, and
       the partition had no port for it.
     - serious
     - ``chan_reset`` port, which leaves the collars and the register slave
       out.
     - test=mbist
   * - S2
     - A core-side request synchronizer cleared by the software reset makes
       the reset write replay itself.
     - serious
     - That synchronizer is reset by ``rst_n`` alone.
     - test=resets
   * - S3
     - A single reserved entry holds the mark but not the extension pair it
       may need, so the mark's time is wrong.
     - serious
     - Three entries reserved, overflow group written at six free.
     - test=backlog
   * - S4
     - Turned staging SRAMs (416.64 um tall) do not fit the 240 um band at
       66%.
     - serious
     - Staging SRAMs unturned at the band ends, partitions with two SRAM
       rows, band 210 um, later 232 um (see F2).
     - floorplan check (``make check-floorplan``), top global and detailed
       routing
   * - S5
     - One outstanding pop per partition gives one record per seven cycles
       against one per four.
     - serious
     - Two outstanding pops per partition, at least 4 cycles apart, each
       place freed when its answer reaches the top's input register.
     - test=backlog (one channel and one partition drain at 4.00 cycles a
       record)
   * - S6
     - A reset between the two beats of a record cuts it, and the receiver
       frames a false record.
     - serious
     - Software reset and MBIST start wait for the second beat.
     - test=resets, test=backlog (reset and MBIST start in each half cycle of
       a record)
   * - L1
     - An ``rst_n`` during an MBIST run drops ``A_BIST_EN`` together with
       ``A_BIST_MEN``, one cycle after a BIST access.
     - serious
     - No collar pin register is reset. The collars gate the memory enables
       from the first edge into their reset and clear ``A_BIST_EN`` two
       edges later, and ``bist_enable`` reaches them through registers
       without reset. ``rst_n`` stays low for at least 20 ns with
       ``core_clk`` running.
     - test=resets, with the SRAM models
   * - L2
     - With the staging SRAMs beside the central column, 340 partition nets
       cross each macro and the top's global route fails (272% demand).
     - serious
     - Staging SRAMs at the band ends, partition band pins between them.
     - top global and detailed routing
   * - L3
     - The board model of the inout channel pads (a ``sg13g2_buf_4``
       charging the chip's own 10 pF) gives a 13 ns input edge and a
       15.8 ns miss.
     - serious for sign-off timing
     - Chip inputs get a 1 ns input edge at the pad instead of a driving
       cell.
     - sign-off timing
   * - L4
     - One pad enable register for 32 pads misses by 1.44 ns, and was first
       covered by a multicycle path that nothing proved.
     - minor
     - One pad enable register per partition, no multicycle path. Since
       F1 the top has no pad enable register or gate.
     - sign-off timing
   * - L5
     - The handshake model reports a refused access as done once the earlier
       access is acknowledged, and a late read as done once its acknowledge
       arrives.
     - minor
     - A refused access owns the status, and a late read stays failed.
     - test=resets, ``make model``
   * - L6
     - The kit's bidirectional and three-state pads are characterized up to
       10 pF. The required 10 pF board load with the pad's 0.37 pF pin and
       about 0.02 pF of bond pad metal makes 10.39 pF on 32 channel pads and
       ``spi_miso``.
     - limit conflict
     - None possible in the design, because no such pad of the kit goes past
       10 pF. Left open at sign-off with this reason.
     - open (sign-off electrical check fails on the 33 pads)
   * - L7
     - The top's macro grid gave the partitions TopMetal2 stripes of their
       own, which stopped inside them, so all four partitions were cut off
       from the top grid. It showed when the finish stage first ran.
     - serious
     - The core grid's TopMetal2 stripes run on over the partitions and land
       on their TopMetal1 pins.
     - grid connectivity check of the landing gate (seen failing on a cut-off
       strap), IR check (``make power-grid``)
   * - L8
     - In shift the SPI port's falling-edge MISO register shifted on the
       falling ``core_clk`` edge, where ``scan_en`` had no setup time left
       (-3.99 ns), and ``spi_cs_n`` still reached its resets and the MISO
       enable.
     - serious
     - MISO register on the rising edge of an inverted SCLK, with its own
       test clock mux. Frame reset selected by a mux cell, MISO enable held
       off in test mode. Shift hold repaired after the clock tree.
     - sign-off timing of the top in shift, flat timing
   * - L9
     - While the staging buffers fill, the arbiter skips a channel whose
       partition popped within four cycles. With every ring holding
       records, the odd channel of each pair is always the one skipped, so
       the even channels are served first until their rings empty or the
       staging buffers are full. An odd ring can then wait about 700 cycles
       (512 staging entries filling at three records in four cycles), and
       it overflows only if it takes more records than it has free entries
       in that time.
     - minor
     - Release 1.1: the arbiter takes the four partitions in turn and the
       two channels of each alternately. No ring waits for more than 7 pops
       of other rings, counted as E1 says (specification, *Upload
       arbitration*). Applied as an ECO on the routed top of release 1.0.
     - ``make test-arbiter-fairness``, which fails on release 1.0 (ring 7
       waits 200 pops over 1,005 cycles); ``backlog``
   * - L10
     - The top's tree balanced its flops to the partition views' clock tree
       path, which ends at the late pad synchronizer stages. The top's flops
       came 1.2 ns after the partitions' flops, 1.71 ns of skew across the
       levels at the slow corner.
     - serious
     - The top's layout reads copies of the views whose path ends at the
       middle of the partition's other flops. Skew across the levels 0.20 ns.
     - clock tree check (``make clock-tree``)
   * - L11
     - The early SRAM clock taps added ``buf_8`` inputs to tree nets sized
       before them. 28 clock pins reached 0.26 to 0.28 ns at the slow corner
       against the 0.23 ns clock-path limit.
     - minor
     - The tapped net's driver goes up one size.
     - clock tree check, sign-off electrical check
   * - L12
     - The IR check gave each strap end to the nearest supply pad. Solved
       from the pads, the top's MBIST drop was 3.39% (VDD) and 3.95% (VSS)
       of its 2% share: the core pads stood high on the west and east edges,
       and the ring stubs to the pads cut 36 of 45 VDD stripes short of
       their ring legs.
     - serious
     - Core pairs in the lower band slots, every stripe carried onto the pad
       ring's rail. MBIST drop 1.59% and 1.41%.
     - IR check (``make power-grid``), with a pad removed and a scaled
       current in ``test-power-grid``
   * - L13
     - The kit's IOVdd and Vdd pads hold contacts 0.085 um from one side
       edge, and other pads 0.09 um inside theirs. The south I/O supply pair
       abutted, IOVdd beside IOVss: contacts 0.175 um apart against 0.18 um
       (``Cnt.b``, kit's main deck). Sign-off's DRC takes the I/O cells as
       black boxes, the kit's maximal deck has no ``Cnt.b``, and
       ``make pad-rules`` cuts the ring 40 um into the cells.
     - serious
     - No supply pad abuts another pad: the kit's 1 um filler stands
       between them (three in the south cluster), and the floorplan stops
       on a supply pad beside a pad.
     - ``make pad-abutments`` (both kit decks at every abutment of the
       ring's cells), ``test-pad-abutments`` (an IOVdd pad abutting an
       IOVss pad)
   * - E1
     - A wait bound counted over all cycles cannot hold. A partition whose
       rings are being written answers its pops late and holds two pops
       outstanding, in the backlog case for 52 to 62 cycles, and its rings
       wait whatever the arbiter does.
     - serious
     - The bound counts only pops issued while the waiting ring's partition
       can take a pop and the staging buffers have space.
     - ``make test-arbiter-fairness`` (backlog and fill cases), its mutants
       of the new order logic (``test-arbiter-fairness-mutants``)
   * - E2
     - The grant reaches the pop registers of ``pair_port`` in the same
       cycle, and the blocking, spacing and outstanding counts follow it. An
       ECO of the arbiter's module alone would leave those registers on
       their old cones.
     - serious
     - The ECO's registers come from an equivalence run over the whole top:
       40 changed (8 pop, 16 blocking, 8 spacing and 8 outstanding), 6
       added and 3 removed. The run proves every other register equal once
       these are cut.
     - ``make eco-diff``, ``test-eco-diff``, sign-off's equivalence of the
       ECO netlist with the new synthesis
   * - E3
     - Removed flops leave gaps in their chains, and an added flop has none.
       A removed flop's output can reach the next scan input through buffers
       that also drive functional logic: the first ECO moved those buffers
       to the scan path, the logic they fed then saw two values of one
       register, and sign-off's equivalence failed on 10 registers.
     - serious
     - The next scan input moves to the removed flop's scan input, with an
       inverter where the old path inverted. Buffers stay on the removed
       output, which is tied low. Added flops go behind the nearest flop
       that links straight into the next. Chains hold 3,344 to 3,346 flops.
     - floorplan check of the routed ECO layout (``make check-floorplan``),
       scan shift simulation of the final netlist, sign-off equivalence
   * - E4
     - An ECO on a base that differs from release 1.0 would not patch the
       released layout.
     - serious
     - The base is built from a copy of the RTL with ``eco/*.patch``
       reversed. Its databases, DEFs, netlists and the partition's views
       are byte for byte release 1.0's, and its GDS equal with the dates
       zeroed.
     - ``make check-base`` (13 files), ``test-check-base``
   * - E5
     - The kit's extra DRC rules never finished on a release die (235 of 292
       counts in 3.5 hours).
     - minor
     - Run without a time limit, hierarchical, with every marker placed in
       a kit cell, a partition or the top's own cells. On the release 1.0
       and 1.1 dies: 292 counts in about 4 hours, 657 markers, all on the
       kit's bond pad cell or between our bond pads and the kit's I/O cells
       (``Pad.d1R``, recommended), none in our cells (*Release 1.1* run
       record).
     - ``make extra-rules``, ``test-extra-rules``
   * - P1
     - A hierarchical run of the extra rules reports a marker held in a cell
       variant once. The one ``Pad.d1R`` marker "in cell bondpad_70x70:r0"
       of release 1.1 stood for the 20 bond pads of the south row, which the
       count then called clean. Counted per instance, all 80 bond pads were
       8.14 um from the Activ of the I/O cell they abut, against 11.2 um.
     - serious
     - Markers held in a cell are counted at every instance of the variant,
       and ``Pad.d1R`` is listed per bond pad. Every bond pad moves 5.0 um
       away from the core, to 13.14 um, in a metal-only ECO.
     - ``make extra-rules`` and ``test-extra-rules`` (a held marker counts at
       20 instances), ``make pad-rules`` on a clip of the pad ring
   * - P2
     - The moved bond pads must reach their I/O cells across a 5.0 um gap.
       At 3.1 um, which meets ``Pad.d1R``, a signal pad's TopMetal2 stood
       3.1 um from the cell's TopMetal2 pin strip over 70 um, against the
       5 um of TM2.bR beside a wide line (``make check-tm2-spacing``, 60
       pads).
       Signals end in TopMetal1, and the kit wants a slot in any line wider
       than 30 um.
     - serious
     - The gap is 5.0 um. A TopMetal1 join across the pad's width (70 by
       10 um, so 10 um wide) from 2 um inside the bond pad over the I/O cell's 3 um pad pin.
       The bond pad's own TopVia2 array carries it to TopMetal2. Supply pads
       get the same join in TopMetal2. At 15 mA/um a TopMetal1 join carries
       1,050 mA, against 16 mA on an upload pad and at most 86 mA on a
       core supply pad.
     - sign-off DRC and LVS of the die, ``make check-signal-layers``, the
       pad join check of the landing gate (``make check-flow-metal``,
       ``test-flow-check-metal``)
   * - P3
     - The die's own fill keeps Activ and GatPoly 1.5 um from every cell
       outline, bond pads included. Refilling after the move would change
       the base layers beside every moved pad.
     - serious
     - Every layer below Metal1 of the 1.2 die, seal ring and fill included,
       is taken from the rebuilt 1.1 die, and only the metals are refilled.
     - ``make check-base-layers`` (KLayout's XOR of the 19 layers below
       Metal1 against release 1.1), ``test-base-layers`` (one filler moved)
   * - P4
     - A metal stage that wrote over release 1.1's folders would leave no
       base to compare with, and a check that still read the 1.1 layout
       would pass on the wrong design.
     - serious
     - The stage has its own flow variant (``metal``) and final folder
       (``build/elbe_top/metal/final``). Sign-off's files, the frozen start,
       the rebuilt tables and every own check's layout variables point at
       it, and the run record lists the file that each check read.
     - frozen check (release 1.1 layout as start), run record *Release 1.2*
   * - P5
     - A metal ECO with no gate in CI could land an open pad net or a loose
       supply join.
     - minor
     - CI runs the metal stage and its landing gate, which checks every
       bond pad's join and the connectivity of both core grids.
     - ``make check-flow-metal``, ``test-flow-check-metal`` (one join
       taken out)
   * - P6
     - The router's extractor reads every signal pad net joined in
       TopMetal1 alone as open, because it does not join the bond pad's
       layers, so the flow's final report stops.
     - minor
     - The metal stage's final step checks the joins and the grids, then
       keeps the parasitics despite those faults (``tools/``). LVS of the
       die proves the joins.
     - pad join check, sign-off LVS
   * - P7
     - The north ring joined the core only at its corners and one
       TopMetal1 stripe. Under MBIST the middle north pair carried 6.2 mA of
       VDD and 0.8 mA of VSS.
     - minor
     - TopMetal1 jumpers from 68 partition pin ends and one band stripe to
       the ring, and the inner ring widened in TopMetal2. The middle pair
       now carries 29.7 and 26.9 mA against the 26.6 mA aimed at (half an
       even share).
     - ``make power-grid``
   * - P8
     - The protocol model of the pop path read the ring in two cycles
       where the partition takes four, and could not reach two pops of one
       partition in flight, which the RTL reaches with two ring writes.
     - minor
     - The model follows the RTL's pipeline, one read in flight a ring and
       the two-entry order queue. No counterexample (protocol models,
       *Record pop path*).
     - ``make model``
   * - F1
     - The top has no rows beside the channel pads, so its ``test_mode``
       gate on the pad enables lands in the band and adds 1.2 to 2.3 mm of
       wire to each ``pad_oe`` path. The open-drain reply loop has 0.6 ns of
       margin and breaks.
     - serious
     - The partition ANDs its ``pad_oe`` pin register with ``test_mode``.
       Its channels already hold the enables off in every reset and during
       MBIST, so the top's pad enable register and gate are gone.
     - sign-off timing of ``chan_io``, landing gate
   * - F2
     - The top's 66% holds only when the rim, which holds no row, is
       counted. Over its rows the 210 um band is at 74.9% placed.
     - serious
     - Utilization over the rows less keep-outs plus the macros at both
       levels. Band 232 um (65.4% placed), partition 1,230 um high (66.6%).
     - floorplan check (``make check-floorplan``)
   * - F3
     - The pad plan has no supply pads, and the south edge has two slots left
       for 18 upload outputs that switch on one edge.
     - serious
     - Supply pads in the pad plan, in whole pairs per edge. The south I/O
       pair sits in the middle of the upload cluster, nine pads each side.
       The switching noise of the upload outputs was estimated at 1.19 V
       per nH of IOVSS return at the fast corner with the 30 mA pads, which
       no single bond wire meets. The upload group now uses the 16 mA pad
       (0.64 V per nH), whose clock-to-data skew stays within 1.5 ns at
       every corner (specification, *Upload drive strength*). 0.63 nH for
       0.4 V is still less than one bond wire, so the return must be shared.
       It needs the package model.
     - open (estimate: ``make sso-estimate``, ``make pad-tables``)
   * - F4
     - The 1.0 ns boundary reserve counts 5% OCV on the 8 ns data path only,
       not on the unshared clock paths below the trunk split, and there is no
       hold budget.
     - minor
     - No change to the reserve. Flat timing across both levels, with OCV
       on the clock paths too, passes in every mode at both corners. Its
       first run missed ``rst_n`` into partition 2 in shift by 0.239 ns,
       because the two levels shared its 8 ns bound; that bound is now split
       3.4 ns to 4.6 ns, and the partition's layout runs time the test-mode
       reset path.
     - flat timing (``make flat-timing``)
   * - F5
     - The 9.5 ns channel output budget bounds the reply loop only while the
       capture insertion is at least 2.5 ns.
     - minor
     - The built trees give less insertion, and the loop first came to
       56.83 ns. The first synchronizer stage of each channel pad is clocked
       about 1.2 ns late, and the rule is now the sum of pad input and output
       time, at most 8.0 ns.
     - latency check with pad timing (``make latency``)
   * - F6
     - ``trig_out`` measured from the pad edge can reach 12.03 cycles (HDR
       second half, FILTER 2, worst sampling phase).
     - minor
     - The specification states the reference as E0, the capture of the
       last sample, as the requirement has it.
     - test=latency
   * - F7
     - The die arithmetic uses the unsnapped core and leaves the gap between
       the pad rows and the core unstated.
     - minor
     - Die and rows derived from the snapped core. The pad rows stand 56 to
       59 um off the core.
     - floorplan check (``make check-floorplan``)
   * - F8
     - A chain's shift count depends on how many runs of falling-edge flops
       follow rising-edge flops, so 3,335 held for one stitch order only.
     - minor
     - Each chain takes its falling-edge flops first, as one run, and shifts
       in its flop count. Since L8 neither level has a falling-edge flop.
     - floorplan check (``make check-floorplan``) counts shifts, scan shift
       simulation
   * - F9
     - The stated reason for the second SRAM row facing south is false.
     - minor
     - Sentence fixed: facing pin edges would need 96 um of rows in a 70 um
       gap.
     - none (document)

The first review left three items to the designers. The partition port
budgets are now derived in the specification (*Timing budgets*). Strap and
ring widths and the upload pad order are set in the floorplan and power grid
scripts.
