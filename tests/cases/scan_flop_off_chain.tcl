# One flop taken off its chain

# find the first scan flop by name that sits between two scan flops
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        continue
    }
    set before 0
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set before 1
        }
    }
    set after {}
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set after $iterm
        }
    }
    if {$before && $after ne {}} {
        lappend candidates [list [$inst getName] $inst $after]
    }
}
if {$candidates eq {}} {
    error "scan edit: no scan flop sits between two others"
}
lassign [lindex [lsort -index 0 $candidates] 0] name inst successor

# join its successor to its predecessor
set input [[$inst findITerm SI] getNet]
$successor disconnect
$successor connect $input

# tie its own scan input to 0
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_flop_off_chain_tie]
set net [odb::dbNet_create $block scan_flop_off_chain]
[$tie findITerm L] connect $net
[$inst findITerm SI] disconnect
[$inst findITerm SI] connect $net
puts "scan edit: [string map {\\ {}} $name] taken off its chain"
puts "scan edit: [string map {\\ {}} [[$successor getInst] getName]]/SI now on net [string map {\\ {}} [$input getName]]"
