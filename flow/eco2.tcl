source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {stem} {
    foreach corner $::timing_corners {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics [file rootname $::env(INPUT_DB)]

# registers by their RTL names; a missing one stops the stage
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [string map {\\ {}} [$inst getName]] -> register]} {
        dict set registers $register $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco2: no register $name in the layout"
    }
    return [dict get $::registers $name]
}
proc inverted_output {name} {
    return [[[register $name] findITerm QN] getNet]
}
proc core {name} {
    return u_control.u_core.$name
}
proc ready_register {input} {
    return g_copy\[[expr {$input / 8}]\].u_classifier.g_input\[[expr {$input % 8}]\].ready
}

# the clock of the new registers in the reference netlist: each must hang on the core_clk port itself
set reference [open $::env(REFERENCE_NETLIST)]
set text [read $reference]
close $reference
set reference_flops 0
foreach {match name clock} [regexp -all -inline {\\(u_control\.u_core\.input_disable\[\d+\]\S*)\s*\([^;]*?\.CLK\(([^)]*)\)} $text] {
    if {$clock ne "core_clk"} {
        error "eco2: reference register $name is clocked by $clock, not by the ungated core_clk"
    }
    incr reference_flops
}
if {$reference_flops != 16} {
    error "eco2: the reference netlist has $reference_flops input_disable registers, not 16"
}

# spares as built: by kind, unused while every input is on a spare tie cell
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]] &&
                  [string match spare_* [[$driver getInst] getName]]}]
}
array set spare_pool {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+|cfg)_(ff|inv|nand2|nor2|and2|or2|ao21|oa21|xor2|buf|tie)(\d+)$} [$inst getName] -> cluster kind index]} {
        continue
    }
    if {$kind eq "tie"} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "ff" && $pin ne "D"} {
            continue
        }
        if {![tie_net [$iterm getNet]]} {
            set free 0
        }
    }
    if {$free} {
        lappend spare_pool($kind) $inst
    }
}
foreach kind [lsort [array names spare_pool]] {
    puts "eco2: [llength $spare_pool($kind)] unused spares of kind $kind"
}

# clock root of a flop through buffers, inverters and clock gates: root port, inversions, gates
proc clock_root {iterm} {
    set inverted 0
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list open 0 0]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted $gated]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list undriven 0 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
            set gated 1
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set iterm [$inst getFirstInput]
            if {[regexp {^(INV|CKINV)} $master]} {
                set inverted [expr {1 - $inverted}]
            }
        } else {
            return [list $master $inverted $gated]
        }
    }
    return [list deep $inverted $gated]
}

# the nearest unused spare of a kind to a point; a flop only among the ungated sinks of its clock, and only in a
# cluster that still has the kinds its own logic takes
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc anchor_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc cluster_of {inst} {
    regexp {^(spare_(?:c\d+|cfg))_} [$inst getName] -> cluster
    return $cluster
}
proc cluster_has {cluster kinds} {
    foreach kind $kinds {
        set found 0
        foreach inst $::spare_pool($kind) {
            if {[cluster_of $inst] eq $cluster} {
                set found 1
                break
            }
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}
proc take_spare {kind anchor {clock ""} {beside {}}} {
    lassign $anchor x y
    set best ""
    foreach inst $::spare_pool($kind) {
        if {$clock ne "" && [lrange [clock_root [$inst findITerm CLK]] 0 2] ne [list $clock 0 0]} {
            continue
        }
        if {[llength $beside] && ![cluster_has [cluster_of $inst] $beside]} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no unused spare of kind $kind[expr {$clock ne "" ? " on the ungated $clock tree" : ""}] is left"
    }
    set index [lsearch -exact $::spare_pool($kind) $best]
    set ::spare_pool($kind) [lreplace $::spare_pool($kind) $index $index]
    return $best
}

# places, masters and connections of every cell before the edits
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set cells_before [layout_state]
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# timing of the changed ends before the edits
set changed_registers {}
for {set input 0} {$input < 16} {incr input} {
    lappend changed_registers [ready_register $input] [core core_rdata\[$input\]]
}
set changed_pins {}
foreach name $changed_registers {
    lappend changed_pins [get_pins -of_objects [get_cells [[register $name] getName]] -filter "lib_pin_name == D"]
}
write_timing_summary $reports/eco2_before.txt eco2
report_checks -path_delay min_max -to $changed_pins -group_path_count 4 -format full -digits 1 > $reports/eco2_paths_before.txt

global_route -start_incremental

# spares and their tie nets are don't-touch as built, so that repairs leave them; the ECO lifts that on each
# spare it uses
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
}

# a function on a spare: inputs off the tie onto their nets, the output onto a new net; returns the output net
set spare_map {}
proc use_spare {function kind inputs anchor} {
    if {[dict exists $::reserved $function]} {
        set inst [dict get $::reserved $function]
    } else {
        set inst [take_spare $kind $anchor]
    }
    release $inst
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} {
            error "eco2: $function leaves input [[$iterm getMTerm] getName] of [$inst getName] on its tie"
        }
    }
    set output [odb::dbNet_create $::block eco2_$function]
    [$inst findITerm Y] connect $output
    lappend ::spare_map [list $function $inst ""]
    return $output
}

