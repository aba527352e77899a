source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# the bits of an input in pin order
proc input_ports {input fields} {
    set ports {}
    foreach {name width} $fields {
        if {$width == 1} {
            lappend ports "$name\[$input\]"
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend ports "$name\[[expr {$width * $input + $bit}]\]"
            }
        }
    }
    return $ports
}

proc bus_ports {name width} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    return $ports
}

# stretches of an edge that a macro within the keep-out of that edge does not shadow
proc open_stretches {from to edge position keepout} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stretches [list [list $from $to]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
        if {$edge eq "vertical"} {
            set near [expr {min(abs($x0 - $position), abs($x1 - $position)) < $keepout}]
            lassign [list [expr {$y0 - $keepout}] [expr {$y1 + $keepout}]] low high
        } else {
            set near [expr {min(abs($y0 - $position), abs($y1 - $position)) < $keepout}]
            lassign [list [expr {$x0 - $keepout}] [expr {$x1 + $keepout}]] low high
        }
        if {!$near} continue
        set cut {}
        foreach stretch $stretches {
            lassign $stretch a b
            if {$high <= $a || $low >= $b} {
                lappend cut $stretch
                continue
            }
            if {$low > $a} { lappend cut [list $a $low] }
            if {$high < $b} { lappend cut [list $high $b] }
        }
        set stretches $cut
    }
    return $stretches
}

# stretches along an edge that supply wires of the layer take within the pins' depth, widened by the spacing
# that a wire of their width needs; the core straps run on past the core into the margin at the notch
proc supply_stretches {layer edge position} {
    global pin_depth
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [$layer getWidth]
    set reach [expr {round($pin_depth * $dbu) + [$layer getSpacing]}]
    set edge_at [expr {round($position * $dbu)}]
    set taken {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$edge eq "vertical"} {
                    lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high low high
                } else {
                    lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high low high
                }
                if {$across_high < $edge_at - $reach || $across_low > $edge_at + $reach} continue
                set clearance [expr {[$layer getSpacing [expr {min([$box getDX], [$box getDY])}]] + $width / 2}]
                lappend taken [list [expr {double($low - $clearance) / $dbu}] [expr {double($high + $clearance) / $dbu}]]
            }
        }
    }
    return $taken
}

# ports spread evenly, in order, over the tracks of the stretches that no supply wire takes; edge x or y is
# where the die's inside begins
proc place_row {ports layer_name edge position side stretches} {
    global pin_depth
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
    set taken [supply_stretches $layer $edge $position]
    set usable {}
    foreach track $tracks {
        set at [expr {$track / double($dbu)}]
        set free 1
        foreach stretch $taken {
            if {$at > [lindex $stretch 0] && $at < [lindex $stretch 1]} {
                set free 0
                break
            }
        }
        if {!$free} continue
        foreach stretch $stretches {
            if {$at >= [lindex $stretch 0] && $at <= [lindex $stretch 1]} {
                lappend usable $at
                break
            }
        }
    }
    set count [llength $ports]
    if {[llength $usable] < 2 * $count} {
        error "[llength $usable] tracks of $layer_name for $count pins at $edge $position"
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set step [expr {[llength $usable] / double($count)}]
    set depth_offset [expr {$side * $pin_depth / 2}]
    set placed {}
    for {set index 0} {$index < $count} {incr index} {
        set along [lindex $usable [expr {int(($index + 0.5) * $step)}]]
        lappend placed $along
        if {$edge eq "vertical"} {
            place_pin -pin_name [lindex $ports $index] -layer $layer_name \
                -location [list [expr {$position + $depth_offset}] $along] -pin_size [list $pin_depth $width]
        } else {
            place_pin -pin_name [lindex $ports $index] -layer $layer_name \
                -location [list $along [expr {$position + $depth_offset}]] -pin_size [list $width $pin_depth]
        }
    }
    set pitch [expr {$count > 1 ? ([lindex $placed end] - [lindex $placed 0]) / ($count - 1) : 0}]
    return [format "%-10s %-5s %4d pins %8.2f to %8.2f um, pitch %.3f um (%d tracks)" $edge $layer_name $count \
                [lindex $placed 0] [lindex $placed end] $pitch [expr {round($pitch * $dbu / [$layer getPitch])}]]
}

# width of each input's group field, from the ports
set group_bits [expr {[llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] {arr_group\[*}]] / 16}]
set arrival_fields [list arr_valid 1 arr_ready 1 arr_pointer 17 arr_group $group_bits]
set dequeue_fields {deq_valid 1 deq_last 1 deq_error 1 deq_pointer 17}

