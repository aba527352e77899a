source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# checks of the finished layout; each count goes to the report, and any fault stops the stage
check_placement -verbose
lassign [route_markers $reports/final_drc.rpt] markers notch_markers
set wiring_faults [wiring_faults]
set antennas [check_antennas -report_file $reports/final_antennas.txt]
set grid_faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend grid_faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/final_grid_$net.txt} message]} {
        lappend grid_faults "$net: $message"
    }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(OUTPUT_NETLIST)

# supply straps on M9, where the block's supply pins are
set rows {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set horizontal [expr {[$box getDX] > [$box getDY]}]
            lappend rows [list $net_name [expr {$horizontal ? "horizontal" : "vertical"}] \
                              [expr {($horizontal ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                              [expr {($horizontal ? [$box getDY] : [$box getDX]) / double($dbu)}] \
                              [expr {($horizontal ? [$box xMin] : [$box yMin]) / double($dbu)}] \
                              [expr {($horizontal ? [$box xMax] : [$box yMax]) / double($dbu)}]]
        }
    }
}
set report [open $reports/final_m9_straps.txt w]
puts $report [format "%-4s %-10s %10s %7s %10s %10s" net direction centre_um width from_um to_um]
foreach row [lsort -real -index 2 [lsort -index 0 $rows]] {
    puts $report [format "%-4s %-10s %10.3f %7.3f %10.3f %10.3f" {*}$row]
}
close $report

write_area_report $reports/final_area.txt $core_margin
set report [open $reports/final_checks.txt w]
puts $report "router markers $markers, of them $notch_markers at ports on the notch"
puts $report "wiring faults $wiring_faults"
puts $report "antenna violations $antennas"
puts $report "power grid faults [llength $grid_faults] [join [lrange $grid_faults 0 9] {; }]"
close $report
if {$markers > $notch_markers || $wiring_faults || $antennas || [llength $grid_faults]} {
    error "final checks fail: see $reports/final_checks.txt"
}
