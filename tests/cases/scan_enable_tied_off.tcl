# Ties the scan enable of one scan flop low: the chain still traces through its SI and QN, but the
# flop captures its functional input in shift mode.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_case_tie]
set low [odb::dbNet_create $block bad_case_low]
[$tie findITerm L] connect $low
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $low
puts "bad case: SE of [$inst getName] tied low"
