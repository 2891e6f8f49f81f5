# Release 1.1 (commit a2daf05) as built from a clean checkout of 4ae0201 at 8 threads, written with sha256sum
# and, for GDS (kind gds), scripts/gds_digest.py, which zeroes the stream's dates. The die's digest is the one
# in the run record Release 1.1.
sha256  53545bd86ae3b81ee659519b99344561b0826b6be3e6ba54fccc99fbb753e504  build/elbe_top/results/ihp-sg13g2/elbe_top/eco/6_1_fill.odb
sha256  2b584065fdc122c06769080c50737cd735ea73a94eb38ac5b32bfbe6b53c0f3f  build/elbe_top/results/ihp-sg13g2/elbe_top/eco/6_final.odb
sha256  4cec34558a209a233646cba2ac047b3dd339842117891e6b8a7de436ec97f1ad  build/elbe_top/results/ihp-sg13g2/elbe_top/eco/6_final.def
sha256  768f7dfa13ace3f82a55032378a9286dd7502175e688e3538557b78cd028e446  build/elbe_top/results/ihp-sg13g2/elbe_top/eco/6_final.v
sha256  f8940be016567b1d106c0af6dca5c77a5fcf5e3dfdb2c4e0299d6fb0262d2575  build/elbe_top/results/ihp-sg13g2/elbe_top/eco/6_final.spef
sha256  4cec34558a209a233646cba2ac047b3dd339842117891e6b8a7de436ec97f1ad  build/elbe_top/final/elbe_top.def
gds     65331dffef68b595a8d011ffc33379e229eea2aff545219f81448a873de4a3c5  build/elbe_top/results/ihp-sg13g2/elbe_top/eco/6_final.gds
gds     8c549a1d9b8840b4316668f95dc5b2db1c4e2836f368adabd8fa91956dc7d38c  build/elbe_top/final/elbe_top.gds