# a gate between a register's old next state (OLD among the inputs) and its D pin
proc patch_next_state {register function kind inputs} {
    set flop [register $register]
    set pin [$flop findITerm D]
    set old [$pin getNet]
    $pin disconnect
    set output [use_spare $function $kind [string map [list OLD $old] $inputs] [centre $flop]]
    $pin connect $output
}

# spares for the gates on the layout's own paths, nearest their registers, once the decode has its own
set reserved {}
proc reserve {function kinds anchor} {
    lassign $anchor x y
    set best ""
    foreach kind $kinds {
        set inst [take_spare $kind $anchor]
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            if {$best ne ""} {
                lappend ::spare_pool($best_kind) $best
            }
            set best $inst
            set best_kind $kind
            set best_distance $distance
        } else {
            lappend ::spare_pool($kind) $inst
        }
    }
    dict set ::reserved $function $best
}

# pins in which a cell's function is a factor: with the pin low the output is low whatever the others are
proc factor_pins {inst} {
    set master [[$inst getMaster] getName]
    set library_cell [lindex [get_lib_cells */$master] 0]
    set function [get_property [get_lib_pins [get_full_name $library_cell]/Y] function]
    set pins [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9]*} $function]]
    set expression [string map {* && + ||} $function]
    foreach pin $pins {
        set expression [regsub -all "\\m$pin\\M" $expression "\$value($pin)"]
    }
    set factors {}
    foreach pin $pins {
        set factor 1
        set others [lsearch -all -inline -not -exact $pins $pin]
        for {set word 0} {$word < (1 << [llength $others])} {incr word} {
            array unset value
            set value($pin) 0
            foreach other $others bit [lsearch -all $others *] {
                set value($other) [expr {($word >> $bit) & 1}]
            }
            if {[expr $expression]} {
                set factor 0
                break
            }
        }
        if {$factor} {
            lappend factors $pin
        }
    }
    return $factors
}

# where ready's gate goes: on the factor pin with the most setup slack of the cell that drives ready alone,
# through hold buffers, off the path through full_next; the D pin where no such cell is
proc ready_gate_pin {input} {
    set flop [register [ready_register $input]]
    set d [$flop findITerm D]
    set net [$d getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            return $d
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst getFirstInput] getNet]
    }
    set best $d
    set best_slack ""
    foreach pin [factor_pins $inst] {
        set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
        if {$best_slack eq "" || $slack > $best_slack} {
            set best [$inst findITerm $pin]
            set best_slack $slack
        }
    }
    return $best
}

# a gate between a pin and its old net (OLD among the inputs)
proc patch_pin {pin function kind inputs} {
    set old [$pin getNet]
    $pin disconnect
    set output [use_spare $function $kind [string map [list OLD $old] $inputs] [centre [$pin getInst]]]
    $pin connect $output
}

