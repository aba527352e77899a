source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_TOP)

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# one corner a session, since with several loaded the fast model takes the slow clock-to-output times
if {$::env(VIEW) eq "timing"} {
    set model $views/${name}_$timing_corners.lib
    write_timing_model -library_name ${name}_$timing_corners $model

    # the model's port checks carry the on-chip variation, but its clock-to-output and clock tree arcs come
    # out nominal; scale those by the views' factors, early where the writer marks early times with an
    # sdf_cond, so that the parent can leave the whole model underated
    set stream [open $model]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    set factor 1.0
    set scaling 0
    set scaled {}
    foreach line $lines {
        if {[regexp {^\s*timing\(\)} $line]} {
            set factor 1.0
        } elseif {[regexp {timing_type : (rising_edge|falling_edge|max_clock_tree_path)} $line]} {
            set factor [dict get $model_derates late]
        } elseif {[regexp {timing_type : min_clock_tree_path|sdf_cond :} $line]} {
            set factor [dict get $model_derates early]
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set scaling 1
        } elseif {[regexp {^\s*\}} $line]} {
            set scaling 0
        } elseif {$scaling && $factor != 1.0} {
            regexp {^(\s*values\(|\s*)(.*)$} $line -> head body
            set line $head[regsub -all {[-0-9.]+} $body {[format %.2f [expr {\0 * $factor}]]}]
            set line [subst -novariables -nobackslashes $line]
        }
        lappend scaled $line
    }
    set stream [open $model w]
    puts $stream [join $scaled \n]
    close $stream
} else {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog $views/$name.v
    write_sdc -map_hpins $views/$name.sdc
    foreach corner $::env(SPEF_CORNERS) {
        file copy -force [file rootname $::env(INPUT_DB)]_$corner.spef $views/${name}_$corner.spef
    }
}
