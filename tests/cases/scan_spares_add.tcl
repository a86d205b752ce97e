# Two unclaimed spare flops

# add a tie cell and two spare scan flops with every input on it
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] spare_test_tielo0]
set net [odb::dbNet_create $block spare_test_tielo0_L]
[$tie findITerm L] connect $net
foreach index {0 1} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] spare_test_sdf$index]
    foreach pin {CLK D SI SE} {
        [$flop findITerm $pin] connect $net
    }
}
puts "scan edit: spare_test_sdf0 and spare_test_sdf1 added, inputs on spare_test_tielo0, outputs open"
