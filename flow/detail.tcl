source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
read_sdc $::env(SDC_FILE)
read_extra_sdc

# each switching port meets a buffer of its own, which later repairs keep
keep_port_buffers
buffer_ports

# buffer_ports passes over scan_en, which the functional constraints hold constant, but it switches in shift
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name input_scan_en -net_name scan_en_buffered

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# placed timing at the slow corner, derates and uncertainty as constrained
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 > $reports/placed_paths.txt
report_checks -path_delay max -group_path_count 40 -format end -digits 1 > $reports/placed_ends.txt
report_worst_slack -max -digits 1 > $reports/placed_slack.txt
report_tns -max -digits 1 >> $reports/placed_slack.txt
report_design_area >> $reports/placed_slack.txt

write_area_report $::env(REPORTS_DIR)/placed_area.txt $core_margin

# congestion by a global route of the placement, which is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt
