source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_TOP)

# the SPEF again after the constraints, whose loads are timed wrongly until it is read anew
proc read_constraints {} {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_extra_sdc
    read_spef $::env(SPEF_FILE)
}

# one corner a session: with several loaded the fast model takes the slow clock-to-output times, and the SDC
# names the first corner's library in every driving cell
switch $::env(VIEW) {
    abstract {
        # the tool obstructs every occupied layer over the bounding box; flow/abstract_lef.py cuts that to the L
        write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
        write_verilog -remove_cells [concat $filler_cells $tap_master] $views/$name.v
        foreach corner $::env(SPEF_CORNERS) {
            file copy -force [file rootname $::env(INPUT_DB)]_$corner.spef $views/${name}_$corner.spef
        }
    }
    timing {
        read_constraints
        set model $views/${name}_$timing_corners.lib
        write_timing_model -library_name ${name}_$timing_corners $model

        # the model's port checks carry the on-chip variation, but its clock-to-output and clock tree arcs come
        # out nominal; scale those by the views' factors, early where the writer marks early times with an
        # sdf_cond, so that the parent can leave the whole model underated

        # the writer's late clock-to-output tables also stand up to 1 ps above the block's own late arrival, by
        # the same amount over the whole table, while its early ones match. Each clock-to-output table is
        # therefore shifted until its first point (a clock ramp of 0 and no load beyond the pin's own) equals the
        # block's arrival there. The views set no input driver or transition, so only the load is changed.
        set_load 0 [all_outputs]
        set stream [open $model]
        set lines [split [read -nonewline $stream] \n]
        close $stream
        set templates {}
        set factor 1.0
        set scaling 0
        set scaled {}
        foreach line $lines {
            if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            } elseif {[regexp {^\s*index_([12])\("([-0-9.]+)} $line -> axis first]} {
                dict set templates $template $axis $first
            } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
            } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load]} {
            } elseif {[regexp {^\s*timing\(\)} $line]} {
                set factor 1.0
                set type ""
                set check max
            } elseif {[regexp {related_pin : "(.+)"} $line -> clock]} {
            } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
                if {$type in {rising_edge falling_edge max_clock_tree_path}} {
                    set factor [dict get $model_derates late]
                } elseif {$type eq "min_clock_tree_path"} {
                    set factor [dict get $model_derates early]
                }
            } elseif {[regexp {sdf_cond :} $line]} {
                set factor [dict get $model_derates early]
                set check min
            } elseif {[regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge template]} {
                set scaling 1
                set offset 0.0
                set anchor {}
                if {$type eq "rising_edge"} {
                    if {[dict get $templates $template 1] != 0 || abs([dict get $templates $template 2] - $pin_load) > 1e-3} {
                        error "$pin: table $template does not start at a ramp of 0 and the pin's own load"
                    }
                    if {![llength [get_clocks -quiet $clock]]} {
                        error "$pin: no clock is named after its related pin $clock"
                    }
                    set path [lindex [find_timing_paths -from [get_clocks $clock] -to [get_ports $pin] \
                                          -path_delay $check -${edge}_to [get_ports $pin]] 0]
                    if {$path eq ""} {
                        error "$pin: the block has no $check $edge path from $clock"
                    }
                    set anchor [sta::time_sta_ui [$path arrival]]
                }
            } elseif {[regexp {^\s*\}} $line]} {
                set scaling 0
            } elseif {$scaling && ($factor != 1.0 || $anchor ne "")} {
                if {$anchor ne ""} {
                    regexp {[-0-9.]+} $line first
                    set offset [expr {$anchor - $first * $factor}]
                    set anchor {}
                }
                regexp {^(\s*values\(|\s*)(.*)$} $line -> head body
                set line $head[regsub -all {[-0-9.]+} $body {[format %.2f [expr {\0 * $factor + $offset}]]}]
                set line [subst -novariables -nobackslashes $line]
            }
            lappend scaled $line
        }
        set stream [open $model w]
        puts $stream [join $scaled \n]
        close $stream
    }
    sdc {
        # the mode's constraints with the port budgets resolved against this tree, so that the file needs
        # nothing else; the slacks are kept for the read-back
        read_constraints
        write_sdc -map_hpins $views/${name}_$::env(MODE).sdc
        set stream [open $::env(SLACK_FILE) w]
        foreach check {max min} {
            puts $stream "$check [format %.3f [worst_slack -$check]] [format %.3f [total_negative_slack -$check]]"
        }
        close $stream
    }
    default {
        error "VIEW $::env(VIEW) is none of abstract, timing and sdc"
    }
}
