source [file join [file dirname [info script]] setup.tcl]

# leakage of one corner's libraries; it does not depend on activity or wires
read_sdc $::env(SDC_FILE)
read_extra_sdc
report_power -digits 4 > $::env(OUTPUT_REPORT)
