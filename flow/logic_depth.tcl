# Cells on the data path, the launching register left out
proc logic_depth {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    return [llength [lsort -unique $cells]]
}
