source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

# the 1.0 layout's parasitics at each corner, the SPEF again after the constraints' loads
proc read_parasitics {stem} {
    foreach corner $::timing_corners {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
read_parasitics [file rootname $::env(INPUT_DB)]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics [file rootname $::env(INPUT_DB)]

# registers by their RTL names; a missing one stops the stage
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: no register $name in the layout"
    }
    return [dict get $::registers $name]
}
proc inverted_output {name} {
    return [[[register $name] findITerm QN] getNet]
}

set counters {}
foreach counter {zero_drops parity_drops} {
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend counters u_control.u_core.$counter\[$bit\]
    }
}
set reset_set {1 11 21}
set reset_cleared {2 12 22}
set changed_registers $counters
foreach bit [concat $reset_set $reset_cleared] {
    lappend changed_registers u_control.u_core.thresholds\[$bit\]
}
set changed_pins {}
foreach name $changed_registers {
    lappend changed_pins [get_pins -of_objects [get_cells [[register $name] getName]] -filter "lib_pin_name == D"]
}

# timing of the changed registers and of the whole block before the edits
proc write_changed_paths {file} {
    report_checks -path_delay min_max -to $::changed_pins -group_path_count 4 -format full -digits 1 > $file
}
write_timing_summary $reports/eco1_before.txt eco1
write_changed_paths $reports/eco1_paths_before.txt

# places, masters and connections of every cell before the edits
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set cells_before [layout_state]
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}
remove_fillers
global_route -start_incremental

# the reset tree behind core_rst_n through buffers and inverters, each net with its polarity (1: active high)
set reset_tree {}
set front [list [[$block findBTerm core_rst_n] getNet] 0]
while {[llength $front]} {
    set front [lassign $front net polarity]
    if {[dict exists $reset_tree [$net getName]]} continue
    dict set reset_tree [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set flip 0
        } elseif {[regexp {^INV} $master]} {
            set flip 1
        } else {
            continue
        }
        lappend front [[[$iterm getInst] findITerm Y] getNet] [expr {$polarity ^ $flip}]
    }
}

# the reset net of a polarity with a load nearest a cell; the tree's buffers take one load more
proc reset_near {polarity anchor} {
    lassign [$anchor getLocation] x y
    set best ""
    foreach {name entry} $::reset_tree {
        lassign $entry net net_polarity
        if {$net_polarity != $polarity || [llength [$net getITerms]] > 32} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no reset net of polarity $polarity"
    }
    return $best
}

# a new gate at its anchor's place, legalized later; returns its output net
set new_cells {}
proc add_gate {name master inputs anchor} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] eco1_$name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block eco1_${name}_out]
    [$inst findITerm Y] connect $output
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $output
}

# a gate between a register's old next state (OLD among the inputs) and its D pin
proc patch_next_state {register master inputs} {
    set flop [register $register]
    set pin [$flop findITerm D]
    set old [$pin getNet]
    $pin disconnect
    set name [string map {. _ [ _ ] {}} [string range $register [string length u_control.u_core.] end]]
    set output [add_gate next_$name $master [string map [list OLD $old] $inputs] $flop]
    $pin connect $output
}

# counter reads: the executing cycle of a read of 0x404 or 0x405, from the registers' inverted outputs
set executing [register u_control.u_core.executing]
proc address_n {bit} {
    return [inverted_output u_control.u_core.access_addr\[$bit\]]
}
set page_high [add_gate page_high AND4x1 [list A [inverted_output u_control.u_core.access_write] B [address_n 11] \
                                               C [address_n 9] D [address_n 8]] $executing]
set page_low [add_gate page_low AND4x1 [list A [address_n 7] B [address_n 6] C [address_n 5] D [address_n 4]] \
                  $executing]
set ones_n [add_gate ones_n NOR3x1 [list A [inverted_output u_control.u_core.executing] B [address_n 10] \
                                         C [address_n 2]] $executing]
set slot [add_gate counter_slot AND3x1 [list A [address_n 3] B [address_n 1] C $ones_n] $executing]
set counter_read [add_gate counter_read AND3x1 [list A $page_high B $page_low C $slot] $executing]
set address_0 [add_gate address_0 INVx1 [list A [address_n 0]] $executing]

# ZERO_DROPS: keeps its count unless read, and loads the edge's increment alone when read
set zero_anchor [register u_control.u_core.zero_drops\[0\]]
set zero_keep [add_gate zero_keep NAND2x2 [list A $counter_read B [address_n 0]] $zero_anchor]
set zero_load [add_gate zero_load AND3x1 [list A $counter_read B [address_n 0] C [reset_near 0 $zero_anchor]] \
                   $zero_anchor]
