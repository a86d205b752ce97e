# Partition abstract stage

source [file join [file dirname [info script]] common.tcl]

# The view writer counts a port's driving cell into every arc, so the
# constraints are read without drivers.
set ::skip_port_drivers 1
set source_stage place
if {[info exists ::env(ABSTRACT_FROM)]} {
    set source_stage $::env(ABSTRACT_FROM)
}
load_stage $source_stage
estimate_parasitics -placement

# write the layout and timing views for the top
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
write_timing_model -library_name ${design}_slow $build/abstract/${design}_slow.lib
puts "abstract of $design from the $source_stage stage in $build/abstract"