# the reset net with a load nearest a point, from the tree behind core_rst_n (0: the port's polarity)
set reset_tree {}
set front [list [[$block findBTerm core_rst_n] getNet] 0]
while {[llength $front]} {
    set front [lassign $front net polarity]
    if {[dict exists $reset_tree [$net getName]]} continue
    dict set reset_tree [$net getName] [list $net $polarity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set flip 0
        } elseif {[regexp {^INV} $master]} {
            set flip 1
        } else {
            continue
        }
        lappend front [[[$iterm getInst] findITerm Y] getNet] [expr {$polarity ^ $flip}]
    }
}
proc reset_near {anchor} {
    lassign $anchor x y
    set best ""
    foreach {name entry} $::reset_tree {
        lassign $entry net polarity
        if {$polarity != 0 || [llength [$net getITerms]] > 32} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no reset net of the port's polarity"
    }
    return $best
}

# decode of 0x406 and 0x407 from the access registers' inverted outputs, beside them
proc address_n {bit} {
    return [inverted_output [core access_addr\[$bit\]]]
}
set access [list]
for {set bit 0} {$bit < 12} {incr bit} {
    lappend access [register [core access_addr\[$bit\]]]
}
set decode_anchor [anchor_of $access]

# the address bits whose outputs have the least setup slack take the nearest gates, since each new load
# lengthens a net of the layout's own paths
proc output_slack {bit} {
    return [get_property [get_pins [[register [core access_addr\[$bit\]]] getName]/QN] slack_max]
}
set page_bits {}
foreach bit {11 9 8 7 6 5 4 3} {
    lappend page_bits [list $bit [output_slack $bit]]
}
set page_bits [lsort -real -index 1 $page_bits]
foreach pair {0 1 2 3} {
    set first [lindex $page_bits [expr {2 * $pair}] 0]
    set second [lindex $page_bits [expr {2 * $pair + 1}] 0]
    set page_$pair [use_spare page_$pair nand2 [list A [address_n $first] B [address_n $second]] $decode_anchor]
}
set page_high [use_spare page_high nor2 [list A $page_0 B $page_1] $decode_anchor]
set page_low [use_spare page_low nor2 [list A $page_2 B $page_3] $decode_anchor]
set page_n [use_spare page_n nand2 [list A $page_high B $page_low] $decode_anchor]
set ones [use_spare address_10_2 nor2 [list A [address_n 10] B [address_n 2]] $decode_anchor]
set address_0 [use_spare address_0 inv [list A [address_n 0]] $decode_anchor]
set low_7 [use_spare address_1_0 nor2 [list A [address_n 1] B [address_n 0]] $decode_anchor]
set low_6 [use_spare address_1_not_0 nor2 [list A [address_n 1] B $address_0] $decode_anchor]
set slot_7_n [use_spare slot_7_n nand2 [list A $ones B $low_7] $decode_anchor]
set slot_6_n [use_spare slot_6_n nand2 [list A $ones B $low_6] $decode_anchor]
set hit_7 [use_spare hit_7 nor2 [list A $page_n B $slot_7_n] $decode_anchor]
set hit_6 [use_spare hit_6 nor2 [list A $page_n B $slot_6_n] $decode_anchor]

# the write of 0x407 in the executing cycle; low, it selects the register's own value
set write_anchor [centre [register [core access_write]]]
set executing_write [use_spare executing_write nor2 [list A [inverted_output [core executing]] \
                                                        B [inverted_output [core access_write]]] $write_anchor]
set write_7_n [use_spare write_7_n nand2 [list A $hit_7 B $executing_write] $write_anchor]

# reads of 0x406 and 0x407 outside a table access
set table_idle [inverted_output [core table_busy]]
set read_anchor [anchor_of [list [register [core core_rdata\[0\]]] [register [core core_rdata\[15\]]]]]
set read_7_n [use_spare read_7_n nand2 [list A $hit_7 B $table_idle] $read_anchor]
set read_6 [use_spare read_6 and2 [list A $hit_6 B $table_idle] $read_anchor]

