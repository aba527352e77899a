source [file join [file dirname [info script]] setup.tcl]

# a written SDC on the netlist alone, which must time as its constraints did on the layout at the corner
# it was written at
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set measured {}
foreach check {max min} {
    lappend measured "$check [format %.3f [worst_slack -$check]] [format %.3f [total_negative_slack -$check]]"
}
set measured [join $measured \n]
puts "$timing_corners:\n$measured"
if {$timing_corners eq $::env(SLACK_CORNER)} {
    set stream [open $::env(SLACK_FILE)]
    set expected [string trim [read $stream]]
    close $stream
    if {$measured ne $expected} {
        error "$::env(SDC_FILE) on the netlist:\n$measured\nits constraints on the layout:\n$expected"
    }
}
