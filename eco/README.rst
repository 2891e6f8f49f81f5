Earlier releases
================

Releases 1.1 and 1.2 were changes to the routed top of release 1.0: an ECO
that brought in the upload arbiter of release 1.1, and a metal-only change of
the pad frame. The current layout of both levels is built from the RTL, so the
make rules of those stages are no longer part of the build or of CI. Their
scripts stay in the tree and run at commit 8b84321, which builds all three
releases from a clean checkout (``make finish-top die-gds``, with
``check-base``, ``check-base-1-1`` and ``check-base-layers``):

==================================  ==================================================
File                                Use
==================================  ==================================================
eco/upload_arbiter_fairness.patch   RTL change of release 1.1, reversed to rebuild 1.0
eco/release_1.0.sha256              checksums of the release 1.0 base
eco/release_1.1.sha256              checksums of the release 1.1 layout and die
flow/eco/elbe_top.tcl               release 1.1 ECO stage
scripts/eco_registers.py            registers that differ between two netlists
scripts/eco_patch.py                fan-in cones of those registers for the ECO stage
scripts/eco_frozen.py               frozen table of the ECO
scripts/metal_frozen.py             frozen table of the release 1.2 metal stage
scripts/eco_picture.tcl             picture of the ECO's cells
scripts/check_release_base.py       checksums against a release record
scripts/base_layers.py              layer XOR of two dies below Metal1
==================================  ==================================================

The pad frame stage of release 1.2 (flow/metal) is still part of the build:
the top's routed and filled layout goes through it before the final step.