set drop_0 [inverted_output g_copy\[0\].u_classifier.zero_drop]
set drop_1 [inverted_output g_copy\[1\].u_classifier.zero_drop]
set both [add_gate zero_both NOR2x1 [list A $drop_0 B $drop_1] $zero_anchor]
set neither [add_gate zero_neither AND2x2 [list A $drop_0 B $drop_1] $zero_anchor]
set zero_increment [list [add_gate zero_one NOR2x1 [list A $both B $neither] $zero_anchor] $both]
for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit < 2} {
        patch_next_state u_control.u_core.zero_drops\[$bit\] AO22x1 \
            [list A1 $zero_keep A2 OLD B1 $zero_load B2 [lindex $zero_increment $bit]]
    } else {
        patch_next_state u_control.u_core.zero_drops\[$bit\] AND2x2 [list A OLD B $zero_keep]
    }
}

# PARITY_DROPS: the same with parity_count, the pipeline's last stage, as the increment
set parity_anchor [register u_control.u_core.parity_drops\[0\]]
set parity_keep [add_gate parity_keep NAND2x2 [list A $counter_read B $address_0] $parity_anchor]
set parity_load [add_gate parity_load AND3x1 [list A $counter_read B $address_0 C [reset_near 0 $parity_anchor]] \
                     $parity_anchor]
for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit < 5} {
        set count [register u_control.u_core.parity_count\[$bit\]]
        set increment [add_gate parity_increment_$bit INVx1 [list A [[$count findITerm QN] getNet]] $count]
        patch_next_state u_control.u_core.parity_drops\[$bit\] AO22x1 \
            [list A1 $parity_keep A2 OLD B1 $parity_load B2 $increment]
    } else {
        patch_next_state u_control.u_core.parity_drops\[$bit\] AND2x2 [list A OLD B $parity_keep]
    }
}

# THRESHOLDS: only the reset value changes, so the reset forces six bits over the old next state
foreach bit $reset_set {
    set name u_control.u_core.thresholds\[$bit\]
    patch_next_state $name OR2x2 [list A OLD B [reset_near 1 [register $name]]]
}
foreach bit $reset_cleared {
    set name u_control.u_core.thresholds\[$bit\]
    patch_next_state $name AND2x2 [list A OLD B [reset_near 0 [register $name]]]
}
puts "eco1: [llength $new_cells] cells added"

# repairs may buffer and size the new cells only
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# new cells into free sites next to their anchors; every 1.0 cell stays where it is
proc legalize_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells

# repairs on the new nets only: buffers and sizes of new cells, 1.0 cells untouched
if {[limit_violations max_slew] || [limit_violations max_capacitance] || [limit_violations max_fanout]} {
    repair_design
}
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_hold_misses $eco_hold_margin
}
legalize_new_cells

# new wires for every net whose pins changed or moved
set cells_after [layout_state]
set added {}
set changed {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[dict get $cells_before $name] ne $state} {
        lappend changed $name
    }
}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] && ![string match FILLER* $name]} {
        lappend removed $name
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco1: [llength $added] cells added, [llength $changed] 1.0 cells resized or moved, [llength $removed] removed,\
      [llength $rerouted] nets to route again"
global_route -end_incremental

route_in_detail $reports/eco1_drc.rpt $droute_time_limit
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
lassign [route_markers $reports/eco1_drc_check.rpt] markers notch_markers
set wiring_faults [wiring_faults]
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(OUTPUT_NETLIST)

set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_summary $reports/eco1_after.txt eco1
write_changed_paths $reports/eco1_paths_after.txt
write_area_report $reports/eco1_area.txt $core_margin

set report [open $reports/eco1_changes.txt w]
puts $report "cells added [llength $added], 1.0 cells resized or moved [llength $changed], removed [llength $removed]"
puts $report "nets routed again [llength $rerouted]"
puts $report "router markers $markers, of them $notch_markers at ports on the notch"
puts $report "wiring faults $wiring_faults"
puts $report "antenna violations $antennas"
puts $report ""
foreach name [lsort -dictionary $added] {
    puts $report "added   $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort -dictionary $changed] {
    puts $report "changed $name [dict get $cells_before $name] -> [dict get $cells_after $name]"
}
foreach name [lsort -dictionary $removed] {
    puts $report "removed $name"
}
foreach name [lsort -dictionary $rerouted] {
    puts $report "net     $name"
}
close $report
if {[llength $changed] || [llength $removed] || $markers > $notch_markers || $wiring_faults || $antennas} {
    error "eco1 checks fail: see $reports/eco1_changes.txt"
}
