# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

# The kit's scan flops take more pins than the plain ones, so the
# database refuses a master swap. Each flop is built again as its twin
# under the same name and on the same nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        if {[regexp {^DFF} $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan_swap"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# report the flops that keep their master
# Only the flops with an asynchronous reset may stay, because no scan flop
# of the kit has one. The stitch gives them the chain.
foreach item $kept {
    if {![string match "*(DFFASRHQN*" $item]} {
        error "scan swap: flop without a scan twin: $item"
    }
}
puts "scan swap: $swapped flops swapped, [llength $kept] flops with an asynchronous reset kept"