# west edge: arrivals, input 0 at the top; 0 to 7 beside the northwest arm, 8 to 15 beside the southwest quadrant
set upper {}
set lower {}
for {set input 0} {$input < 8} {incr input} {
    lappend upper {*}[input_ports $input $arrival_fields]
    lappend lower {*}[input_ports [expr {$input + 8}] $arrival_fields]
}
set west_upper [open_stretches [expr {$half_height + $corner_keepout}] [expr {$die_height - $corner_keepout}] vertical 0 $pin_keepout]
set west_lower [open_stretches $corner_keepout [expr {$half_height - $corner_keepout}] vertical 0 $pin_keepout]
set rows {}
lappend rows "west, inputs 0-7     [place_row [lreverse $upper] $horizontal_pin_layer vertical 0 1 $west_upper]"
lappend rows "west, inputs 8-15    [place_row [lreverse $lower] $horizontal_pin_layer vertical 0 1 $west_lower]"

# notch: dequeue notices 0 to 7 on its vertical edge, input 0 at the top; 8 to 15 on its horizontal edge, 8 at the corner
set vertical_notch {}
set horizontal_notch {}
for {set input 0} {$input < 8} {incr input} {
    lappend vertical_notch {*}[input_ports $input $dequeue_fields]
    lappend horizontal_notch {*}[input_ports [expr {$input + 8}] $dequeue_fields]
}
set notch_side [open_stretches [expr {$half_height + $corner_keepout}] [expr {$die_height - $corner_keepout}] \
                    vertical $half_width $pin_keepout]
set notch_floor [open_stretches [expr {$half_width + $corner_keepout}] [expr {$die_width - $corner_keepout}] \
                     horizontal $half_height $pin_keepout]
lappend rows "notch, inputs 0-7    [place_row [lreverse $vertical_notch] $horizontal_pin_layer vertical $half_width -1 $notch_side]"
lappend rows "notch, inputs 8-15   [place_row $horizontal_notch $vertical_pin_layer horizontal $half_height -1 $notch_floor]"

# south edge under the southwest quadrant: control, scan and resets west of core_clk, which enters under
# the matching core at the centroid of the L, and the crossbar configuration east of it
set centroid_x [expr {5.0 * $die_width / 12}]
set clock_stretch 2.0
set control [concat ctl_req ctl_write [bus_ports ctl_addr 12] [bus_ports ctl_wdata 32] ctl_ack [bus_ports ctl_rdata 32] \
                 cfg_rst_n cfg_clk]
set scan [concat scan_en [bus_ports scan_in 17] [bus_ports scan_out 17] core_rst_n]
set crossbar {}
for {set output 0} {$output < 16} {incr output} {
    lappend crossbar "xbar_valid\[$output\]"
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend crossbar "xbar_input\[[expr {4 * $output + $bit}]\]"
    }
}
set south_west [open_stretches $corner_keepout [expr {$centroid_x - $clock_stretch}] horizontal 0 $pin_keepout]
set south_east [open_stretches [expr {$centroid_x + $clock_stretch}] [expr {$half_width - $corner_keepout}] horizontal 0 $pin_keepout]
lappend rows "south, control, scan [place_row [concat $control $scan] $vertical_pin_layer horizontal 0 1 $south_west]"
lappend rows "south, crossbar      [place_row $crossbar $vertical_pin_layer horizontal 0 1 $south_east]"
lappend rows "south, core_clk      [place_row core_clk $vertical_pin_layer horizontal 0 1 \
                                      [list [list [expr {$centroid_x - 0.5}] [expr {$centroid_x + 0.5}]]]]"
set report [open $::env(REPORTS_DIR)/pins.txt w]
puts $report [join $rows \n]
close $report

set unplaced [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: [lrange $unplaced 0 9]"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
