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

# pins over a slew, capacitance or fanout limit at any corner
proc limit_violations {limit} {
    with_output_to_variable text [list report_check_types -$limit -violators]
    return [regexp -all -line {\(VIOLATED\)} $text]
}

# setup and hold at each timing corner, slew and capacitance faults, cell area; one line a corner
proc write_timing_summary {file stage} {
    set report [open $file w]
    puts $report [format "%-10s %-7s %9s %11s %6s %9s %11s %6s" stage corner setup_wns setup_tns fails hold_wns hold_tns fails]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set counts {}
        foreach side {max min} {
            with_output_to_variable ends [list report_checks -path_delay $side -scenes $corner -slack_max 0 \
                                              -group_path_count 100000 -format end]
            lappend counts [regexp -all -line {\(VIOLATED\)} $ends]
        }
        puts $report [format "%-10s %-7s %9.1f %11.1f %6d %9.1f %11.1f %6d" $stage $corner \
                          [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [lindex $counts 0] \
                          [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] [lindex $counts 1]]
    }
    foreach limit {max_slew max_capacitance max_fanout} {
        puts $report [format "%-16s %6d violations" $limit [limit_violations $limit]]
    }
    with_output_to_variable area report_design_area
    puts $report [string trim $area]
    close $report
}

# clock arrival at each register and RAM clock pin, midway between early and late, by corner; the RAMs'
# against the registers' mean
proc write_clock_arrivals {file} {
    set report [open $file w]
    puts $report [format "%-9s %-7s %6s %8s %8s %8s %8s" clock corner pins min mean max spread]
    set macro_rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set head "($name ^) r "
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set registers {}
            set macros {}
            foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                    continue
                }
                set time [expr {($early + $late) / 2}]
                if {[get_property [$pin instance] ref_name] in $::macro_masters} {
                    lappend macros [list [get_full_name $pin] $time]
                } else {
                    lappend registers $time
                }
            }
            if {![llength $registers]} {
                error "no register clock pin of $name has an arrival at $corner"
            }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            puts $report [format "%-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner [llength $registers] \
                              $low $mean $high [expr {$high - $low}]]
            foreach macro $macros {
                lappend macro_rows [format "%-7s %8.1f %+7.1f  %s" $corner [lindex $macro 1] \
                                        [expr {[lindex $macro 1] - $mean}] [string map {\\ {}} [lindex $macro 0]]]
            }
        }
    }
    puts $report ""
    puts $report [format "%-7s %8s %7s  %s" corner arrival "to mean" "RAM clock pin"]
    puts $report [join $macro_rows \n]
    close $report
}

# the worst setup and hold paths of each group, clock paths expanded
proc write_path_reports {stem count} {
    foreach {side name} {max setup min hold} {
        report_checks -path_delay $side -group_path_count $count -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 > ${stem}_${name}_paths.txt
    }
}