# the gates on ready and on the read data, nearest their registers; ready's AND takes an OA21 with both A
# inputs on one net as well
set ready_pins {}
for {set input 0} {$input < 16} {incr input} {
    set pin [ready_gate_pin $input]
    dict set ready_pins $input $pin
    reserve ready_$input {and2 oa21} [centre [$pin getInst]]
}
for {set input 0} {$input < 16} {incr input} {
    set anchor [centre [register [core core_rdata\[$input\]]]]
    reserve rdata_$input or2 $anchor
    reserve read_bit_$input nor2 $anchor
}
reserve revision_8 or2 [centre [register [core core_rdata\[8\]]]]

# INPUT_DISABLE: a spare flop of the ungated core_clk tree each, nearest its write data bit in a cluster that
# holds its next-state gates; the core reset comes in at the last gate, from the reset net nearest the flop
for {set input 0} {$input < 16} {incr input} {
    set wdata [register [core access_wdata\[$input\]]]
    set flop [take_spare ff [centre $wdata] core_clk {inv nor2 ao21 and2}]
    release $flop
    lassign [clock_root [$flop findITerm CLK]] root inverted gated
    if {$root ne "core_clk" || $inverted || $gated} {
        error "eco2: spare flop [$flop getName] is on $root (inverted $inverted, gated $gated), not the ungated core_clk"
    }
    lappend spare_map [list input_disable_$input $flop core_clk]
    set disabled_n [[$flop findITerm QN] getNet]
    set flop_anchor [centre $flop]

    set disabled [use_spare disabled_$input inv [list A $disabled_n] $flop_anchor]
    set load [use_spare load_$input nor2 [list A $write_7_n B [inverted_output [core access_wdata\[$input\]]]] $flop_anchor]
    set select [use_spare select_$input ao21 [list A1 $write_7_n A2 $disabled B $load] $flop_anchor]
    set next [use_spare next_$input and2 [list A $select B [reset_near $flop_anchor]] $flop_anchor]
    set d [$flop findITerm D]
    $d disconnect
    $d connect $next

    set pin [dict get $ready_pins $input]
    if {[regexp {^OA21} [[[dict get $reserved ready_$input] getMaster] getName]]} {
        patch_pin $pin ready_$input oa21 [list A1 $disabled_n A2 $disabled_n B OLD]
    } else {
        patch_pin $pin ready_$input and2 [list A OLD B $disabled_n]
    }

    set bit [use_spare read_bit_$input nor2 [list A $read_7_n B $disabled_n] [centre [register [core core_rdata\[$input\]]]]]
    if {$input == 8} {
        patch_next_state [core core_rdata\[8\]] revision_8 or2 [list A OLD B $read_6]
    }
    patch_next_state [core core_rdata\[$input\]] rdata_$input or2 [list A OLD B $bit]
}

