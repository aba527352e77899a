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

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_area [core_area_of_outline $block $core_margin]
set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "%-28s %12.1f um2" "standard cells" $cell_area]
puts $report [format "%-28s %12.1f um2 (%d flops)" "scan swap allowance" $scan_growth $flop_count]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %s" "die polygon" $die_outline]
puts $report [format "%-28s %12.1f um2" "core area of the L" $core_area]
puts $report [format "%-28s %12.1f %%" "utilization without taps" \
    [expr {100 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]
close $report

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
