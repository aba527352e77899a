set block [ord::get_db_block]
set db [ord::get_db]

if {[info exists ::scan_chain_report]} {
  set chain_report $::scan_chain_report
} elseif {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set chain_report $::env(SCAN_CHAIN_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set chain_report $::env(REPORTS_DIR)/scan_chains.txt
} else {
  error "scan_stitch: set SCAN_CHAIN_REPORT or REPORTS_DIR for the chain report"
}
set core_chains 16
set balance_limit 4
set output_buffer_master BUFx2_ASAP7_75t_R

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL"} {
  error "scan_stitch: scan_en is missing or drives nothing"
}
set scan_enable_net [$scan_enable_port getNet]

# scan_en through buffers, and through inverters in pairs, which the placer's timing repair may put on it
proc scan_on_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    if {!$inverted && [info exists ::scan_enable_nets([$net getName])]} {
      return 1
    }
    if {[$net getBTermCount] > 0} {
      return [expr {!$inverted && [[$net get1stBTerm] getName] == "scan_en"}]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CKINVDC|INV)} $master_name]} {
      set inverted [expr {1 - $inverted}]
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return 0
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return 0
}
array unset ::scan_enable_nets
set ::scan_enable_nets([$scan_enable_net getName]) 1

# clock gates on scan_en
set clock_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  incr clock_gates
  set net [[$inst findITerm SE] getNet]
  if {![scan_on_enable $net]} {
    error "scan_stitch: clock gate [$inst getName] has SE off scan_en"
  }
  set ::scan_enable_nets([$net getName]) 1
}

# clock root of a pin
proc scan_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      error "scan_stitch: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
    }
    if {[info exists ::scan_clock_roots([$net getName])]} {
      set root $::scan_clock_roots([$net getName])
      return [list [lindex $root 0] [expr {([lindex $root 1] + $inverted) % 2}]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$inst getFirstInput]
      if {[regexp {^(INV|CKINV)} $master_name]} {
        set inverted [expr {1 - $inverted}]
      }
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master_name"
    }
  }
  error "scan_stitch: clock path of [[$iterm getInst] getName] is too deep"
}

# scan flops, their clocks and places
array unset ::scan_clock_roots
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx[1-4]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "scan_stitch: scan flop $name is not placed"
  }
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    error "scan_stitch: scan flop $name has SI connected already"
  }
  set se_net [[$inst findITerm SE] getNet]
  if {![scan_on_enable $se_net]} {
    error "scan_stitch: scan flop $name has SE off scan_en"
  }
  set ::scan_enable_nets([$se_net getName]) 1
  set clock_iterm [$inst findITerm CLK]
  set root [scan_clock_root $clock_iterm]
  set ::scan_clock_roots([[$clock_iterm getNet] getName]) $root
  if {[lindex $root 1]} {
    error "scan_stitch: scan flop $name is clocked by an inverted [lindex $root 0]"
  }
  set box [$inst getBBox]
  set flop_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set flop_clock($name) [lindex $root 0]
  lappend flops $name
}
if {[llength $flops] == 0} {
  error "scan_stitch: the design has no scan flops"
}

set core_flops {}
set cfg_flops {}
foreach name $flops {
  switch -- $flop_clock($name) {
    core_clk { lappend core_flops $name }
    cfg_clk { lappend cfg_flops $name }
    default { error "scan_stitch: scan flop $name is clocked by $flop_clock($name)" }
  }
}
if {[llength $core_flops] < $core_chains || [llength $cfg_flops] == 0} {
  error "scan_stitch: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk flops are too few for the chains"
}
foreach name $cfg_flops {
  if {![string match "u_control.*" $name]} {
    puts "scan_stitch: warning: cfg_clk flop $name is outside u_control"
  }
}

