# Spare flop with a loaded output

# add the two spares, then hang a spare inverter on the second one's QN
source [file join [file dirname [file normalize [info script]]] scan_spares_add.tcl]
set block [ord::get_db_block]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] spare_test_inv0]
set net [odb::dbNet_create $block spare_test_sdf1_QN]
[[$block findInst spare_test_sdf1] findITerm QN] connect $net
[$inverter findITerm A] connect $net
puts "scan edit: spare_test_sdf1/QN now drives spare_test_inv0/A"
