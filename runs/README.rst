Runs
====

One row a layout run that decided something; its record is the file named in the first column.
Timing is func mode at the slow corner, as the flow reports it (placed: placement parasitics;
routed: extracted wires). Utilization is the level's own cells and macros over its rows less
keep-outs (before the run record *Review of the changed floorplan*: over the core). Area is the die (top) or the outline (partition).

=============================  ======  ========  =========  =========  ========  ======  ==========  ===========
Run                            Level   Stage     WNS (ns)   TNS (ns)   Hold      GR      Router DRC  Area (mm2)
                                                                       (ns)      overf.
=============================  ======  ========  =========  =========  ========  ======  ==========  ===========
01_first_synthesis (8 comp.)   pair    routed    0.00       0.00       +0.06     0       0           1.48
01_first_synthesis (1 comp.)   pair    routed    +0.63      0.00       +0.11     0       0           1.34
02_top_band                    top     placed    -15.83     -945.6     +0.11     1,778   0           10.96
03_two_row_partition (174)     top     GR        failed     failed     n/a       19,808  n/a         10.06
03_two_row_partition (210)     top     routed    -1.17      n/a        +0.27     2       0           10.17
03_two_row_partition           pair    routed    +0.68      0.00       +0.29     0       0           1.33
04_floorplan_review (240)      top     routed    -1.53      n/a        +0.21     n/a     0           10.26
05_top_gate                    top     routed    +0.38      0.00       +0.076    n/a     0           10.38
05_top_gate                    pair    routed    +0.52      0.00       +0.106    0       0           1.35
05_top_gate (band 232 um)      top     routed    +0.30      0.00       +0.093    n/a     0           10.36
05_top_gate (scan buffers)     pair    routed    +0.68      0.00       +0.094    0       0           1.35
06_top_shift_mode              top     routed    +0.25      0.00       +0.071    n/a     0           10.36
07_own_checks (late sync.)     pair    routed    +0.50      0.00       +0.102    0       0           1.35
07_own_checks                  top     routed    +0.21      0.00       +0.094    n/a     0           10.36
07_own_checks (diodes)         top     routed    +0.16      0.00       +0.073    n/a     0           10.36
08_top_signoff                 top     routed    +0.40      0.00       +0.141    n/a     0           10.36
09_shift_reset_budget          pair    routed    +0.49      0.00       +0.08     0       0           1.35
09_shift_reset_budget          top     routed    +0.23      0.00       +0.13     n/a     0           10.36
10_clean_signoff               pair    routed    +0.49      0.00       +0.08     0       0           1.35
10_clean_signoff               top     routed    +0.23      0.00       +0.13     n/a     0           10.36
12_closure                     pair    routed    +0.55      0.00       +0.12     n/a     0           1.35
12_closure                     top     routed    +0.41      0.00       +0.12     n/a     0           10.36
14_release_1_1 (ECO)           top     routed    +0.18      0.00       +0.12     n/a     0           10.36
15_release_1_2 (metal)         top     routed    +0.18      0.00       +0.12     n/a     0           10.36
16_release_1_3                 pair    routed    +0.40      0.00       +0.10     n/a     0           1.35
16_release_1_3                 top     routed    +0.30      0.00       +0.09     n/a     0           10.36
17_release_1_4                 pair    routed    +0.37      0.00       +0.10     n/a     0           1.35
17_release_1_4                 top     routed    +0.37      0.00       +0.24     n/a     0           10.36
18_release_1_5                 pair    routed    +0.27      0.00       +0.10     n/a     0           1.35
18_release_1_5 (ECOs)          top     routed    +0.23      0.00       +0.10     n/a     0           10.36
19_release_1_6 (ECOs)          top     routed    +0.27      0.00       +0.17     n/a     0           10.36
=============================  ======  ========  =========  =========  ========  ======  ==========  ===========

"n/a" marks a figure that the run did not report. The rows of 12_closure, 14_release_1_1 and 15_release_1_2 give sign-off's slack
(``--only slack``, worst mode and corner) in place of the flow's report. Records written from the flow's logs name the
report they quote; the first two rows predate the ECO stage and the extraction-based reports.