# keep each synchronizer in one piece, first stage ahead of the second, so that no chain ends on a first stage
foreach name $flops {
  if {[regexp {^(.*)\.q(\$|\[|\\|_reg|$)} $name -> path]} {
    lappend second_stage($path) $name
  }
}
set units {}
set paired [dict create]
set sync_count 0
foreach name $flops {
  if {![regexp {^(.*)\.stage_1(\$|\[|\\|_reg|$)} $name -> path]} {
    continue
  }
  if {![info exists second_stage($path)] || [llength $second_stage($path)] != 1} {
    error "scan_stitch: synchronizer first stage $name has no single second stage"
  }
  set second [lindex $second_stage($path) 0]
  if {$flop_clock($second) != $flop_clock($name)} {
    error "scan_stitch: synchronizer stages $name and $second have different clocks"
  }
  lappend units [list $name $second]
  dict set paired $name 1
  dict set paired $second 1
  set first_stage($name) 1
  incr sync_count
}
foreach name $flops {
  if {![dict exists $paired $name]} {
    lappend units [list $name]
  }
}

# unit geometry
set unit_index 0
foreach unit $units {
  set first_flop [lindex $unit 0]
  set unit_x($unit_index) $flop_x($first_flop)
  set unit_y($unit_index) $flop_y($first_flop)
  set unit_flops($unit_index) $unit
  set unit_clock($unit_index) $flop_clock($first_flop)
  incr unit_index
}
set unit_total $unit_index

# regions of the L
set die_points [[$block getDieAreaPolygon] getPoints]
set die_box [$block getDieArea]
set notch_x ""
foreach point $die_points {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x == ""} {
  set notch_x [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
  set notch_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
  puts "scan_stitch: warning: the die is no L; regions split at its centre"
}
foreach region {NW SW SE} {
  set region_units($region) {}
  set region_flops($region) 0
}
set cfg_units {}
for {set index 0} {$index < $unit_total} {incr index} {
  if {$unit_clock($index) == "cfg_clk"} {
    lappend cfg_units $index
    continue
  }
  if {$unit_x($index) < $notch_x && $unit_y($index) >= $notch_y} {
    set region NW
  } elseif {$unit_x($index) >= $notch_x && $unit_y($index) < $notch_y} {
    set region SE
  } else {
    set region SW
  }
  lappend region_units($region) $index
  incr region_flops($region) [llength $unit_flops($index)]
}

# chains per region
set core_total [llength $core_flops]
set assigned 0
set remainders {}
foreach region {NW SW SE} {
  set share [expr {double($region_flops($region)) * $core_chains / $core_total}]
  set region_chains($region) [expr {int($share)}]
  if {$region_chains($region) == 0 && $region_flops($region) > 0} {
    set region_chains($region) 1
  }
  incr assigned $region_chains($region)
  lappend remainders [list $region [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $core_chains} {
    break
  }
  incr region_chains([lindex $entry 0])
  incr assigned
}
while {$assigned > $core_chains} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get region_chains]] 0]
  incr region_chains($largest) -1
  incr assigned -1
}

# chain lengths
set chain_sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_sizes [expr {$core_total / $core_chains + ($chain < $core_total % $core_chains ? 1 : 0)}]
}
set first 0
foreach region {NW SW SE} {
  set last [expr {$first + $region_chains($region) - 1}]
  set region_sizes($region) [lrange $chain_sizes $first $last]
  set region_capacity($region) 0
  foreach size $region_sizes($region) {
    incr region_capacity($region) $size
  }
  set first [expr {$last + 1}]
}

# balance the regions at the arm borders
proc scan_move_units {from to count key} {
  upvar region_units region_units region_flops region_flops unit_flops unit_flops unit_x unit_x unit_y unit_y
  set keyed {}
  foreach index $region_units($from) {
    switch -- $key {
      y_up { lappend keyed [list $index $unit_y($index)] }
      y_down { lappend keyed [list $index [expr {-$unit_y($index)}]] }
      x_up { lappend keyed [list $index $unit_x($index)] }
      x_down { lappend keyed [list $index [expr {-$unit_x($index)}]] }
    }
  }
  set moved 0
  set keep {}
  foreach entry [lsort -real -index 1 $keyed] {
    set index [lindex $entry 0]
    if {$moved < $count} {
      lappend region_units($to) $index
      set size [llength $unit_flops($index)]
      incr moved $size
      incr region_flops($from) -$size
      incr region_flops($to) $size
    } else {
      lappend keep $index
    }
  }
  set region_units($from) $keep
}
foreach {arm toward_elbow toward_arm} {NW y_up y_down SE x_up x_down} {
  set surplus [expr {$region_flops($arm) - $region_capacity($arm)}]
  if {$region_chains($arm) == 0} {
    if {$region_flops($arm) > 0} {
      scan_move_units $arm SW $region_flops($arm) $toward_elbow
    }
  } elseif {$surplus > 0} {
    scan_move_units $arm SW $surplus $toward_elbow
  } elseif {$surplus < 0} {
    scan_move_units SW $arm [expr {-$surplus}] $toward_arm
  }
}

