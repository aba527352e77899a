source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows by height, and what is placed in them already (taps)
array set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments([$box yMin]) $row
}
set row_bottoms [lsort -integer [array names row_segments]]
set row_height [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
array set occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
}

proc segment_at {bottom left right} {
    foreach row $::row_segments($bottom) {
        set box [$row getBBox]
        if {$left >= [$box xMin] && $right <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

proc stretch_free {bottom left right} {
    if {![info exists ::occupied($bottom)]} {
        return 1
    }
    foreach span $::occupied($bottom) {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# masters of a cluster split over two rows, the flops one to a row and the gates by width
proc cluster_rows {mix buffer_flavor} {
    set rows [list [list [list tie0 $::spare_tie]] [list [list tie1 $::spare_tie]]]
    set tie_width [[$::db findMaster $::spare_tie] getWidth]
    set widths [list $tie_width $tie_width]
    foreach {kind master count} $mix {
        if {$kind eq "buf"} {
            set master [regsub {_R$} $master _$buffer_flavor]
        }
        set width [[$::db findMaster $master] getWidth]
        for {set k 0} {$k < $count} {incr k} {
            if {$kind eq "ff"} {
                set side [expr {$k % 2}]
            } else {
                set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
            }
            lset rows $side [linsert [lindex $rows $side] end [list $kind$k $master]]
            lset widths $side [expr {[lindex $widths $side] + $width}]
        }
    }
    return [list $rows $widths]
}

# the nearest pair of rows, and start in them, where both halves of a cluster fit on free sites
proc find_place {x y widths} {
    set site [expr {round(0.054 * $::dbu)}]
    set width [expr {max([lindex $widths 0], [lindex $widths 1])}]
    set candidates {}
    foreach bottom [lrange $::row_bottoms 0 end-1] {
        lappend candidates [list $bottom [expr {abs($bottom + $::row_height - $y)}]]
    }
    foreach candidate [lsort -integer -index 1 $candidates] {
        set bottom [lindex $candidate 0]
        if {[lindex $candidate 1] > 40 * $::row_height} {
            break
        }
        set top [expr {$bottom + $::row_height}]
        if {![info exists ::row_segments($top)]} {
            continue
        }
        for {set step 0} {$step < 800} {incr step} {
            foreach direction {1 -1} {
                set left [expr {$x - $width / 2 + $direction * $step * $site}]
                set left [expr {$left - ($left % $site)}]
                set right [expr {$left + $width}]
                set lower [segment_at $bottom $left $right]
                set upper [segment_at $top $left $right]
                if {$lower eq "" || $upper eq ""} {
                    continue
                }
                set left [expr {$left + (([[$lower getBBox] xMin] - $left) % $site)}]
                set right [expr {$left + $width}]
                if {[segment_at $bottom $left $right] ne "" && [segment_at $top $left $right] ne "" &&
                    [stretch_free $bottom $left $right] && [stretch_free $top $left $right]} {
                    return [list $left $bottom]
                }
            }
        }
    }
    error "spares: no room for a cluster near ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

# nets the spare flops join
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create core [[$block findBTerm core_clk] getNet] cfg [[$block findBTerm cfg_clk] getNet]]

set sites [open $::env(SPARE_SITES)]
set placed 0
set flops 0
while {[gets $sites line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(spare_\w+) ([0-9.]+) ([0-9.]+) \S+ ([RL])$} $line -> cluster x_um y_um buffer_flavor]} {
        error "spares: cannot read the line '$line' of $::env(SPARE_SITES)"
    }
    set clock [expr {$cluster eq "spare_cfg" ? "cfg" : "core"}]
    set mix [expr {$clock eq "cfg" ? $spare_cfg_mix : $spare_mix}]
    lassign [cluster_rows $mix $buffer_flavor] rows widths
    set tie_width [[$db findMaster $spare_tie] getWidth]
    if {$clock eq "cfg"} {
        set rows [list [concat [lindex $rows 0] [lrange [lindex $rows 1] 1 end]] {}]
        set widths [list [expr {[lindex $widths 0] + [lindex $widths 1] - $tie_width}] 0]
    }
    lassign [find_place [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $widths] left bottom

    foreach half $rows side {0 1} {
        if {[llength $half] == 0} {
            continue
        }
        set row_bottom [expr {$bottom + $side * $row_height}]
        set orient [[lindex $row_segments($row_bottom) 0] getOrient]
        set tie_net ""
        set cursor $left
        foreach cell $half {
            lassign $cell part master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${cluster}_$part]
            $inst setOrient $orient
            $inst setLocation $cursor $row_bottom
            $inst setPlacementStatus LOCKED
            lappend occupied($row_bottom) [list $cursor [expr {$cursor + [$master getWidth]}]]
            set cursor [expr {$cursor + [$master getWidth]}]
            incr placed

            # inputs on the row's tie cell, outputs open; a flop keeps SE, CLK and an open SI for the chains
            if {[string match tie* $part]} {
                set tie_net [odb::dbNet_create $block ${cluster}_low[string range $part 3 end]]
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
                continue
            }
            if {[string match ff* $part]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                incr flops
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
        }
        if {$tie_net ne ""} {
            $tie_net setDoNotTouch 1
        }
    }
}
close $sites

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "spares: $placed cells placed, $flops of them flops"
write_area_report $::env(REPORTS_DIR)/spares.txt $core_margin

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
