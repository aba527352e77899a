source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
if {[info exists ::env(LAYOUT_PROCS)]} {
    source $::env(LAYOUT_PROCS)
}

# constraints of a layout's own, read after the mode's file wherever a script reads that
proc read_extra_sdc {} {
    if {![info exists ::env(EXTRA_SDC_FILES)]} {
        return
    }
    foreach file $::env(EXTRA_SDC_FILES) {
        uplevel 1 [list read_sdc $file]
    }
}

set timing_corners $::env(TIMING_CORNERS)
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach file [dict get $liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
} else {
    foreach file [dict get $liberty_files $timing_corners] {
        read_liberty $file
    }
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_TOP)
}

set_dont_use $dont_use_cells

# wire values; the platform leaves M8 and M9 without resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
