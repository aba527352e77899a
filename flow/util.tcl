# area of the die's core in um2: the die polygon inset by the core margin, A - P m + 4 m2 for a rectilinear outline
proc core_area_of_outline {block margin} {
    set dbu [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    set area 0.0
    set perimeter 0.0
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        set area [expr {$area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
        set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set area [expr {abs($area) / double($dbu * $dbu)}]
    set perimeter [expr {$perimeter / double($dbu)}]
    return [expr {$area - $perimeter * $margin + 4 * $margin * $margin}]
}

# area and count of standard cells, taps and macros over the core of the L, without fill
proc write_area_report {file margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas {cells 0.0 taps 0.0 macros 0.0}
    set counts {cells 0 taps 0 macros 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        switch -glob -- [$master getType] {
            BLOCK* { set kind macros }
            CORE_WELLTAP - ENDCAP* { set kind taps }
            CORE_SPACER { continue }
            default { set kind cells }
        }
        dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        dict incr counts $kind
    }
    set core_area [core_area_of_outline $block $margin]
    set report [open $file w]
    foreach kind {cells taps macros} {
        puts $report [format "%-12s %8d %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    puts $report [format "%-12s %8d %10.1f %% of %.1f um2" total [tcl::mathop::+ {*}[dict values $counts]] \
                      [expr {100 * [tcl::mathop::+ {*}[dict values $areas]] / $core_area}] $core_area]
    close $report
}
