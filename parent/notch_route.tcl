source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)
source $::env(LAYOUT_PROCS)
set out $::env(OUTPUT_DIR)

# the technology with the OVERLAP layer in place of the kit's own, the cells and the block's abstract
if {![string match *_tech_* [lindex $lef_files 0]]} {
    error "settings list [lindex $lef_files 0] first, not the technology LEF"
}
foreach file [lreplace $lef_files 0 0 $::env(TECH_LEF)] {
    read_lef $file
}
read_lef $::env(BLOCK_LEF)
read_verilog $::env(PARENT_NETLIST)
link_design notch_parent

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the notch is the one corner of the die outline inside its bounding box
set xs {}
set ys {}
foreach {x y} $die_outline {
    lappend xs $x
    lappend ys $y
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
foreach {x y} $die_outline {
    if {$x > [lindex $xs 0] && $x < [lindex $xs end] && $y > [lindex $ys 0] && $y < [lindex $ys end]} {
        set notch_x $x
        set notch_y $y
    }
}
set die_x [lindex $xs end]
set die_y [lindex $ys end]

# floorplan: the parent's die is the block's bounding box; the floorplan takes the block's size for the core,
# so the rows are drawn anew over the notch alone
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set margin 2.16
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set site [$flop_master getSite]
set site_width [$site getWidth]
set row_x [expr {round(($notch_x + $margin) * $dbu)}]
set row_end [expr {round(($die_x - $margin) * $dbu)}]
set sites [expr {($row_end - $row_x) / $site_width}]
set row_y [expr {round(($notch_y + $margin) * $dbu)}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
for {set index 0} {$row_y + [$site getHeight] <= round(($die_y - $margin) * $dbu)} {incr index} {
    odb::dbRow_create $block ROW_$index $site $row_x $row_y [expr {$row_y / [$site getHeight] % 2 ? "MX" : "R0"}] HORIZONTAL \
        $sites $site_width
    incr row_y [$site getHeight]
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set macro [$block findInst u_block]
$macro setOrigin 0 0
$macro setOrient R0
$macro setPlacementStatus LOCKED

# stand-in for the buffer manager: one flop on every deq_ net, clocked from a port on the north edge
set clock_net [$block findNet bm_clk]
place_pin -pin_name bm_clk -layer $vertical_pin_layer -location [list [expr {($notch_x + $die_x) / 2}] $die_y] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary

set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend rows [list $y [$row getOrient] $x [[$row getBBox] xMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set flop_width [$flop_master getWidth]
# two free sites beside every flop, so that the router reaches its pins from either side
set slot [expr {$flop_width + 2 * $site_width}]
set taken {}

proc is_free {row x} {
    if {![dict exists $::taken $row]} {
        return 1
    }
    foreach {start end} [dict get $::taken $row] {
        if {$x < $end && $x + $::slot > $start} {
            return 0
        }
    }
    return 1
}

# the nearest free slot to a point, moving east along a row and then to the rows either side
proc place_flop {inst x y} {
    set first [expr {max(0, min([llength $::rows] - 1, int(($y - [lindex $::rows 0 0]) / $::row_height)))}]
    set x [expr {[lindex $::rows 0 2] + max(0, ($x - [lindex $::rows 0 2]) / $::site_width) * $::site_width}]
    for {set shift 0} {$shift < 200} {incr shift} {
        foreach row [list [expr {$first + $shift / 4}] [expr {$first - $shift / 4}]] {
            if {$row < 0 || $row >= [llength $::rows]} continue
            lassign [lindex $::rows $row] row_y orient row_x row_end
            set column [expr {$x + ($shift % 4) * $::slot}]
            if {$column + $::slot > $row_end || ![is_free $row $column]} continue
            dict lappend ::taken $row $column [expr {$column + $::slot}]
            $inst setOrient $orient
            $inst setLocation $column $row_y
            $inst setPlacementStatus PLACED
            return
        }
    }
    error "no free slot for [$inst getName] near $x $y"
}

set notch_pins {}
foreach iterm [$macro getITerms] {
    if {![string match deq_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend notch_pins [list $iterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$notch_pins eq ""} {
    error "the block has no deq_ pin"
}

set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set core_x [lindex $rows 0 2]
set core_y [lindex $rows 0 0]
foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $notch_pins]] {
    lassign $entry iterm x0 y0 x1 y1
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getMTerm] getName] of the block has no net"
    }
    set name [string map {\[ _ \] {}} [$net getName]]
    set flop [odb::dbInst_create $block $flop_master bm_$name]
    [$flop findITerm D] connect $net
    [$flop findITerm CLK] connect $clock_net
    if {$x1 == $notch_x_dbu} {
        place_flop $flop $core_x [expr {($y0 + $y1) / 2 - $row_height / 2}]
    } elseif {$y1 == $notch_y_dbu} {
        place_flop $flop [expr {($x0 + $x1 - $flop_width) / 2}] $core_y
    } else {
        error "[[$iterm getMTerm] getName] is on neither edge of the notch"
    }
}
write_def $out/notch_placed.def

# access points of the notch pins, as the router finds them before routing; the command fails on a pin without
# one, and the count below says how many
catch pin_access
set no_access 0
foreach entry $notch_pins {
    if {[llength [[lindex $entry 0] getPrefAccessPoints]] == 0} {
        incr no_access
    }
}

# the global router stops on overflow unless told to accept it; the second pass lets detailed routing show
# what the overflow costs
set congestion_file $out/notch_congestion.rpt
file delete -force $congestion_file
set overflow_edges 0
set overflow_tracks 0
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
    if {![file exists $congestion_file]} {
        error "global routing failed without a congestion report: $message"
    }
    set stream [open $congestion_file]
    set text [read $stream]
    close $stream
    set overflow_edges [regexp -all {violation type:} $text]
    foreach {match count} [regexp -all -inline {congestion:(\d+)} $text] {
        incr overflow_tracks $count
    }
    if {$overflow_edges == 0} {
        error "global routing failed, and its congestion report lists no edge: $message"
    }
    global_route -congestion_report_file $congestion_file -allow_congestion
}

route_in_detail $out/notch_drc.rpt 1800
set markers [lindex [route_markers $out/notch_drc_check.rpt] 0]
set opens [wiring_faults]
set unrouted 0
foreach entry $notch_pins {
    if {[[[lindex $entry 0] getNet] getWire] eq "NULL"} {
        incr unrouted
    }
}
write_def $out/notch_routed.def

set failed [expr {$no_access + $overflow_edges + $markers + $opens + $unrouted > 0}]
set report [open $out/notch_route.txt w]
puts $report "block abstract            $::env(BLOCK_LEF)"
puts $report "notch pins                [llength $notch_pins]"
puts $report "pins without access point $no_access"
puts $report "gcell edges over capacity $overflow_edges ($overflow_tracks tracks)"
puts $report "router markers            $markers"
puts $report "wiring faults             $opens"
puts $report "notch nets without wire   $unrouted"
puts $report "notch routing: [expr {$failed ? {FAIL} : {clean}}]"
close $report
