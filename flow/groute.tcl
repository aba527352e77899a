source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
set reports $::env(REPORTS_DIR)

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_summary $reports/groute_before_repair.txt groute

# repair on the routes' parasitics; the routes follow the changed cells incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin

# spare setup slack goes back to RVT and smaller cells, down to the routed margin, ahead of the hold repair
if {$recover_power_percent > 0} {
    repair_timing -recover_power $recover_power_percent -setup_margin $routed_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion_final.rpt
estimate_parasitics -global_routing

# the kit has no antenna rules, so there is nothing to repair unless this check finds some
if {[check_antennas -report_file $reports/groute_antennas.txt]} {
    error "antenna violations on the global routes: see $reports/groute_antennas.txt"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_guides [file rootname $::env(OUTPUT_DB)].guide

write_timing_summary $reports/groute_timing.txt groute
write_path_reports $reports/groute 3
