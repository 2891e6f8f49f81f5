set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
# At the chip level the port reaches the core through its pad cell.
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set enable [[$pad findITerm p2c] getNet]
  }
}

# FLOP SWAP
# The scan twin has the same pins plus SCD and SCE, so the instance is rebuilt under its own name.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set count 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SCE] connect $enable
  incr count
}
puts "Scan: $count flops replaced, enable on [$enable getName]"
