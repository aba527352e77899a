source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
read_sdc $::env(SDC_FILE)
read_extra_sdc
set reports $::env(REPORTS_DIR)

set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement

# the tree builder takes the RAM clock pins as sinks of the register tree and balances them with the
# flops, so they stay connected; the report below lists their arrivals beside the registers' mean
build_clock_tree -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $reports/cts.txt

# port budgets count from the tree's mean arrival once it stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
estimate_parasitics -placement
write_timing_summary $reports/cts_before_repair.txt cts

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

write_timing_summary $reports/cts_timing.txt cts
write_clock_arrivals $reports/cts_clocks.txt
write_path_reports $reports/cts 3
write_area_report $reports/cts_area.txt $core_margin
