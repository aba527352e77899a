source flow/settings.tcl

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

set job [open $::env(JOB_FILE) w]
puts $job "input_paths:"
puts $job "  - [quoted [list $::env(REFERENCE_FILE) $::env(REFERENCE_FILE).boxes]]"
puts $job "  - [quoted [list $::env(CHECK_NETLIST_FILE) $::env(REFERENCE_FILE).boxes]]"
puts $job "verilog_design1_top: '$::env(DESIGN_TOP)'"
puts $job "verilog_design2_top: '$::env(DESIGN_TOP)'"
puts $job "liberty_files: [quoted [lmap file [dict get $liberty_files slow] {file normalize $file}]]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "no_guess: true"

# with two clocks the guard against glitches and crossings must be off; the crossings are left to timing
puts $job "clock: [quoted {core_clk cfg_clk}]"
puts $job "control_rule: off"

# shift held off, so that each scan flop takes its functional input
puts $job "constants: {scan_en: 0}"

puts $job "hints: [quoted [list $::env(HINTS_DIR)]]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_SECONDS)"
puts $job "report_json: 'report.json'"
close $job
