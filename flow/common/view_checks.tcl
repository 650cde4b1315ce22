# OCV in a timing view's input checks

# write_timing_model writes every arc at nominal delay, whatever derates the
# session sets, and the level above derates the view's delay arcs but not
# its setup and hold figures. Those figures would then leave out the OCV on
# the clock insertion and the data path inside the block, about 25 ps at SS
# on a partition input behind hold buffers. Each input check of the view is
# therefore made worse by the amount that the derates take from the
# input's worst slack for that check and data edge, timed with every
# clock's uncertainty and source latency at 0 and each input delay 0 from
# its own clock.
#
# With exact set, every check must also equal the figure that the period
# gives at nominal delay (hold = -slack, setup = period - slack) within
# 0.5 ps, which holds where no exception times the input, or the view is
# refused.

proc view_input_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    set port [get_ports $pin]
    foreach edge {rise fall} {
      dict set slacks $pin hold_rising $edge [get_property $port slack_min_$edge]
      dict set slacks $pin setup_rising $edge [get_property $port slack_max_$edge]
    }
  }
  return $slacks
}

proc view_check_value {slacks pin type edge period} {
  set slack [dict get $slacks $pin $type $edge]
  if {$slack eq "" || [string is alpha $slack]} {
    return ""
  }
  return [expr {$type eq "hold_rising" ? -$slack : $period - $slack}]
}

proc view_ocv_checks {path exact} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle

  # find each input's clock in the view
  set related [dict create]
  set pin ""
  set input 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set input 0
    } elseif {[regexp {direction : (\w+);} $line -> direction]} {
      set input [expr {$direction eq "input"}]
    } elseif {$input && [regexp {related_pin : "([^"]+)";} $line -> clock]} {
      dict set related $pin $clock
    }
  }
  if {![dict size $related]} {
    utl::error FLW 994 "view_checks: no input check found in $path"
  }

  # time each input from its clock's edge alone
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  dict for {pin clock} $related {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
  }
  set derated [view_input_slacks [dict keys $related]]

  # time them again at nominal delay
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
    set_timing_derate -$side 1.0 -cell_delay [get_lib_cells *]
  }
  set nominal [view_input_slacks [dict keys $related]]

  # rewrite each check of the view
  set out {}
  set pin ""
  set type ""
  set edge ""
  set count 0
  set worst 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$type in {hold_rising setup_rising} && $edge ne ""
              && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
      set period [get_property [get_clocks [dict get $related $pin]] period]
      set check [view_check_value $nominal $pin $type $edge $period]
      set ocv [view_check_value $derated $pin $type $edge $period]
      if {$check eq "" || $ocv eq ""} {
        utl::error FLW 992 "view_checks: $path: no timed $edge path for the $type check of $pin"
      }
      if {$exact && abs($check - $value) > 0.5} {
        utl::error FLW 993 [format "view_checks: %s: %s %s %s is %.2f ps in the view and %.2f ps at nominal delay" \
          $path $pin $type $edge $value $check]
      }
      if {$ocv - $check < -0.5} {
        utl::error FLW 997 [format "view_checks: %s: %s %s %s reads %.2f ps better with OCV than without" \
          $path $pin $type $edge [expr {$check - $ocv}]]
      }
      set worst [expr {max($worst, $ocv - $check)}]
      set ocv [expr {$value + $ocv - $check}]
      set line [format "%s%.5f%s" $head $ocv $tail]
      set edge ""
      incr count
    }
    lappend out $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts [format "view_checks: %s, %d input checks written with OCV, at most %.1f ps over nominal" $path $count $worst]
}
