source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach lef $lef_files {
    read_lef $lef
}
foreach liberty [dict get $liberty_files slow] {
    read_liberty $liberty
}
set_dont_use $synthesis_dont_use_cells

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) -parameter QUEUES=$::env(QUEUES) $::env(RTL_FILES)
link_design

# instantiated clock gates stay even where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
if {[info exists ::env(EXTRA_SDC_FILES)]} {
    foreach file $::env(EXTRA_SDC_FILES) {
        read_sdc -read_dir /opt/signoff $file
    }
}

synthesize -stages [file join [file dirname $::env(SYNTH_NETLIST)] synth_stages]

set reports $::env(REPORTS_DIR)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat $::env(SYNTH_NETLIST)
