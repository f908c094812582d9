# The endpoint reader on a reworded check message, which must stop it

source flow/endpoints.tcl
set file [open tests/cases/unconstrained_reworded.txt]
set messages [read $file]
close $file
if {[catch {unconstrained_endpoints $messages} result]} {
    puts "MISS $result"
    exit 1
}
puts "read as [llength $result] endpoints"
