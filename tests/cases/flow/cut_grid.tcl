# A copy of the partition's final database with one VDD strap that touches nothing.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[[ord::get_db] getTech] findLayer Metal5]
odb::dbSBox_create $wire $layer 500000 600000 520000 602000 STRIPE
write_db $::env(BAD_DB)
