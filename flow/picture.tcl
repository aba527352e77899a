source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF_FILE)

# cells, macros and pins; the supply grid would cover them
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)