# a long or wide new net gets spare buffers: its loads by groups of a grid square, a buffer at each group that
# lies beyond the reach, and one beside the driver while the driver still sees too wide a net
proc net_span {net} {
    set x0 ""
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        if {$x0 eq ""} {
            lassign [list $x $x $y $y] x0 x1 y0 y1
        }
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}
# a buffer from spares within reach: a spare buffer, or an AND2 or OR2 with both inputs on the net
proc use_buffer {function net anchor} {
    lassign $anchor x y
    set best ""
    foreach kind {buf and2 or2} {
        foreach inst $::spare_pool($kind) {
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $::spare_buffer_near * $::dbu && ($best eq "" || $distance < $best_distance)} {
                set best $inst
                set best_kind $kind
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        puts "eco2: no spare to buffer $function within $::spare_buffer_near um"
        return ""
    }
    dict set ::reserved $function $best
    set index [lsearch -exact $::spare_pool($best_kind) $best]
    set ::spare_pool($best_kind) [lreplace $::spare_pool($best_kind) $index $index]
    if {$best_kind eq "buf"} {
        return [use_spare $function buf [list A $net] $anchor]
    }
    return [use_spare $function $best_kind [list A $net B $net] $anchor]
}
proc buffer_net {net name {level 0}} {
    set driver [$net getFirstOutput]
    set source [centre [$driver getInst]]
    lassign $source x y
    set span [net_span $net]
    set pins [llength [$net getITerms]]
    if {$span <= $::spare_buffer_span && $pins <= $::spare_buffer_fanout} {
        return
    }
    puts [format "eco2: buffers for %s, %d pins over %.1f um" $name $pins $span]
    set square [expr {round($::spare_buffer_square * $::dbu)}]
    array set groups {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [centre [$iterm getInst]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $::spare_buffer_reach * $::dbu} continue
        lappend groups([expr {$load_x / $square}],[expr {$load_y / $square}]) $iterm
    }
    if {$level > 0 || [array size groups] == 1 || $pins <= $::spare_buffer_fanout} {
        # a long net of few pins: one buffer beside the driver
        set far {}
        foreach key [array names groups] {
            set far [concat $far $groups($key)]
        }
        set buffer [use_buffer buffer_${name}_$level $net $source]
        if {$buffer eq ""} {
            return
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $buffer
        }
        return
    }
    set index 0
    foreach key [lsort [array names groups]] {
        set insts {}
        foreach iterm $groups($key) {
            lappend insts [$iterm getInst]
        }
        set buffer [use_buffer buffer_${name}_${level}_$index $net [anchor_of $insts]]
        if {$buffer eq ""} {
            continue
        }
        foreach iterm $groups($key) {
            $iterm disconnect
            $iterm connect $buffer
        }
        incr index
    }
    buffer_net $net $name [expr {$level + 1}]
}
foreach entry $spare_map {
    lassign $entry function inst clock
    set output [expr {$clock ne "" ? [[$inst findITerm QN] getNet] : [[$inst findITerm Y] getNet]}]
    if {![string match buffer_* $function]} {
        buffer_net $output $function
    }
}
puts "eco2: [llength $spare_map] spares used"
dict for {input pin} $ready_pins {
    puts "eco2: ready gate of input $input on [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# nothing but connections may change: every cell, fill included, keeps its master, place and status
set cells_after [layout_state]
set changed {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    error "eco2: [llength $changed] cells added, removed, moved or resized: [lrange $changed 0 9]"
}

# new wires for every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "eco2: [llength $rerouted] nets to route again"
global_route -end_incremental
route_in_detail $reports/eco2_drc.rpt $droute_time_limit

lassign [route_markers $reports/eco2_drc_check.rpt] markers notch_markers
set wiring_faults [wiring_faults]
set antennas [check_antennas -report_file $reports/eco2_antennas.txt]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(OUTPUT_NETLIST)

set spef [file rootname $::env(OUTPUT_DB)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
write_timing_summary $reports/eco2_after.txt eco2
report_checks -path_delay min_max -to $changed_pins -group_path_count 4 -format full -digits 1 > $reports/eco2_paths_after.txt

# the map: each function, its spare, a flop's clock, and the farthest pin of its output net
set report [open $reports/eco2_map.txt w]
puts $report [format "%-22s %-26s %-6s %-8s %9s" function spare kind clock reach_um]
foreach entry $spare_map {
    lassign $entry function inst clock
    regexp {^spare_(?:c\d+|cfg)_(ff|inv|nand2|nor2|and2|or2|ao21|oa21|xor2|buf)\d+$} [$inst getName] -> kind
    set output [expr {$kind eq "ff" ? [[$inst findITerm QN] getNet] : [[$inst findITerm Y] getNet]}]
    lassign [centre $inst] x y
    set reach 0
    foreach iterm [$output getITerms] {
        lassign [centre [$iterm getInst]] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    puts $report [format "%-22s %-26s %-6s %-8s %9.1f" $function [$inst getName] $kind \
        [expr {$clock eq "" ? "-" : $clock}] [expr {$reach / double($dbu)}]]
}
puts $report ""
puts $report "spares used [llength $spare_map], cells added, removed, moved or resized 0"
puts $report "nets routed again [llength $rerouted]"
puts $report "router markers $markers, of them $notch_markers at ports on the notch"
puts $report "wiring faults $wiring_faults"
puts $report "antenna violations $antennas"
close $report
if {$markers > $notch_markers || $wiring_faults || $antennas} {
    error "eco2 checks fail: see $reports/eco2_map.txt"
}
