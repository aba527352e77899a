source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($spare_tile * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $x0) / double($tile)))}]
set rows [expr {int(ceil(([$core yMax] - $y0) / double($tile)))}]

# row area of each tile, which excludes the macros and their halos
array set row_area {}
array set logic_area {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set row_area($column,$row) 0.0
        set logic_area($column,$row) 0.0
    }
}
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    set row [expr {([$box yMin] - $y0) / $tile}]
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {max([$box xMin], $x0 + $column * $tile)}]
        set right [expr {min([$box xMax], $x0 + ($column + 1) * $tile)}]
        if {$right > $left} {
            set key $column,$row
            set row_area($key) [expr {$row_area($key) + ($right - $left) * double([$box dy])}]
            if {![info exists extent($key)]} {
                set extent($key) [list $left [$box yMin] $right [$box yMax]]
            }
            lassign $extent($key) left_0 bottom_0 right_0 top_0
            set extent($key) [list [expr {min($left, $left_0)}] [expr {min([$box yMin], $bottom_0)}] \
                [expr {max($right, $right_0)}] [expr {max([$box yMax], $top_0)}]]
        }
    }
}

# logic of the routed 1.1 layout by tile; taps, fill and macros left out
set logic_cells 0
set cfg_x 0.0
set cfg_y 0.0
set cfg_flops 0
set counter_x 0.0
set counter_y 0.0
set counter_flops 0
set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} $name]} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set column [expr {min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - $x0) / $tile)}]
    set row [expr {min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - $y0) / $tile)}]
    set logic_area($column,$row) [expr {$logic_area($column,$row) + [$box dx] * double([$box dy])}]
    lappend logic_points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^u_control\.u_core\.(zero|parity)_drops\[} [string map {\\ {}} [$inst getName]]]} {
        set counter_x [expr {$counter_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set counter_y [expr {$counter_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr counter_flops
    }
    if {[info exists spare_register_floors] && [regexp {^SDFH} $name]} {
        foreach {group pattern floor} $spare_register_floors {
            if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend group_points($group) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[string match u_control.u_cfg.* [$inst getName]] && [regexp {^SDFH} $name]} {
        set cfg_x [expr {$cfg_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set cfg_y [expr {$cfg_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr cfg_flops
    }
}

# clusters in proportion to each tile's logic, by largest remainder; a tile that is mostly macro gets none,
# and one with some logic gets one at least, which bounds the reach where logic is sparse
# a layout whose sites come from its placement sizes the set on a routed count given in its settings, since
# routing adds cells to a placed database
set basis_cells [expr {[info exists spare_basis_cells] ? $spare_basis_cells : $logic_cells}]
set cluster_total [expr {round($spare_share * $basis_cells / double($spare_cluster_cells))}]
set logic_total 0.0
set eligible {}
foreach key [lsort -dictionary [array names row_area]] {
    if {$row_area($key) >= $spare_min_row_share * $tile * double($tile)} {
        lappend eligible $key
        set logic_total [expr {$logic_total + $logic_area($key)}]
    }
}
set assigned 0
set remainders {}
foreach key $eligible {
    set share [expr {$cluster_total * $logic_area($key) / $logic_total}]
    set count($key) [expr {int($share)}]
    if {$count($key) == 0 && $logic_area($key) >= $spare_min_logic_share * $row_area($key)} {
        set count($key) 1
    }
    incr assigned $count($key)
    lappend remainders [list $key [expr {$share - $count($key)}]]
}
set order [lsort -real -decreasing -index 1 $remainders]
foreach entry $order {
    if {$assigned >= $cluster_total} {
        break
    }
    incr count([lindex $entry 0])
    incr assigned
}
foreach entry [lreverse $order] {
    if {$assigned <= $cluster_total} {
        break
    }
    if {$count([lindex $entry 0]) > 1} {
        incr count([lindex $entry 0]) -1
        incr assigned -1
    }
}

# floors at register groups, in the eligible tile nearest each group's centre, added up where groups share a
# tile; these clusters come on top
array set group_centre {}
if {[info exists spare_register_floors]} {
    foreach {group pattern floor} $spare_register_floors {
        if {![info exists group_points($group)]} {
            error "spare sites: no register matches $pattern of group $group"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $group_points($group) {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set registers [expr {[llength $group_points($group)] / 2}]
        set centre_x [expr {$sum_x / $registers}]
        set centre_y [expr {$sum_y / $registers}]
        set group_centre($group) [list $centre_x $centre_y $registers]
        set best ""
        foreach key $eligible {
            lassign [split $key ,] column row
            set distance [expr {abs($x0 + ($column + 0.5) * $tile - $centre_x) + abs($y0 + ($row + 0.5) * $tile - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $key $distance]
            }
        }
        set key [lindex $best 0]
        set required($key) [expr {[info exists required($key)] ? $required($key) + $floor : $floor}]
        puts "spare sites: group $group, $registers registers, floor $floor in tile $key"
    }
    foreach key [array names required] {
        if {$count($key) < $required($key)} {
            incr assigned [expr {$required($key) - $count($key)}]
            set count($key) $required($key)
        }
    }
}

# sites: k clusters of a tile on a sub-grid over its rows, in tile order from the south-west
set output [open $::env(OUTPUT_SITES) w]
if {![info exists spare_sites_source]} {
    set spare_sites_source "the routed 1.1 layout"
}
puts $output "# spare clusters, generated by flow/spare_sites.tcl from $spare_sites_source; do not edit"
if {[info exists spare_basis_cells]} {
    puts $output "# logic cells $logic_cells, sized on $basis_cells, clusters $assigned of $spare_cluster_cells cells, tile $spare_tile um"
} else {
    puts $output "# logic cells $logic_cells, clusters $assigned of $spare_cluster_cells cells, tile $spare_tile um"
}
puts $output "# name x_um y_um tile_logic_pct buffer"
set index 0
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set key $column,$row
        if {![info exists count($key)] || $count($key) == 0} {
            continue
        }
        set k $count($key)
        set across [expr {int(ceil(sqrt($k)))}]
        set up [expr {int(ceil($k / double($across)))}]
        set density [expr {100.0 * $logic_area($key) / $row_area($key)}]
        for {set slot 0} {$slot < $k} {incr slot} {
            lassign $extent($key) left bottom right top
            set x [expr {($left + ($slot % $across + 0.5) * ($right - $left) / double($across)) / $dbu}]
            set y [expr {($bottom + ($slot / $across + 0.5) * ($top - $bottom) / double($up)) / $dbu}]
            set buffer [expr {$index % $spare_lvt_buffer_every == 0 ? "L" : "R"}]
            puts $output [format "spare_c%03d %.3f %.3f %.1f %s" $index $x $y $density $buffer]
            lappend sites [expr {$x * $dbu}] [expr {$y * $dbu}]
            incr index
        }
    }
}
puts $output [format "spare_cfg %.3f %.3f cfg %s" [expr {$cfg_x / $cfg_flops / $dbu}] [expr {$cfg_y / $cfg_flops / $dbu}] R]
close $output
puts "spare sites: $index clusters for $logic_cells logic cells, $cfg_flops cfg_clk flops"

# reach of the set, to cluster centres by Manhattan distance: the clusters that an ECO of ECO 1's size needs
# beside the drop counters, and those that 16 flops with four gates each need from any logic cell
proc nth_distance {x y sites rank} {
    set distances {}
    foreach {sx sy} $sites {
        lappend distances [expr {abs($sx - $x) + abs($sy - $y)}]
    }
    return [lindex [lsort -real $distances] [expr {$rank - 1}]]
}
set gates_per_cluster 0
set flops_per_cluster 0
foreach {kind master number} $spare_mix {
    if {$kind eq "ff"} {
        incr flops_per_cluster $number
    } else {
        incr gates_per_cluster $number
    }
}
set eco1_clusters [expr {int(ceil(88.0 / $gates_per_cluster))}]
set eco1_reach [nth_distance [expr {$counter_x / $counter_flops}] [expr {$counter_y / $counter_flops}] $sites $eco1_clusters]
set flop_clusters [expr {max(int(ceil(16.0 / $flops_per_cluster)), int(ceil(64.0 / $gates_per_cluster)))}]
set flop_reach 0
set worst_point {}
foreach {x y} $logic_points {
    set distance [nth_distance $x $y $sites $flop_clusters]
    if {$distance > $flop_reach} {
        set flop_reach $distance
        set worst_point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
set reach [open $::env(OUTPUT_REACH) w]
puts $reach "# reach of the spare clusters, generated by flow/spare_sites.tcl from $spare_sites_source; do not edit"
puts $reach [format "eco1_size %d gates, %d clusters of %d gates, within %.1f um of the drop counters' centre" \
    88 $eco1_clusters $gates_per_cluster [expr {$eco1_reach / $dbu}]]
puts $reach [format "flops_anywhere 16 flops and 64 gates, %d clusters, within %.1f um of every logic cell (worst at %.1f %.1f)" \
    $flop_clusters [expr {$flop_reach / $dbu}] {*}$worst_point]
if {[info exists spare_register_floors]} {
    lassign $spare_register_change change_flops change_gates
    set change_clusters [expr {max(int(ceil($change_flops / double($flops_per_cluster))), int(ceil($change_gates / double($gates_per_cluster))))}]
    foreach {group pattern floor} $spare_register_floors {
        lassign $group_centre($group) centre_x centre_y registers
        set floor_reach [nth_distance $centre_x $centre_y $sites $floor]
        set change_reach [nth_distance $centre_x $centre_y $sites $change_clusters]
        set farthest 0
        foreach {x y} $group_points($group) {
            set farthest [expr {max($farthest, [nth_distance $x $y $sites $change_clusters])}]
        }
        puts $reach [format "register_map %s %d registers, floor %d clusters within %.1f um of their centre; %d flops and %d gates, %d clusters, within %.1f um of the centre and %.1f um of every register" \
            $group $registers $floor [expr {$floor_reach / $dbu}] $change_flops $change_gates $change_clusters \
            [expr {$change_reach / $dbu}] [expr {$farthest / $dbu}]]
    }
}
close $reach
