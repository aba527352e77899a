source [file join [file dirname [info script]] setup.tcl]

# the kit has one set of extraction rules; each corner still gets a file of its own
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
