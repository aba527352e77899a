source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# the final layout's parasitics at each corner, the SPEF again after the constraints' loads
proc read_parasitics {} {
    foreach corner $::timing_corners {
        read_spef -corner $corner [file rootname $::env(INPUT_DB)]_$corner.spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
read_parasitics
write_timing_summary $reports/eco_before.txt eco

# connections and places of every cell before the edits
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

# repairs on the extracted wires, only of what misses its limit or margin; the routes follow the edits
# incrementally
remove_fillers
global_route -start_incremental
if {[limit_violations max_slew] || [limit_violations max_capacitance]} {
    repair_design
}
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_hold_misses $eco_hold_margin
}

# only new and resized cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for every net whose pins changed or moved
set cells_after [layout_state]
set moved {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set moved $name 1
    }
}
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: [dict size $moved] cells new, resized or moved, $touched nets to route again"
global_route -end_incremental

route_in_detail $reports/eco_drc.rpt $droute_time_limit
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
lassign [route_markers $reports/eco_drc_check.rpt] markers notch_markers
set wiring_faults [wiring_faults]
set antennas [check_antennas -report_file $reports/eco_antennas.txt]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(OUTPUT_NETLIST)

set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_summary $reports/eco_after.txt eco
write_area_report $reports/eco_area.txt $core_margin
set report [open $reports/eco_checks.txt w]
puts $report "cells new, resized or moved [dict size $moved], nets routed again $touched"
puts $report "router markers $markers, of them $notch_markers at ports on the notch"
puts $report "wiring faults $wiring_faults"
puts $report "antenna violations $antennas"
close $report
if {$markers > $notch_markers || $wiring_faults || $antennas} {
    error "eco checks fail: see $reports/eco_checks.txt"
}
