# One net left out of a SPEF

if {[llength $argv] != 3} {
    error "usage: spef_drop_net.tcl SOURCE TARGET NET"
}
lassign $argv source target net

# find the net's index in the name map, if it has one
set input [open $source]
set output [open $target w]
set key $net
set state header
set dropped 0
while {[gets $input line] >= 0} {
    if {$state eq "header" && [regexp {^(\*\d+) (\S+)$} $line -> index name] && $name eq $net} {
        set key $index
    }

    # copy every line but those of the net's section
    if {[regexp {^\*D_NET (\S+)} $line -> name]} {
        set state [expr {$name eq $key ? "dropping" : "nets"}]
    }
    if {$state ne "dropping"} {
        puts $output $line
    } else {
        incr dropped
        if {$line eq "*END"} {
            set state nets
        }
    }
}
close $input
close $output
if {$dropped == 0} {
    file delete $target
    error "no net $net in $source"
}
puts "spef edit: $dropped lines of net $net ($key) left out of $target"
