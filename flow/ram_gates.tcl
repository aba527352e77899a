source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

# rows by height, and what is placed in them already (taps and spares)
array set row_segments {}
foreach row [$block getRows] {
    lappend row_segments([[$row getBBox] yMin]) $row
}
set row_bottoms [lsort -integer [array names row_segments]]
set row_height [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
array set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_row {bottom left right} {
    set inside 0
    foreach row $::row_segments($bottom) {
        set box [$row getBBox]
        if {$left >= [$box xMin] && $right <= [$box xMax]} {
            set inside $row
        }
    }
    if {$inside == 0} {
        return ""
    }
    if {[info exists ::occupied($bottom)]} {
        foreach span $::occupied($bottom) {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                return ""
            }
        }
    }
    return $inside
}

# each RAM's gate on the nearest free sites outside the macro's halo, level with its clock pin, so that the
# one-sink net to the pin stays a few microns long
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_gate_cell} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set pin $iterm
        }
    }
    if {$pin eq ""} {
        error "ram gates: [$inst getName] drives no macro"
    }
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set target [expr {[$macro xMin] - $halo - $width}]
        set direction -1
    } else {
        set target [expr {[$macro xMax] + $halo}]
        set direction 1
    }
    set candidates {}
    foreach bottom $row_bottoms {
        lappend candidates [list $bottom [expr {abs($bottom + $row_height / 2 - $pin_y)}]]
    }
    set spot ""
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 15] {
        set bottom [lindex $candidate 0]
        for {set step 0} {$step < 200 && $spot eq ""} {incr step} {
            set left [expr {$target + $direction * $step * $site}]
            set left [expr {$left - ($left % $site)}]
            set row [free_row $bottom $left [expr {$left + $width}]]
            if {$row ne ""} {
                set left [expr {$left + (([[$row getBBox] xMin] - $left) % $site)}]
                if {[free_row $bottom $left [expr {$left + $width}]] ne ""} {
                    set spot [list $left $bottom [$row getOrient]]
                }
            }
        }
        if {$spot ne ""} {
            break
        }
    }
    if {$spot eq ""} {
        error "ram gates: no room for [$inst getName] beside its macro"
    }
    lassign $spot left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    lappend occupied($bottom) [list $left [expr {$left + $width}]]
    puts [format "ram gates: %s at %.3f %.3f, %.2f um from its pin" [$inst getName] [expr {$left / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {(abs($left + $width / 2 - $pin_x) + abs($bottom + $row_height / 2 - $pin_y)) / double($dbu)}]]
    incr gates
}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
if {$gates != $macros} {
    error "ram gates: $gates gates placed, expected one for each of the $macros macros"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
