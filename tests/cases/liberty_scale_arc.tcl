# One Liberty table scaled

# scale the rise table of the setup arc of apb_paddr[0] by a fifth
set pin {apb_paddr[0]}
set timing_type setup_rising
set table rise_constraint
set factor 1.2

if {[llength $argv] != 2} {
    error "usage: liberty_scale_arc.tcl SOURCE TARGET"
}
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# find the pin, then the arc, then its table, and scale each value
set state outside
set type {}
set scaled 0
set result {}
foreach line $lines {
    switch -- $state {
        outside {
            if {[string trim $line] eq "pin(\"$pin\") \{"} {
                set state pin
            }
        }
        pin {
            if {[regexp {^\s*pin\(} $line]} {
                set state outside
            } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
            } elseif {$type eq $timing_type && [string match "*$table\(*" $line]} {
                set state table
            }
        }
        table {
            if {[regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
                set numbers [join [lmap value [split $numbers ,] {format %.2f [expr {$value * $factor}]}] ,]
                set line $head$numbers$tail
                incr scaled
                if {[string match {*);} $line]} {
                    set state done
                }
            }
        }
    }
    lappend result $line
}
if {$state ne "done"} {
    error "no $table table of a $timing_type arc of $pin in $source"
}
set channel [open $target w]
puts -nonewline $channel [join $result \n]
close $channel
puts "liberty edit: $scaled rows of the $table table of the $timing_type arc of $pin scaled by $factor into $target"
