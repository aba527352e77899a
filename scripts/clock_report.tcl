set report_clocks {core_clk cfg_clk}

if {[info exists ::clock_report_limits]} {
  set limits $::clock_report_limits
} else {
  set limits [dict create]
}
if {[info exists ::clock_report_file]} {
  set report_file $::clock_report_file
} elseif {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
} else {
  set report_file ""
}

proc clock_report_capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "clock_report: $command: $message"
  }
  return $text
}

# clock pins of registers, gates and macros, by clock
foreach name $report_clocks {
  set clock [get_clocks -quiet $name]
  if {$clock == ""} {
    error "clock_report: the SDC defines no clock $name"
  }
  if {![get_property $clock is_propagated]} {
    error "clock_report: $name is ideal; the report wants the built tree"
  }
  set clock_pins($name) {}
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] != "input"} {
    continue
  }
  set pin_name [get_full_name $pin]
  if {![get_property $pin is_register_clock] && ![regexp {/(CLK|clk)$} $pin_name]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    if {[info exists clock_pins($name)]} {
      lappend clock_pins($name) $pin
      set clock_pin_names($name,$pin_name) 1
    }
  }
}

# figures at every corner
set rows {}
set limit_rows {}
set misses {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  set violators($corner) [clock_report_capture "report_check_types -max_slew -corner $corner -violators -no_line_splits"]
  foreach name $report_clocks {
    if {[llength $clock_pins($name)] == 0} {
      error "clock_report: $name reaches no clock pin"
    }
    set latency [clock_report_capture "report_clock_latency -corner $corner -clock $name -digits 2"]
    set insertion_min ""
    set insertion_max ""
    set spread ""
    foreach line [split $latency "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
        if {$insertion_min == "" || $low < $insertion_min} {
          set insertion_min $low
        }
        if {$insertion_max == "" || $high > $insertion_max} {
          set insertion_max $high
        }
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+skew\s*$} $line -> edge_spread]} {
        if {$spread == "" || $edge_spread > $spread} {
          set spread $edge_spread
        }
      }
    }
    if {$insertion_max == "" || $spread == ""} {
      error "clock_report: no latency read for $name at $corner:\n$latency"
    }
    foreach check {setup hold} {
      set text [clock_report_capture "report_clock_skew -$check -corner $corner -clock $name -digits 2"]
      if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$check skew\\s*$" $text -> skew($check)]} {
        error "clock_report: no $check skew read for $name at $corner:\n$text"
      }
    }
    set worst_slew 0.0
    set worst_pin ""
    set worst_net ""
    foreach pin $clock_pins($name) {
      set text [clock_report_capture "report_slews -corner $corner -digits 2 $pin"]
      if {![regexp {\^\s+(-?[0-9.]+):(-?[0-9.]+)\s+v\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "clock_report: no slew read at [get_full_name $pin]: $text"
      }
      set slew [expr {max($rise_max, $fall_max)}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
        set worst_net [get_nets -of_objects $pin]
      }
    }
    set text [clock_report_capture "report_check_types -max_slew -corner $corner -verbose -net $worst_net"]
    if {![regexp -line {^max slew\s+(-?[0-9.]+)\s*$} $text -> slew_limit]} {
      error "clock_report: no slew limit read at $worst_pin:\n$text"
    }
    set skew_limit [expr {[dict exists $limits $name skew] ? [dict get $limits $name skew] : "-"}]
    set insertion_limit [expr {[dict exists $limits $name insertion] ? [dict get $limits $name insertion] : "-"}]
    set over 0
    foreach line [split $violators($corner) "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew] &&
          [info exists clock_pin_names($name,$pin)]} {
        incr over
        if {$over <= 3} {
          lappend misses "$name at $corner: clock-pin slew $slew over $limit at $pin"
        }
      }
    }
    if {$over > 3} {
      lappend misses "$name at $corner: [expr {$over - 3}] more clock pins over their slew limit"
    }
    if {$skew_limit != "-" && $spread > $skew_limit} {
      lappend misses "$name at $corner: skew $spread over $skew_limit"
    }
    if {$insertion_limit != "-" && $insertion_max > $insertion_limit} {
      lappend misses "$name at $corner: insertion delay $insertion_max over $insertion_limit"
    }
    lappend rows [format "%-9s %-7s %6d %9s %9s %7s %7s %7s %7.2f  %s" $name $corner [llength $clock_pins($name)] \
      $insertion_min $insertion_max $spread $skew(setup) $skew(hold) $worst_slew $worst_pin]
    lappend limit_rows [format "%-9s %-7s skew %s, insertion %s, slew %s at the worst pin" $name $corner \
      $skew_limit $insertion_limit $slew_limit]
  }
}

# report
set lines {}
lappend lines [format "%-9s %-7s %6s %9s %9s %7s %7s %7s %7s  %s" clock corner pins insertion insertion skew \
  setup hold slew "worst slew at"]
lappend lines [format "%-9s %-7s %6s %9s %9s %7s %7s %7s %7s" "" "" "" min max "" pairs pairs pins]
set lines [concat $lines $rows]
lappend lines ""
lappend lines "limits (- where none is set):"
set lines [concat $lines $limit_rows]
lappend lines "times in [sta::unit_scale_abbreviation time]s; skew is the spread of arrival times at the register clock pins;\
  the pair skews are the timer's for setup and hold, with its uncertainty, CRPR and clock-gating checks"
lappend lines "slew limits as the timer holds them at the pins (the SDC's clock-path limit where it sets one), the others\
  from ::clock_report_limits"
foreach miss $misses {
  lappend lines "MISS: $miss"
}
if {[llength $misses] == 0} {
  lappend lines "clock_report: PASS"
}
foreach line $lines {
  puts $line
}
if {$report_file != ""} {
  set stream [open $report_file w]
  puts $stream [join $lines "\n"]
  close $stream
}
if {[llength $misses] > 0} {
  error "clock_report: [llength $misses] clock figures over their limits"
}
