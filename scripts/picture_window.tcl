# Picture window

# draw a picture in the renderer's own window and check its image
# Highlights are drawn only there, so the drawing runs through gui::show.
# An error inside would leave the window open, so it is caught there and
# raised again once the window has closed.
proc draw_in_window {label procedure image} {
    global window_error
    set window_error {}
    file mkdir [file dirname $image]
    file delete $image
    gui::show [list catch_in_window $procedure] false
    if {$window_error ne {}} {
        error "$label: $window_error"
    }
    if {![file exists $image] || [file size $image] == 0} {
        error "$label: no image written to $image"
    }
}

proc catch_in_window {procedure} {
    global window_error
    if {[catch {uplevel #0 $procedure} message]} {
        set window_error $message
    }
}
