source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF_FILE)

# cells, macros and pins; the supply grid would cover them
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)

