source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
read_extra_sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints: every endpoint timed, every input and output delayed, every register clocked
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    lappend faults "check_setup:\n$setup_report"
}
with_output_to_variable unconstrained { report_checks -unconstrained -path_delay max -format end -group_path_count 5 }
if {[regexp -line {\(unconstrained\)|^\s*unconstrained} $unconstrained]} {
    lappend faults "unconstrained paths:\n$unconstrained"
}

# macros: fixed, R0 or MY, inside the core of the L, rows' grid, apart unless back to back, off M4 pin edges
set die [$block getDieArea]
set half_width [expr {[$die xMax] / 2}]
set half_height [expr {[$die yMax] / 2}]
set margin [expr {round($core_margin * $dbu)}]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is turned [$inst getOrient]"
    }
    set inside_low [expr {[$box xMin] >= $margin && [$box yMin] >= $margin && [$box xMax] <= [$die xMax] - $margin
                          && [$box yMax] <= $half_height - $margin}]
    set inside_high [expr {[$box xMin] >= $margin && [$box yMin] >= $margin && [$box xMax] <= $half_width - $margin
                           && [$box yMax] <= [$die yMax] - $margin}]
    if {!$inside_low && !$inside_high} {
        lappend faults "$name lies outside the core of the L"
    }
    if {([$box yMin] - [lindex $row_origin 1]) % $row_height} {
        lappend faults "$name is off the row grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set near [$other getBBox]
        set gap_x [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
        set gap_y [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        set abutted [expr {$gap_x == 0 && $gap_y < 0 && [$box yMin] == [$near yMin]}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend faults "$name overlaps [$other getName]"
        } elseif {!$abutted && max($gap_x, $gap_y) < round(2 * $macro_halo * $dbu)} {
            lappend faults "$name and [$other getName] are [expr {max($gap_x, $gap_y) / double($dbu)}] um apart"
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "M4"} continue
            foreach inst $macros {
                set box [$inst getBBox]
                set keepout [expr {round($pin_keepout * $dbu)}]
                if {[$shape xMax] > [$box xMin] - $keepout && [$shape xMin] < [$box xMax] + $keepout
                    && [$shape yMax] > [$box yMin] - $keepout && [$shape yMin] < [$box yMax] + $keepout} {
                    lappend faults "[$inst getName] is within $pin_keepout um of the M4 pin [$term getName]"
                }
            }
        }
    }
}

# supplies: every supply pin on its net, and the grid whole; cells are not legal yet, so the grid is
# checked as at the floorplan
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} grid_error]} {
        lappend faults "check_power_grid $net: $grid_error"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "FAULT: $fault"
    }
    error "[llength $faults] faults on [file tail $::env(INPUT_DB)] with [file tail $::env(SDC_FILE)]"
}
puts "checked [file tail $::env(INPUT_DB)] with [file tail $::env(SDC_FILE)]: [llength $macros] macros, no faults"