# bisection
proc scan_split {members sizes} {
  upvar unit_x unit_x unit_y unit_y unit_flops unit_flops
  if {[llength $sizes] == 1} {
    return [list $members]
  }
  set x_min 1e18
  set x_max -1e18
  set y_min 1e18
  set y_max -1e18
  foreach index $members {
    set x_min [expr {min($x_min, $unit_x($index))}]
    set x_max [expr {max($x_max, $unit_x($index))}]
    set y_min [expr {min($y_min, $unit_y($index))}]
    set y_max [expr {max($y_max, $unit_y($index))}]
  }
  set keyed {}
  foreach index $members {
    lappend keyed [list $index [expr {$x_max - $x_min >= $y_max - $y_min ? $unit_x($index) : $unit_y($index)}]]
  }
  set half [expr {[llength $sizes] / 2}]
  set target 0
  foreach size [lrange $sizes 0 [expr {$half - 1}]] {
    incr target $size
  }
  set lower {}
  set upper {}
  set count 0
  foreach entry [lsort -real -index 1 $keyed] {
    set index [lindex $entry 0]
    if {$count < $target} {
      lappend lower $index
      incr count [llength $unit_flops($index)]
    } else {
      lappend upper $index
    }
  }
  return [concat [scan_split $lower [lrange $sizes 0 [expr {$half - 1}]]] \
                 [scan_split $upper [lrange $sizes $half end]]]
}

