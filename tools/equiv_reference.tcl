source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach liberty [dict get $liberty_files slow] {
    read_liberty $liberty
}
read_rtl -top $::env(DESIGN_TOP) -parameter QUEUES=$::env(QUEUES) $::env(RTL_FILES)

# the scan chains exist only in the layout, so their outputs are compared on neither side
remove_ports scan_out

write_reference -findings $::env(REFERENCE_FILE).findings $::env(REFERENCE_FILE)
