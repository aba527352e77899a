source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]
lassign $macro_grid grid_x grid_y

proc snap {value grid} {
    return [expr {$grid * floor($value / $grid + 1e-6)}]
}

# macros by master and instance name; the netlist escapes the brackets
set queue_rams {}
set table_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_256x34" && [regexp {^g_input\\?\[(\d+)\\?\]\.u_queue_manager\.u_ram\.u_macro$} $name -> input]} {
        dict set queue_rams $input $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {^g_copy\\?\[(\d)\\?\]\.u_classifier\.u_table_(\d)\.u_macro$} $name -> copy half]} {
        dict set table_rams [expr {2 * $copy + $half}] $inst
    } elseif {[info exists table_master] && $master eq $table_master \
                  && [regexp {^g_copy\\?\[(\d)\\?\]\.u_classifier\.u_table\.u_macro$} $name -> copy]} {
        dict set table_rams $copy $inst
    }
}
set table_count [expr {[info exists table_master] ? 2 : 4}]
if {[dict size $queue_rams] != 16 || [dict size $table_rams] != $table_count} {
    error "found [dict size $queue_rams] queue RAMs and [dict size $table_rams] group tables, expected 16 and $table_count"
}

# a pair stands back to back: the first, on the grid, has its pins to the west (R0), the second abuts it
# with its pins to the east (MY)
proc place_pair {first second x y} {
    global macro_halo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {[[$first getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$first getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$second getName] -location [list [expr {$x + $step}] $y] -orientation MY -exact
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [list $first $second] {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
    return [expr {$step + [[$second getMaster] getWidth] / double($dbu)}]
}

# pairs spread evenly over a span, the channels between them at least macro_channel wide
proc spread_pairs {pairs left right y grid_x channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width 0.0
    foreach pair $pairs {
        foreach inst $pair {
            set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
        }
    }
    set gap [expr {($right - $left - $width) / max(1, [llength $pairs] - 1)}]
    if {$gap < $channel} {
        error "pairs need [format %.1f [expr {$width + $channel * ([llength $pairs] - 1)}]] um between $left and $right"
    }
    if {[info exists ::macro_pitch_on_grid] && $::macro_pitch_on_grid} {
        spread_pairs_on_grid $pairs $left $right $y $grid_x $channel $width $gap
        return
    }
    set x $left
    foreach pair $pairs {
        set x [snap $x $grid_x]
        set x [expr {$x + [place_pair {*}$pair $x $y] + $gap}]
    }
}

# pairs of one width at one pitch on the grid, the first on the grid line at or east of the span's start: the
# pitch is the grid multiple at or under the even one, or over it where that leaves a channel under the least,
# so that no channel falls under it by the snapping of each pair's start
proc spread_pairs_on_grid {pairs left right y grid_x channel width gap} {
    set pair_width [expr {$width / [llength $pairs]}]
    set pitch [expr {$grid_x * floor(($pair_width + $gap) / $grid_x + 1e-6)}]
    if {$pitch - $pair_width < $channel - 1e-6} {
        set pitch [expr {$grid_x * ceil(($pair_width + $channel) / $grid_x - 1e-6)}]
    }
    set x [expr {$grid_x * ceil($left / $grid_x - 1e-6)}]
    set end [expr {$x + $pitch * ([llength $pairs] - 1) + $pair_width}]
    if {$end > $right + 1e-6} {
        error "pairs at a pitch of [format %.3f $pitch] um on the grid end at [format %.3f $end], past $right"
    }
    foreach pair $pairs {
        place_pair {*}$pair $x $y
        set x [expr {$x + $pitch}]
    }
}

set ram_height [expr {[[[dict get $queue_rams 0] getMaster] getHeight] / double($dbu)}]
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set notch_left [expr {$half_width - $core_margin}]
set notch_bottom [expr {$half_height - $core_margin}]

# inputs 0 to 7: along the north edge of the northwest arm, clear of the west and notch pin edges
set pairs {}
foreach input {0 2 4 6} {
    lappend pairs [list [dict get $queue_rams $input] [dict get $queue_rams [expr {$input + 1}]]]
}
spread_pairs $pairs [expr {$core_left + $pin_keepout}] [expr {$notch_left - $pin_keepout}] \
    [snap [expr {$core_top - $ram_height}] $grid_y] $grid_x $macro_channel

# inputs 8 to 13 along the south edge of the southeast arm; 14 and 15 at its east edge under the notch,
# which leaves the arm's west end, next to the matching core, to the queue logic
set east_pair_width [expr {([[[dict get $queue_rams 14] getMaster] getWidth] + [[[dict get $queue_rams 15] getMaster] getWidth]) / double($dbu)}]
set east_x [snap [expr {$core_right - $macro_channel - $east_pair_width}] $grid_x]
place_pair [dict get $queue_rams 14] [dict get $queue_rams 15] $east_x [snap [expr {$notch_bottom - $ram_height}] $grid_y]
set pairs {}
foreach input {8 10 12} {
    lappend pairs [list [dict get $queue_rams $input] [dict get $queue_rams [expr {$input + 1}]]]
}
set south_y [expr {$grid_y * ceil($core_bottom / $grid_y)}]
spread_pairs $pairs [expr {$half_width + $pin_keepout}] [expr {$east_x - $macro_channel}] $south_y $grid_x $macro_channel

# group tables: both copies side by side at the west, just under mid-height, clear of the arr_ pins
if {$table_count == 4} {
    set table_y [snap [expr {$half_height - $ram_height}] $grid_y]
    set pairs [list [list [dict get $table_rams 0] [dict get $table_rams 1]] [list [dict get $table_rams 2] [dict get $table_rams 3]]]
    set x [expr {$core_left + $pin_keepout}]
    foreach pair $pairs {
        set x [snap $x $grid_x]
        set x [expr {$x + [place_pair {*}$pair $x $table_y] + $macro_channel}]
    }
}

# whole tables: one pair back to back on the south edge's keep-out, in the only column that holds their 84 um
# between it and the north row's halo; the settings name the copy that faces the west edge (R0), and the other
# faces the matching core (MY)
if {$table_count == 2} {
    set table_x [snap [expr {$core_left + $pin_keepout}] $grid_x]
    set table_y [expr {$grid_y * ceil($pin_keepout / $grid_y - 1e-6)}]
    set table_height [expr {[[[dict get $table_rams 0] getMaster] getHeight] / double($dbu)}]
    set north_y [snap [expr {$core_top - $ram_height}] $grid_y]
    if {$table_y + $table_height + 2 * $macro_halo + $macro_channel > $north_y} {
        error [format "table macros from y = %.2f um reach the north row's halo at %.2f um" $table_y [expr {$north_y - $macro_halo}]]
    }
    place_pair [dict get $table_rams $table_west_copy] [dict get $table_rams [expr {1 - $table_west_copy}]] $table_x $table_y
}

foreach inst [concat [dict values $queue_rams] [dict values $table_rams]] {
    $inst setPlacementStatus FIRM
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
