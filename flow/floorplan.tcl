source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell area from the netlist, with the growth of the scan swap
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor] && [dict exists $scan_twins $base]} {
        set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$flavor]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}

# size of the L: die W x H with W = aspect x H, the northeast quarter notched, the core inset by the margin
set row_height 0.27
set tap [$db findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set needed [expr {$cell_area + $scan_growth + $macro_area}]
set low 20.0
set high 2000.0
while {$high - $low > 0.01} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$aspect_ratio * $height}]
    set core_l [expr {($width - 2 * $core_margin) * ($height / 2 - 2 * $core_margin)
                      + ($width / 2 - 2 * $core_margin) * ($height / 2)}]
    set rows [expr {($height - 2 * $core_margin) / $row_height}]
    set taps [expr {$core_l / $row_height / (2.0 * $tap_distance) + 3 * $rows}]
    if {$target_utilization * $core_l > $needed + $taps * $tap_area} {
        set high $height
    } else {
        set low $height
    }
}
lassign $die_grid grid_x grid_y
set half_height [expr {$grid_y * ceil($high / 2 / $grid_y)}]
set half_width [expr {$grid_x * ceil($aspect_ratio * $half_height / $grid_x)}]
set die_width [expr {2 * $half_width}]
set die_height [expr {2 * $half_height}]
set die_outline [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height]
set core_outline {}
foreach {x y} $die_outline {
    lappend core_outline [expr {$x < $half_width ? $core_margin : $x - $core_margin}]
    lappend core_outline [expr {$y < $half_height ? $core_margin : $y - $core_margin}]
}

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_area [core_area_of_outline $block $core_margin]
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "%-28s %12.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %12.1f um2 (%d flops)" "scan swap allowance" $scan_growth $flop_count]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12.3f x %.3f um" "die bounding box" $die_width $die_height]
puts $report [format "%-28s %12.3f x %.3f um" "notch" $half_width $half_height]
puts $report [format "%-28s %12.1f um2" "core area of the L" $core_area]
puts $report [format "%-28s %12.1f %%" "utilization without taps" [expr {100 * $needed / $core_area}]]
close $report

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
