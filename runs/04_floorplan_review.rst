Review of the changed floorplan
===============================

The changed floorplan went through a review by a reader who had only the requirements and the
plan. It reported three serious and six minor faults (the table in the design review keeps them).
Three changed the layout:

- The top's utilization had counted rim strips of 2 to 3.76 um that hold no cell row. The floorplan
  check now counts row area less keep-outs at both levels. By that rule the top was at 74.9% placed
  and 77.7% after the clock tree with a 210 um band. We raised the band to 240 um (die 3,000 x
  3,420 um): 64.5% placed, 66.8% after the tree, 67.2% routed.
- The channel pad output enables had no place to be forced off in test mode, since the top has no
  rows beside the channel pads. The partition now gates ``pad_oe`` with ``test_mode`` behind its
  pin register.
- Chains shifted fewer cycles than they had flops wherever falling-edge flops followed rising-edge
  ones. Each chain now takes its falling-edge flops first, as one run, and every chain shifts in its
  flop count (3,345 or 3,346).

By the same utilization rule the partition came out at 67.5% placed and 68.7% after the tree, so
its height went from 1,210 to 1,230 um.

The channel pad outputs still missed by 1.53 ns at the routed top (func, slow): the top's enable
gate between the partition and the pad could only be placed in the band.
