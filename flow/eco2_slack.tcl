source [file join [file dirname [info script]] setup.tcl]

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# the change's ends: the used spare flops, the ready registers and the read data below bit 16
set ends {}
foreach pin [get_pins -hierarchical spare_*_ff*/D] {
    set net [get_nets -of_objects $pin]
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    if {![string match spare_*_tie* $driver]} {
        lappend ends $pin
    }
}
foreach pattern {g_copy*.u_classifier.g_input*.ready*/D u_control.u_core.core_rdata*/D} {
    foreach pin [get_pins -hierarchical $pattern] {
        if {[regexp {core_rdata\[(\d+)\]} [get_full_name $pin] -> bit] && $bit > 15} continue
        lappend ends $pin
    }
}

set output [open $::env(OUTPUT_TABLE) w]
puts $output "# end setup_ps hold_ps, $::env(SPEF_FILE)"
foreach pin [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ends] {
    puts $output [format "%s %.1f %.1f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $output
