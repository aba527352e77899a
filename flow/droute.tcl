source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
set reports $::env(REPORTS_DIR)

# a route that does not close within the limit stops with its violations left, and the check below fails it
route_in_detail $reports/droute_drc.rpt $droute_time_limit
lassign [route_markers $reports/droute_drc_check.rpt] markers notch_markers
set wiring_faults [wiring_faults]

# the database and DEF before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_summary $reports/droute_timing.txt droute
write_path_reports $reports/droute 3
set report [open $reports/droute_checks.txt w]
puts $report "router markers $markers, of them $notch_markers at ports on the notch"
puts $report "wiring faults $wiring_faults"
close $report
if {$markers > $notch_markers || $wiring_faults > 0} {
    error "routing ends with [expr {$markers - $notch_markers}] router markers and $wiring_faults wiring faults"
}
