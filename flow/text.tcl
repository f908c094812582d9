# Reading and writing whole text files for the hand-off scripts

# A missing or empty file is an error, never an empty text
proc read_text {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
