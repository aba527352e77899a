source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF_FILE)

# the control core's corner with the new cells highlighted
select -type Inst -name eco1_* -highlight 0
save_image -area {32 30 80 52} -resolution 0.025 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    $::env(IMAGE_FILE)
