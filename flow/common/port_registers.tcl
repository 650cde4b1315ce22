# Place each port register beside its pin.
#
# Sourced after global placement, ahead of repair and legalization. A port
# register is a flop whose D input an input port drives, through buffers and
# inverters only, or whose output drives an output port the same way. The
# port's budget in the SDC leaves its path little more than the wire to the
# pin, so the register goes to the pin, just inside the core, and the
# legalizer finds it a site there. A port that reaches more than
# PORT_REGISTER_MAX_FLOPS flops is a broadcast and stays where the placer
# put it. Writes $REPORTS_DIR/port_registers.rpt with each register's
# distance to its pin before and after.
#
# A port named in PORT_REGISTER_REACH (pairs of a glob and a distance in um)
# keeps its register where the placer put it unless that lies farther from
# the pin, and then moves it toward the pin to that distance.
#
# Reads: PORT_REGISTER_SKIP (glob list of port names to leave alone),
# PORT_REGISTER_REACH, PORT_REGISTER_MAX_FLOPS (default 4),
# PORT_REGISTER_INSET_UM (default 1.0),
# and PORT_REGISTER_REPORT, which names a report to write instead of moving
# anything, for the distances in a later database.

proc port_reg_flop {inst} {
  return [regexp {^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|ASYNC_DFFH)} [[$inst getMaster] getName]]
}

proc port_reg_passes {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

# flops whose D pin the net reaches through buffers and inverters
proc port_reg_loads {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 6} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[port_reg_flop $inst]} {
      if {$pin eq "D"} {
        lappend found $inst
      } else {
        # a scan, clock or reset pin: not a port register
        return [list NONE]
      }
    } elseif {[port_reg_passes $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[port_reg_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      return [list NONE]
    }
  }
  return $found
}

# the flop that drives the net through buffers and inverters, or ""
proc port_reg_driver {net depth} {
  if {$net eq "NULL" || $depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_reg_flop $inst]} {
      return $inst
    }
    if {[port_reg_passes $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal]} {
          return [port_reg_driver [$in getNet] [expr {$depth + 1}]]
        }
      }
    }
    return ""
  }
  return ""
}

# {port flops broadcast} of every port that reaches port registers
proc port_reg_find {block skip max_flops} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      set flops [port_reg_loads $net 0]
      if {[lsearch -exact $flops NONE] >= 0 || ![llength $flops]} continue
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver [port_reg_driver $net 0]
      if {$driver eq ""} continue
      set flops [list $driver]
    } else {
      continue
    }
    lappend found [list $bterm $flops [expr {[llength $flops] > $max_flops}]]
  }
  return $found
}

proc port_reg_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_reg_place {{report_only 0}} {
  set block [ord::get_db_block]
  set skip [expr {[info exists ::env(PORT_REGISTER_SKIP)] ? $::env(PORT_REGISTER_SKIP) : {}}]
  set max_flops [expr {[info exists ::env(PORT_REGISTER_MAX_FLOPS)] ? $::env(PORT_REGISTER_MAX_FLOPS) : 4}]
  set inset_um [expr {[info exists ::env(PORT_REGISTER_INSET_UM)] ? $::env(PORT_REGISTER_INSET_UM) : 1.0}]
  set inset [ord::microns_to_dbu $inset_um]
  set reach_list [expr {[info exists ::env(PORT_REGISTER_REACH)] ? $::env(PORT_REGISTER_REACH) : {}}]
  set core [$block getCoreArea]
  set lines {}
  set moved 0
  set broadcast 0
  set before_sum 0.0
  set after_sum 0.0
  set before_max 0.0
  set after_max 0.0
  set placed [dict create]
  foreach entry [port_reg_find $block $skip $max_flops] {
    lassign $entry bterm flops broadcasting
    set name [$bterm getName]
    if {$broadcasting} {
      incr broadcast
      lappend lines [format "%-28s broadcast to %d flops, left in place" $name [llength $flops]]
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # the spot just inside the core beside the pin
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set reach -1
    foreach {pattern reach_um} $reach_list {
      if {[string match $pattern $name]} {
        set reach [ord::microns_to_dbu $reach_um]
      }
    }
    foreach flop $flops {
      set key [$flop getName]
      if {[dict exists $placed $key]} {
        continue
      }
      dict set placed $key 1
      lassign [port_reg_center $flop] cx cy
      set before [ord::dbu_to_microns [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]]
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set distance [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]
      if {$reach < 0} {
        set target_x $x
        set target_y $y
      } elseif {$distance > $reach} {
        # along the line to the pin, to the reach
        set share [expr {double($reach) / $distance}]
        set target_x [expr {round($pin_x + ($cx - $pin_x) * $share)}]
        set target_y [expr {round($pin_y + ($cy - $pin_y) * $share)}]
        set target_x [expr {min(max($target_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set target_y [expr {min(max($target_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
      } else {
        set target_x $cx
        set target_y $cy
      }
      if {!$report_only} {
        $flop setLocation [expr {$target_x - $width / 2}] [expr {$target_y - $height / 2}]
        $flop setPlacementStatus PLACED
      }
      lassign [port_reg_center $flop] cx cy
      set after [ord::dbu_to_microns [expr {abs($cx - $pin_x) + abs($cy - $pin_y)}]]
      set before_sum [expr {$before_sum + $before}]
      set after_sum [expr {$after_sum + $after}]
      set before_max [expr {max($before_max, $before)}]
      set after_max [expr {max($after_max, $after)}]
      incr moved
      lappend lines [format "%-28s %-48s %8.2f %8.2f" $name $key $before $after]
    }
  }
  if {!$moved} {
    utl::error FLW 961 "port_registers: no port register found"
  }
  if {$report_only} {
    set report $::env(PORT_REGISTER_REPORT)
  } else {
    set report [file join $::env(REPORTS_DIR) port_registers.rpt]
  }
  set out [open $report w]
  if {$report_only} {
    puts $out "# port registers of [ord::get_db_block] as placed, distance to their pins (before and after are the same)"
  } else {
    puts $out "# port registers moved beside their pins after global placement"
    puts $out "# distance in um, Manhattan, register centre to pin centre, before and after the move (before legalization)"
  }
  puts $out [format "%-28s %-48s %8s %8s" port register before after]
  puts $out [join $lines \n]
  puts $out [format "registers moved: %d, broadcast ports left: %d" $moved $broadcast]
  puts $out [format "mean distance: %.2f um before, %.2f um after" [expr {$before_sum / $moved}] [expr {$after_sum / $moved}]]
  puts $out [format "worst distance: %.2f um before, %.2f um after" $before_max $after_max]
  close $out
  puts [format "port_registers: %d registers%s beside their pins, mean distance %.2f -> %.2f um, worst %.2f -> %.2f um; %d broadcast ports left" \
    $moved [expr {$report_only ? "" : " moved"}] [expr {$before_sum / $moved}] [expr {$after_sum / $moved}] \
    $before_max $after_max $broadcast]
}

port_reg_place [info exists ::env(PORT_REGISTER_REPORT)]
