source [file join [file dirname [info script]] setup.tcl]

# the SPEF again after the constraints, whose loads are timed wrongly until it is read anew
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
read_spef $::env(SPEF_FILE)

set clock_name core_clk
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
set summary_file $output_dir/clock_latency.txt

report_clock_latency -clock $clock_name -digits 1 > $output_dir/timer_latency.txt
report_clock_skew -setup -clock $clock_name -digits 1 >> $output_dir/timer_latency.txt
report_clock_skew -hold -clock $clock_name -digits 1 >> $output_dir/timer_latency.txt

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc wire_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0.0
    }
    return [expr {[$wire getLength] / $::dbu}]
}

# clock root and the notch corner of the L
set root [$block findBTerm $clock_name]
if {$root eq "NULL" || $root eq ""} {
    error "clock_latency: no pin $clock_name"
}
set box [$root getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set die_points [[$block getDieAreaPolygon] getPoints]
set die_x [tcl::mathfunc::max {*}[lmap point $die_points {lindex $point 0}]]
set die_y [tcl::mathfunc::max {*}[lmap point $die_points {lindex $point 1}]]
set notch {}
foreach point $die_points {
    lassign $point x y
    if {$x > 0 && $x < $die_x && $y > 0 && $y < $die_y} {
        set notch [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
if {$notch eq ""} {
    error "clock_latency: the die has no notch corner"
}
lassign $notch notch_x notch_y

# boxes of the middle 90% of the matching core's and the control core's cells in each axis
proc middle_box {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set last [expr {[llength $xs] - 1}]
    set low [expr {int(0.05 * $last)}]
    set high [expr {int(0.95 * $last)}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
set match_points {}
set control_points {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_match.* $name]} {
        lappend match_points [center_of $inst]
    } elseif {[string match u_control.u_core.* $name]} {
        lappend control_points [center_of $inst]
    }
}
if {![llength $match_points] || ![llength $control_points]} {
    error "clock_latency: no cells of the matching core or the control core"
}
set match_box [middle_box $match_points]
set control_box [middle_box $control_points]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc region_of {x y} {
    if {[inside $x $y $::match_box]} {
        return "matching core"
    }
    if {[inside $x $y $::control_box]} {
        return "control core"
    }
    if {$y >= $::notch_y} {
        return "northwest arm"
    }
    if {$x >= $::notch_x} {
        return "southeast arm"
    }
    return "elbow"
}

# the tree from the clock pin: buffers, inverters and clock gates pass the clock on, every other input is a sink
set tree_cells {}
set clock_nets {}
set queue [list [list [$root getNet] 0 root $root_x $root_y 0.0 0.0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level parent from_x from_y path_hops path_wire
    set net_wire [wire_of $net]
    set path_wire [expr {$path_wire + $net_wire}]
    lappend clock_nets [list [$net getName] $net_wire $parent $level [llength [$net getITerms]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        lassign [center_of $inst] x y
        set hops [expr {$path_hops + abs($x - $from_x) + abs($y - $from_y)}]
        set passes [expr {([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") || ([regexp {^ICG} $master] && $pin eq "CLK")}]
        if {$passes} {
            set name [$inst getName]
            set out_net ""
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set out_net [$output getNet]
                }
            }
            dict set tree_cells $name [dict create master $master level [expr {$level + 1}] parent $parent x $x y $y \
                                         hops $hops path_wire $path_wire iterm $iterm \
                                         out_net [expr {$out_net eq "" ? "" : [$out_net getName]}] \
                                         wire [expr {$out_net eq "" ? 0.0 : [wire_of $out_net]}]]
            if {$out_net ne ""} {
                lappend queue [list $out_net [expr {$level + 1}] $name $x $y $hops $path_wire]
            }
        } else {
            set sinks($iterm) [list [$inst getName]/$pin $master $x $y $level $parent $hops $path_wire]
        }
    }
}

proc ancestors {cell} {
    set chain {}
    while {$cell ne "root"} {
        set chain [linsert $chain 0 $cell]
        set cell [dict get $::tree_cells $cell parent]
    }
    return $chain
}

# arrival midway between early and late of the rising clock, as the release reports take it
proc arrival_of {pin} {
    set head "($::clock_name ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [list $early $late [expr {($early + $late) / 2}]]
}

# register and RAM clock pins as the timer finds them, each matched to its place in the tree
set rows {}
set missing 0
foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![info exists sinks($iterm)]} {
        incr missing
        continue
    }
    set times [arrival_of $pin]
    if {$times eq ""} {
        error "clock_latency: no arrival at [get_full_name $pin]"
    }
    lassign $sinks($iterm) name master x y level parent hops path_wire
    set chain [ancestors $parent]
    set gates [llength [lsearch -all -regexp [lmap cell $chain {dict get $tree_cells $cell master}] {^ICG}]]
    set kind [expr {$master in $macro_masters ? "ram" : "register"}]
    set region [expr {$kind eq "ram" ? "RAM clock pins" : [region_of $x $y]}]
    lappend rows [list [string map {\\ {}} $name] $master $kind $region $x $y $level $gates $hops $path_wire \
                      {*}$times [lindex $chain 0] [lindex $chain 1] [lindex $chain 2] $parent]
}
if {$missing} {
    error "clock_latency: $missing register clock pins of $clock_name are not reached from its pin"
}
if {![llength $rows]} {
    error "clock_latency: no register clock pin of $clock_name"
}

set stream [open $output_dir/sinks.tsv w]
puts $stream [join {pin master kind region x y level gates hops_um path_wire_um early late arrival level1 level2 level3 driver} \t]
foreach row $rows {
    puts $stream [join [lmap value $row {
        if {[string is integer -strict $value]} {
            set value
        } elseif {[string is double -strict $value]} {
            format %.3f $value
        } else {
            string map {\\ {}} $value
        }
    }] \t]
}
close $stream

set stream [open $output_dir/tree.tsv w]
puts $stream [join {cell master level parent x y hops_um out_net wire_um arrival} \t]
dict for {name cell} $tree_cells {
    set times [arrival_of [sta::db_to_sta_pin [dict get $cell iterm]]]
    puts $stream [join [list [string map {\\ {}} $name] [dict get $cell master] [dict get $cell level] \
                            [string map {\\ {}} [dict get $cell parent]] [format %.3f [dict get $cell x]] \
                            [format %.3f [dict get $cell y]] [format %.3f [dict get $cell hops]] \
                            [string map {\\ {}} [dict get $cell out_net]] [format %.3f [dict get $cell wire]] \
                            [expr {$times eq "" ? "-" : [format %.3f [lindex $times 2]]}]] \t]
}
close $stream

# summary by sink group
proc stats {values} {
    set count [llength $values]
    set sum [tcl::mathop::+ {*}$values]
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

set lines {}
lappend lines [format "%s at %s: clock pin at %.1f %.1f um, die %.1f x %.1f um, notch corner %.1f %.1f um" \
                   $clock_name $::env(TIMING_CORNERS) $root_x $root_y [expr {$die_x / $dbu}] [expr {$die_y / $dbu}] \
                   $notch_x $notch_y]
lappend lines [format "matching core box %s um, control core box %s um" [lmap value $match_box {format %.1f $value}] \
                   [lmap value $control_box {format %.1f $value}]]
set registers [lmap row $rows {expr {[lindex $row 2] eq "register" ? [lindex $row 12] : [continue]}}]
lassign [stats $registers] count low mean high
lappend lines [format "register clock pins %d: arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $count $low $high \
                   $mean [expr {$high - $low}]]
lappend lines ""
lappend lines [format "%-16s %6s %8s %8s %8s %8s %11s %9s %13s" group sinks min mean max to_mean levels hops_um path_nets_um]
foreach group {"RAM clock pins" "matching core" "control core" "northwest arm" "elbow" "southeast arm"} {
    set members [lmap row $rows {expr {[lindex $row 3] eq $group ? $row : [continue]}}]
    if {![llength $members]} {
        lappend lines [format "%-16s %6d" $group 0]
        continue
    }
    lassign [stats [lmap row $members {lindex $row 12}]] count low average high
    lassign [stats [lmap row $members {lindex $row 6}]] - level_low - level_high
    lassign [stats [lmap row $members {lindex $row 8}]] - - hops -
    lassign [stats [lmap row $members {lindex $row 9}]] - - path_wire -
    lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f %+8.1f %11s %9.1f %13.1f" $group $count $low $average $high \
                       [expr {$average - $mean}] "$level_low-$level_high" $hops $path_wire]
}

# tree cells by level and the branches under the root buffer
set levels {}
dict for {name cell} $tree_cells {
    set kind [expr {[regexp {^ICG} [dict get $cell master]] ? "gates" : "buffers"}]
    dict incr levels "[dict get $cell level] $kind"
}
lappend lines ""
lappend lines "tree cells by level: [join [lmap key [lsort -dictionary [dict keys $levels]] {format "%s %d" $key [dict get $levels $key]}] {, }]"
set total_wire [tcl::mathop::+ {*}[lmap net $clock_nets {lindex $net 1}]]
lappend lines [format "tree cells %d, clock nets %d, clock wire %.1f um" [dict size $tree_cells] [llength $clock_nets] $total_wire]

foreach depth {2 3} {
    lappend lines ""
    lappend lines [format "%-28s %-20s %7s %7s %6s %8s %8s %8s %10s  %s" "level $depth branch" master x y sinks min mean max wire_um regions]
    set branches [lsort -unique [lmap row $rows {lindex $row [expr {12 + $depth}]}]]
    foreach branch $branches {
        if {$branch eq ""} {
            continue
        }
        set members [lmap row $rows {expr {[lindex $row [expr {12 + $depth}]] eq $branch ? $row : [continue]}}]
        lassign [stats [lmap row $members {lindex $row 12}]] count low average high
        set wire 0.0
        dict for {name cell} $tree_cells {
            if {$branch in [ancestors $name]} {
                set wire [expr {$wire + [dict get $cell wire]}]
            }
        }
        set counts {}
        foreach row $members {
            dict incr counts [lindex $row 3]
        }
        set cell [dict get $tree_cells $branch]
        lappend lines [format "%-28s %-20s %7.1f %7.1f %6d %8.1f %8.1f %8.1f %10.1f  %s" [string map {\\ {}} $branch] \
                           [dict get $cell master] [dict get $cell x] [dict get $cell y] $count $low $average $high $wire \
                           [join [lmap {key value} $counts {format "%s %d" $key $value}] {, }]]
    }
}

lappend lines ""
lappend lines "longest clock nets:"
foreach net [lrange [lsort -real -decreasing -index 1 $clock_nets] 0 11] {
    lassign $net name wire parent level pins
    lappend lines [format "  %-40s %8.1f um  level %d  %4d pins  driver %s" [string map {\\ {}} $name] $wire $level $pins \
                       [string map {\\ {}} $parent]]
}

set ordered [lsort -real -index 12 [lmap row $rows {expr {[lindex $row 2] eq "register" ? $row : [continue]}}]]
foreach {title picks} [list "earliest register clock pins:" [lrange $ordered 0 7] \
                           "latest register clock pins:" [lreverse [lrange $ordered end-7 end]]] {
    lappend lines ""
    lappend lines $title
    foreach row $picks {
        lassign $row name master kind region x y level gates hops path_wire early late arrival
        lappend lines [format "  %8.1f ps  %-16s %6.1f %6.1f  level %d  hops %6.1f um  %s  via %s" $arrival $region $x $y \
                           $level $hops $name [join [lmap cell [ancestors [lindex $row end]] {string map {\\ {}} $cell}] " > "]]
    }
}

set stream [open $summary_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