# chain order
proc scan_order {members start_x start_y} {
  upvar unit_x unit_x unit_y unit_y
  set left $members
  set path {}
  set x $start_x
  set y $start_y
  while {[llength $left] > 0} {
    set best_position 0
    set best_distance 1e18
    set position 0
    foreach index $left {
      set distance [expr {abs($unit_x($index) - $x) + abs($unit_y($index) - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_position $position
      }
      incr position
    }
    set index [lindex $left $best_position]
    set left [lreplace $left $best_position $best_position]
    lappend path $index
    set x $unit_x($index)
    set y $unit_y($index)
  }
  set count [llength $path]
  set window 60
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set ab [expr {abs($unit_x($a) - $unit_x($b)) + abs($unit_y($a) - $unit_y($b))}]
      set j_last [expr {min($count - 1, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $j_last} {incr j} {
        set c [lindex $path $j]
        set ac [expr {abs($unit_x($a) - $unit_x($c)) + abs($unit_y($a) - $unit_y($c))}]
        if {$j == $count - 1} {
          set gain [expr {$ab - $ac}]
        } else {
          set d [lindex $path [expr {$j + 1}]]
          set cd [expr {abs($unit_x($c) - $unit_x($d)) + abs($unit_y($c) - $unit_y($d))}]
          set bd [expr {abs($unit_x($b) - $unit_x($d)) + abs($unit_y($b) - $unit_y($d))}]
          set gain [expr {$ab + $cd - $ac - $bd}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path [expr {$i + 1}]]
          set ab [expr {abs($unit_x($a) - $unit_x($b)) + abs($unit_y($a) - $unit_y($b))}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

proc scan_port_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] == "NONE" || [$box dx] == 0} {
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain numbers
set chain 0
foreach region {NW SW SE} {
  if {$region_chains($region) == 0} {
    continue
  }
  set groups [scan_split $region_units($region) $region_sizes($region)]
  set keyed {}
  foreach group $groups {
    set sum_x 0.0
    foreach index $group {
      set sum_x [expr {$sum_x + $unit_x($index)}]
    }
    lappend keyed [list $group [expr {$sum_x / max(1, [llength $group])}]]
  }
  foreach entry [lsort -real -index 1 $keyed] {
    set chain_units($chain) [lindex $entry 0]
    set chain_region($chain) $region
    set chain_clock($chain) core_clk
    incr chain
  }
}
set chain_units($core_chains) $cfg_units
set chain_region($core_chains) control
set chain_clock($core_chains) cfg_clk
set chain_count [expr {$core_chains + 1}]

# order and flatten
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_port_place "scan_in\[$chain\]"] start_x start_y
  set chain_flops($chain) {}
  foreach index [scan_order $chain_units($chain) $start_x $start_y] {
    set chain_flops($chain) [concat $chain_flops($chain) $unit_flops($index)]
  }
  if {[llength $chain_flops($chain)] == 0} {
    error "scan_stitch: chain $chain is empty"
  }
}

# stitch
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}
proc scan_load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc scan_tie_driven {net} {
  if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
    return 0
  }
  return [expr {[[[[$net getFirstOutput] getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}]
}
set buffers_added 0
set buffers_reused 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  if {$input_port == "NULL"} {
    error "scan_stitch: the design has no port scan_in\[$chain\]"
  }
  set previous_net [$input_port getNet]
  if {$previous_net == "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $previous_net
  }
  if {[$previous_net getITermCount] > 0} {
    puts "scan_stitch: warning: scan_in\[$chain\] drove [$previous_net getITermCount] pins before stitching"
  }
  foreach name $chain_flops($chain) {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous_net
    set previous_net [scan_output_net $inst]
  }
  set last_inst [$block findInst [lindex $chain_flops($chain) end]]

  # scan_out buffer
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$output_port == "NULL"} {
    error "scan_stitch: the design has no port scan_out\[$chain\]"
  }
  set port_net [$output_port getNet]
  if {$port_net != "NULL" && ([$port_net getBTermCount] > 1 || [scan_load_count $port_net] > 0)} {
    $output_port disconnect
    if {[$port_net getBTermCount] == 0 && [scan_load_count $port_net] == 0 && [scan_tie_driven $port_net]} {
      odb::dbInst_destroy [[$port_net getFirstOutput] getInst]
      odb::dbNet_destroy $port_net
    }
    set port_net "NULL"
  }
  set driver "NULL"
  if {$port_net != "NULL"} {
    set driver [$port_net getFirstOutput]
  }
  if {$driver != "NULL"} {
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set input_iterm [$driver_inst getFirstInput]
    if {[regexp {^BUFx} [$driver_master getName]] && [scan_tie_driven [$input_iterm getNet]]} {
      set tie_net [$input_iterm getNet]
      $input_iterm disconnect
      $input_iterm connect $previous_net
      incr buffers_reused
      if {[$tie_net getBTermCount] == 0 && [scan_load_count $tie_net] == 0} {
        odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
      }
    } elseif {[$driver_master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      $driver disconnect
      odb::dbInst_destroy $driver_inst
      set driver "NULL"
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver_inst getName] ([$driver_master getName])"
    }
  }
  if {$driver == "NULL"} {
    if {$port_net == "NULL"} {
      set net_name "scan_out\[$chain\]"
      if {[$block findNet $net_name] != "NULL"} {
        set net_name "scan_out_$chain"
      }
      set port_net [odb::dbNet_create $block $net_name]
      if {$port_net == "NULL"} {
        error "scan_stitch: could not make a net for scan_out\[$chain\]"
      }
      $output_port connect $port_net
    }
    set master [$db findMaster $output_buffer_master]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    set location [$last_inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    incr buffers_added
  }
}

# checks
foreach name $flops {
  if {[[[$block findInst $name] findITerm SI] getNet] == "NULL"} {
    error "scan_stitch: scan flop $name is on no chain"
  }
}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $chain_flops($chain) end]
  if {[info exists first_stage($last)]} {
    error "scan_stitch: chain $chain ends on synchronizer first stage $last"
  }
  set position 0
  foreach name $chain_flops($chain) {
    if {[info exists first_stage($name)]} {
      set next [lindex $chain_flops($chain) [expr {$position + 1}]]
      regexp {^(.*)\.stage_1} $name -> path
      if {[string first "$path.q" $next] != 0} {
        error "scan_stitch: synchronizer first stage $name is followed by $next"
      }
    }
    incr position
  }
  incr stitched [llength $chain_flops($chain)]
}
if {$stitched != [llength $flops]} {
  error "scan_stitch: $stitched flops on chains, [llength $flops] scan flops in the design"
}
set core_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_lengths [llength $chain_flops($chain)]
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > $balance_limit} {
  error "scan_stitch: core_clk chain lengths differ by $spread flops"
}

# chain report
set dbu [$block getDbUnitsPerMicron]
set report [open $chain_report w]
puts $report [format "%-5s %-8s %-7s %6s %9s  %s" chain clock region length wire_um "first last"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_port_place "scan_in\[$chain\]"] x y
  set wire 0
  foreach name $chain_flops($chain) {
    set wire [expr {$wire + abs($flop_x($name) - $x) + abs($flop_y($name) - $y)}]
    set x $flop_x($name)
    set y $flop_y($name)
  }
  lassign [scan_port_place "scan_out\[$chain\]"] out_x out_y
  set wire [expr {($wire + abs($out_x - $x) + abs($out_y - $y)) / double($dbu)}]
  puts $report [format "%-5d %-8s %-7s %6d %9.1f  %s %s" $chain $chain_clock($chain) $chain_region($chain) \
    [llength $chain_flops($chain)] $wire [string map {\\ {}} [lindex $chain_flops($chain) 0]] \
    [string map {\\ {}} [lindex $chain_flops($chain) end]]]
}
puts $report ""
puts $report [format "%-5s %6s  %s" chain stage flop]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stage 1
  foreach name $chain_flops($chain) {
    puts $report [format "%-5d %6d  %s" $chain $stage [string map {\\ {}} $name]]
    incr stage
  }
}
close $report

puts "scan_stitch: [llength $core_flops] core_clk flops in $core_chains chains of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths]"
puts "scan_stitch: regions NW $region_chains(NW), SW $region_chains(SW), SE $region_chains(SE) chains"
puts "scan_stitch: [llength $cfg_flops] cfg_clk flops in chain $core_chains"
puts "scan_stitch: $sync_count synchronizers kept in order, $clock_gates clock gates on scan_en"
puts "scan_stitch: scan_out buffers reused $buffers_reused, added $buffers_added"
puts "scan_stitch: chain report $chain_report"
