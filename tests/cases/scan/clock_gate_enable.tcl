# expected: scan_en does not reach SE on 1 of
# one clock gate's test enable is tied low, so its flops would not shift
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_tie]
set net [odb::dbNet_create $block case_tie_net]
[$tie findITerm L] connect $net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $net
puts "edit: [$gate getName] SE tied low"
