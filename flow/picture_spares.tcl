source [file join [file dirname [info script]] settings.tcl]

foreach file $lef_files {
    read_lef $file
}
read_def $::env(DEF_FILE)

# every spare cell, and over them the spares that ECO 2 uses
select -type Inst -name spare_* -highlight 1
set map [open $::env(MAP_FILE)]
gets $map
while {[gets $map line] >= 0} {
    if {[regexp {^\S+\s+(spare_\S+)\s} $line -> spare]} {
        select -type Inst -name $spare -highlight 0
    }
}
close $map
save_image -area {0 0 292.896 183.060} -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    $::env(IMAGE_FILE)
