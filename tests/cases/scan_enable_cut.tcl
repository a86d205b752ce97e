# Scan enable cut at one flop

# tie the scan enable of the first scan flop by name to 0
set victim {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend victim [list [$inst getName] $inst]
    }
}
set inst [lindex [lsort -index 0 $victim] 0 1]
set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_enable_cut_tie]
set net [odb::dbNet_create [ord::get_db_block] scan_enable_cut]
[$tie findITerm L] connect $net
[$inst findITerm SE] disconnect
[$inst findITerm SE] connect $net
puts "scan edit: scan enable of [$inst getName] tied to 0"
