# the tree builder spends skew on timing unless a bound holds it
proc build_clock_tree {args} {
    clock_tree_synthesis {*}$args -max_skew $::clock_max_skew
}

# buffers on the ports stay through all later repairs
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# hold repair of the ends that miss the margin alone; by default the repair also pads ends that meet it
# narrowly (RSZ-9495)
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# a detailed route that stops at the time limit with its markers left
proc route_in_detail {file limit} {
    detailed_route -output_drc $file -droute_time_limit $limit -verbose 1
}

# the router's own check of the wiring as it stands: all markers, and those of a port against the notch of the
# L, which the router takes for an obstruction and marks at every pin on the notch's edges (DRT-9950), while
# sign-off's routing check passes them
proc route_markers {file} {
    detailed_route -check_only -output_drc $file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set notch_x ""
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            set notch_x [expr {$x / double($dbu)}]
            set notch_y [expr {$y / double($dbu)}]
        }
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set total 0
    set notch 0
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        incr total
        if {$notch_x eq "" || ![regexp {^net:(\S+) obstruction:\s*$} [string trim $sources] -> net]} continue
        if {[$block findBTerm $net] eq "NULL"} continue
        set on_side [expr {$x0 <= $notch_x + 0.002 && $x1 >= $notch_x - 0.002 && $y0 >= $notch_y - 0.002}]
        set on_floor [expr {$y0 <= $notch_y + 0.002 && $y1 >= $notch_y - 0.002 && $x0 >= $notch_x - 0.002}]
        if {$on_side || $on_floor} {
            incr notch
        }
    }
    if {$total != [regexp -all {violation type:} $text]} {
        error "$file: [regexp -all {violation type:} $text] markers, $total of them read"
    }
    return [list $total $notch]
}

# opens, dead ends and loops of the wiring by metal alone
proc wiring_faults {} {
    return [check_wiring]
}
