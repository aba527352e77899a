source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
set output $::env(OUTPUT_REPORT)
set stem [file rootname $output]

# the SPEF again after the constraints, whose loads are timed wrongly until it is read anew
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_extra_sdc
read_spef $::env(SPEF_FILE)

write_timing_summary $output $::env(MODE)
report_clock_latency -digits 1 >> $output
report_clock_skew -setup -digits 1 >> $output
report_clock_skew -hold -digits 1 >> $output
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $output
report_check_types -min_pulse_width -min_period -clock_gating_setup -clock_gating_hold -violators -digits 1 >> $output
write_path_reports ${stem} 5

# insertion, skew and clock-pin slew of both clocks
set ::clock_report_file ${stem}_clocks.txt
source scripts/clock_report.tcl

# clock arrivals, power and static drop in the functional mode; the drop is fed along the M9 straps here,
# while sign-off feeds it at the bumps
if {$::env(MODE) eq "func"} {
    write_clock_arrivals ${stem}_arrivals.txt
    report_power > ${stem}_power.txt
    foreach net {VDD VSS} {
        with_output_to_variable text [list analyze_power_grid -net $net -source_type STRAPS]
        set stream [open ${stem}_power.txt a]
        puts $stream $text
        close $stream
    }
}
