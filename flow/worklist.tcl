source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]

# a routed database timed under another set of constraints: every setup endpoint below zero with its worst
# path, and the summary line of the corner
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
read_spef $::env(SPEF_FILE)
write_timing_summary $::env(OUTPUT_REPORT) worklist
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format json \
    > $::env(OUTPUT_JSON)
