source [file join [file dirname [info script]] setup.tcl]

filler_placement $filler_cells
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
