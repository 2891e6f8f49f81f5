# Release 1.0 (commit 2b84299) as built from a clean checkout at 8 threads, written with sha256sum
# and, for GDS (kind gds), scripts/gds_digest.py, which zeroes the stream's dates.
sha256  cbd60d3b10893921a7fb801641078cf3ca8c89ee42d763ae9046c6fb550b8e32  build/elbe_top/results/ihp-sg13g2/elbe_top/base/6_final.odb
sha256  e44429e748c223fa1c472d599b68c3f8f95ba5d853bbed6658c426b4a8f2a8bf  build/elbe_top/results/ihp-sg13g2/elbe_top/base/6_final.def
sha256  08fa51e0acdf103d5c9aaf40d6e59ee87a1b3eb5eb4bb05a78cc6b4265caebb2  build/elbe_top/results/ihp-sg13g2/elbe_top/base/6_final.v
sha256  7c80ac9fab05f732fac5842fd59f76f050817b1206baadfa0b83173ed7ab813d  build/elbe_top/results/ihp-sg13g2/elbe_top/base/6_final.spef
gds     6633586e7e337bd918302fa730db7794d86038b8f0c168bdca4dada7475eee03  build/elbe_top/results/ihp-sg13g2/elbe_top/base/6_final.gds
sha256  37a64d947187504c01cb95831ea0f4d9cbe920a2aa4b2d265b235310cabf6f41  build/channel_pair/results/ihp-sg13g2/channel_pair/base/6_final.odb
sha256  78a920feccb8faccbf6886cb6f7ad17313024cf97bec938d932bb514ca8f0529  build/channel_pair/results/ihp-sg13g2/channel_pair/base/6_final.def
sha256  c4a6681d32e3f0ab1a1e996003a6643c6e1337555bca8c5310a3018456bcd12e  build/channel_pair/results/ihp-sg13g2/channel_pair/base/6_final.v
gds     2499b2a19f81c00e290079c1a6b6e8ab26476746b0f2dcb5bed52a94e79b33a5  build/channel_pair/final/channel_pair.gds
sha256  0312b0c41e619e407a83e88ad55fb88b6e40921283bd0487c339f16b8b226028  build/channel_pair/abstract/channel_pair.lef
sha256  6fb8aebbefbf79120a360ee8a99c27ae106d24c140b8d8ad29027fa24061c263  build/channel_pair/abstract/channel_pair_slow.lib
sha256  2fd0dc6ef9ed53544bf49088025ca429f125fb1d5c97a146f1fcdd289b9ea895  build/channel_pair/abstract/channel_pair_typ.lib
sha256  dc7f6f0c58ca86e03d551558115a4481ccdc5c1995bed50d69fcc466bf70f9ba  build/channel_pair/abstract/channel_pair_fast.lib
