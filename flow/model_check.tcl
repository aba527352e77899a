set timing_corner $::env(TIMING_CORNERS)
set side $::env(SIDE)

set port_groups {
    arr_in     from {arr_valid[*] arr_pointer[*] arr_group[*]}
    arr_ready  to   {arr_ready[*]}
    deq        to   {deq_valid[*] deq_last[*] deq_error[*] deq_pointer[*]}
    xbar       to   {xbar_valid[*] xbar_input[*]}
    ctl_in     from {ctl_req ctl_write ctl_addr[*] ctl_wdata[*]}
    ctl_out    to   {ctl_ack ctl_rdata[*]}
    core_rst_n from core_rst_n
    cfg_rst_n  from cfg_rst_n
    scan_in    from {scan_in[*]}
    scan_out   to   {scan_out[*]}
}

# block: the routed layout with its parasitics and the functional constraints, as the reports time it
if {$side eq "block"} {
    source [file join [file dirname [info script]] setup.tcl]
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_extra_sdc
    read_spef $::env(SPEF_FILE)

    # the register whose clock the port budgets count from, early and late
    set references {}
    foreach {clock words} [list core_clk $core_outside cfg_clk $cfg_outside] {
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "the budgets of $clock have no reference pin"
        }
        with_output_to_variable text [list report_arrival -digits 3 [lindex $words $at+1]]
        if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
            error "no rising arrival of $clock at its reference pin"
        }
        lappend references $clock $early $late
    }

# parent: one model of the block, its arcs timed against the same reference register
} else {
    source [file join [file dirname [info script]] settings.tcl]
    foreach file [dict get $liberty_files $timing_corner] {
        read_liberty $file
    }
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(PARENT_NETLIST)
    link_design mcs_parent

    set references {}
    set stream [open $::env(BLOCK_TABLE)]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "reference" && [lindex $line 1] ne "clock"} {
            lassign $line - clock early late
            set [string map {_clk {}} $clock]_early $early
            set [string map {_clk {}} $clock]_late $late
            lappend references $clock $early $late
        }
    }
    close $stream
    if {[llength $references] != 6} {
        error "$::env(BLOCK_TABLE) gives no reference arrival of both clocks"
    }
    set core_period $::env(CORE_PERIOD)
    read_sdc $::env(PARENT_SDC)
}

# worst slack of each group less the reconvergence credit, which the block takes between the reference
# register and the launching one, and which a model cannot see
set table [open $::env(OUTPUT_TABLE) w]
puts $table "side $side"
puts $table "corner $timing_corner"
puts $table [format "%-10s %-10s %9s %9s" reference clock early late]
foreach {clock early late} $references {
    puts $table [format "%-10s %-10s %9.3f %9.3f" reference $clock $early $late]
}
puts $table [format "%-10s %-10s %9s %9s" group name setup hold]
foreach {group direction ports} $port_groups {
    set worst {}
    foreach check {max min} {
        set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $check \
                      -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "no $check path $direction the $group ports"
        }
        set slacks [lmap end $ends {
            expr {[sta::time_sta_ui [$end slack]] - abs([sta::time_sta_ui [$end check_crpr]])}
        }]
        lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts $table [format "%-10s %-10s %9.3f %9.3f" group $group {*}$worst]
}
close $table
