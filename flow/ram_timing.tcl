source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]

# placed databases are timed on estimated wires with ideal clocks, routed ones on their parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_extra_sdc
    read_spef $::env(SPEF_FILE)
} else {
    read_sdc $::env(SDC_FILE)
    read_extra_sdc
    estimate_parasitics -placement
}

proc worst {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# the RAM gates by name, since a repair may give another clock gate their cell; one for each macro
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[string match *.u_clock_gate.u_cell [string map {\\ {}} [get_full_name $cell]]]} {
        lappend gates $cell
    }
}
set macro_count 0
foreach master $macro_masters {
    incr macro_count [llength [get_cells -hierarchical -filter "ref_name == $master"]]
}
if {[llength $gates] != $macro_count} {
    error "ram timing: [llength $gates] RAM gates for $macro_count macros"
}

# each RAM: its gate's enable at the gate's clock pin, the macro's inputs and its read data, setup and hold
set report [open $::env(OUTPUT_REPORT) w]
puts $report [format "%-44s %7s %8s %8s %8s %8s %8s %8s" ram buffers enable_s enable_h inputs_s inputs_h rdata_s rdata_h]
foreach gate $gates {
    set name [string map {\\ {} .u_clock_gate.u_cell {}} [get_full_name $gate]]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    # the tree may buffer the gate's one-sink net: follow it to the macro
    set driver [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
    set macro ""
    set stages 0
    while {$macro eq "" && $stages < 4} {
        set next ""
        foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $macro_masters} {
                set macro $cell
            } else {
                set next [get_pins -of_objects $cell -filter "direction == output"]
            }
        }
        if {$macro eq ""} {
            if {$next eq ""} {
                error "ram timing: [get_full_name $gate] reaches no macro"
            }
            set driver $next
            incr stages
        }
    }
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $macro] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend outputs $pin
        } elseif {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
            lappend inputs $pin
        }
    }
    if {![llength $inputs] || ![llength $outputs]} {
        error "ram timing: [get_full_name $macro] has [llength $inputs] inputs and [llength $outputs] outputs"
    }
    puts $report [format "%-44s %7d %8s %8s %8s %8s %8s %8s" $name $stages [worst $enable slack_max] [worst $enable slack_min] \
        [worst $inputs slack_max] [worst $inputs slack_min] [worst $outputs slack_max] [worst $outputs slack_min]]
}
close $report
