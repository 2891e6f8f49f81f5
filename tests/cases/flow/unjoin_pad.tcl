# A copy of the metal stage's database with the join of one signal bond pad taken out.
read_db $::env(GOOD_DB)
set net [[ord::get_db_block] findNet $::env(UNJOIN_NET)]
foreach swire [$net getSWires] {
  odb::dbSWire_destroy $swire
}
write_db $::env(BAD_DB)
