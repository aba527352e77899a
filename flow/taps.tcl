source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops replace the plain ones here, before the grid and the pins
if {$::env(SCAN_SWAP_TCL) ne ""} {
    source $::env(SCAN_SWAP_TCL)
}

write_area_report $::env(REPORTS_DIR)/taps.txt $core_margin

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
