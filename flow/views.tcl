source [file join [file dirname [info script]] setup.tcl]
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_TOP)

read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# one corner a session, since with several loaded the fast model takes the slow clock-to-output times
if {$::env(VIEW) eq "timing"} {
    write_timing_model -library_name ${name}_$timing_corners $views/${name}_$timing_corners.lib
} else {
    # the tool obstructs every occupied layer over the bounding box; flow/abstract_lef.py cuts that to the L
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    write_verilog $views/$name.v
    write_sdc -map_hpins $views/$name.sdc
    foreach corner $::env(SPEF_CORNERS) {
        file copy -force [file rootname $::env(INPUT_DB)]_$corner.spef $views/${name}_$corner.spef
    }
}
