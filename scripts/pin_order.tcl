# Pin order of each edge

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

foreach name {STAGE OUT} {
    if {![info exists ::env($name)]} {
        error "pin order: the environment variable $name is not set"
    }
}
set stage $::env(STAGE)
set out $::env(OUT)
file mkdir $out

# open the stage
set database $build/$stage.odb
if {![file exists $database]} {
    error "pin order: database $database not found; run the $stage stage of $level first"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "pin order: $level after $stage"

# find the edge and the centre of each signal pin
# A pin must touch exactly one edge of the die with exactly one shape.
set edges [dict create south {} east {} north {} west {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set touched {}
            if {[$box xMin] == [$die xMin]} { lappend touched west }
            if {[$box xMax] == [$die xMax]} { lappend touched east }
            if {[$box yMin] == [$die yMin]} { lappend touched south }
            if {[$box yMax] == [$die yMax]} { lappend touched north }
            if {[llength $touched] == 1} {
                lappend shapes [list [lindex $touched 0] [[$box getTechLayer] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
    if {[llength $shapes] != 1} {
        error "pin order: $name has [llength $shapes] shapes on one edge of the die, not one"
    }
    lassign [lindex $shapes 0] edge layer x y
    set along [expr {$edge in {south north} ? $x : $y}]
    dict lappend edges $edge [list $along $name $layer $x $y]
}

# write each edge in order, west to east or south to north
set channel [open $out/${level}_pins.txt w]
puts $channel "# $level pin order, [format %.3f [expr {[$die dx] / double($dbu)}]] by [format %.3f [expr {[$die dy] / double($dbu)}]] um"
puts $channel "# South and north edges run west to east, east and west edges south to north."
puts $channel "# Positions are the centres of the pin shapes in um from the die's lower left corner."
puts $channel "# edge order pin layer x y"
set total 0
dict for {edge pins} $edges {
    set order 0
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin along name layer x y
        puts $channel [format "%s %d %s %s %.3f %.3f" $edge [incr order] $name $layer $x $y]
    }
    incr total $order
    puts "pin order: $order pins on the $edge edge"
}
close $channel
puts "pin order: $total pins of $level written to $out/${level}_pins.txt"
