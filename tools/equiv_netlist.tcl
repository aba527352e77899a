source flow/settings.tcl
read_db $::env(INPUT_DB)

# tap cells have no logic pins and no library function
write_verilog -remove_cells $tap_master $::env(NETLIST_FILE)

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
write_verilog -remove_cells $tap_master $::env(CHECK_NETLIST_FILE)
