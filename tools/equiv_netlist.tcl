source flow/settings.tcl
if {[info exists ::env(NETLIST_VERILOG)] && $::env(NETLIST_VERILOG) ne ""} {
    # a synthesized netlist in place of a database
    foreach lef $lef_files {
        read_lef $lef
    }
    read_verilog $::env(NETLIST_VERILOG)
    link_design $::env(DESIGN_TOP)
} else {
    read_db $::env(INPUT_DB)
}

# tap cells have no logic pins and no library function
set removed $tap_master
write_verilog -remove_cells $removed $::env(NETLIST_FILE)

# scan outputs off the copy that is checked
set block [ord::get_db_block]
set scan_outputs 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr scan_outputs
    }
}
if {$scan_outputs == 0} {
    error "the design has no scan_out port"
}
write_verilog -remove_cells $removed $::env(CHECK_NETLIST_FILE)
