# Layout picture

source [file join [file dirname [info script]] common.tcl]

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
set image $root/doc/images/${level}_$stage.png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}

# read the placed layout
read_libraries
read_def $build/$stage.def

# draw cells and pins over a faint grid
set block [ord::get_db_block]
set die [$block getDieArea]
set long_side [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
set pixels $picture_pixels
file mkdir [file dirname $image]

# The renderer leaves out cells under about a pixel tall, so a pixel is at
# most 0.15 um.
set resolution [expr {min($long_side / $pixels, 0.15)}]
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Scale bar} true} \
    $image
puts "picture of $level after $stage in $image"
