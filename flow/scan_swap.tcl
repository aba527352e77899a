set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL"} {
  error "scan_swap: the design has no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net == "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# sort the registers
set plain_flops {}
set scan_flops 0
set clock_gates 0
set unswappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^SDFHx[1-4]_ASAP7_75t_(R|L)$} $master_name]} {
    incr scan_flops
  } elseif {[regexp {^ICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L)$} $master_name]} {
    incr clock_gates
  } else {
    lappend unswappable "[$inst getName] ($master_name)"
  }
}

# flops without a scan twin
if {[llength $unswappable] > 0} {
  foreach line [lrange $unswappable 0 19] {
    puts "scan_swap: no scan twin: $line"
  }
  error "scan_swap: [llength $unswappable] sequential cells have no scan twin"
}
if {[llength $plain_flops] == 0 && $scan_flops == 0} {
  error "scan_swap: the design has no flip-flops"
}

# swap
set swap_counts [dict create]
set swapped_names {}
foreach inst $plain_flops {
  set old_master [$inst getMaster]
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} [$old_master getName] -> drive vt
  set new_master_name "SDFHx${drive}_ASAP7_75t_$vt"
  set new_master [$db findMaster $new_master_name]
  if {$new_master == "NULL"} {
    error "scan_swap: $new_master_name is not in the loaded LEF"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      error "scan_swap: $name has no pin $pin"
    }
    dict set nets $pin [$iterm getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set module [$inst getModule]
  set dont_touch [$inst isDoNotTouch]

  set scan_inst [odb::dbInst_create $block $new_master "${name}__scan_swap"]
  if {$scan_inst == "NULL"} {
    error "scan_swap: could not create the scan flop of $name"
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation [lindex $location 0] [lindex $location 1]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  if {![$scan_inst rename $name]} {
    error "scan_swap: could not give the scan flop the name $name"
  }
  if {$status != "NONE" && $status != "UNPLACED"} {
    $scan_inst setPlacementStatus $status
  }
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  if {$module != "NULL" && $module != [$block getTopModule]} {
    $module addInst $scan_inst
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }

  dict incr swap_counts "[$old_master getName] $new_master_name"
  lappend swapped_names $name
}

# synchronizer stages
set second_stages [dict create]
foreach name $swapped_names {
  if {[regexp {^(.*)\.q(\$|\[|\\|_reg|$)} $name -> path]} {
    dict set second_stages $path 1
  }
}
set sync_flops 0
foreach name $swapped_names {
  if {[regexp {^(.*)\.stage_1(\$|\[|\\|_reg|$)} $name -> path] && [dict exists $second_stages $path]} {
    incr sync_flops 2
  }
}

# report
puts "scan_swap: from                  to                  count"
dict for {pair count} $swap_counts {
  puts [format "scan_swap: %-21s %-19s %6d" [lindex $pair 0] [lindex $pair 1] $count]
}
puts "scan_swap: swapped [llength $plain_flops], of them $sync_flops in synchronizers"
puts "scan_swap: scan flops before the swap $scan_flops, clock gates left as they are $clock_gates"
puts "scan_swap: SE of [expr {[llength $plain_flops] + $scan_flops}] flops on scan_en, SI open until stitching"
