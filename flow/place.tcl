source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
read_extra_sdc

global_placement -timing_driven -routability_driven -density $placement_density

# scan chains are stitched by location once the cells have their first places
if {$::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
