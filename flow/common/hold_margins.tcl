# Hold margins by path class

# Every repair_timing_helper call repairs hold in three classes of
# endpoint, each to its own margin: scan inputs launched from a flop on the
# same clock leaf (SCAN_LEAF_HOLD_SLACK_MARGIN), the other scan inputs
# (SCAN_HOLD_SLACK_MARGIN) and every other endpoint (HOLD_SLACK_MARGIN).
# Scan inputs are the SI pins of the scan flops that a flop launches and,
# at the top, the partitions' scan_in pins. Routing moves hold on a link
# within one leaf by a few ps, and on a link between leaves by as much as
# the two leaves' arrivals move (doc/plan.rst, Repair margins). Each repair holds the other
# classes out by a hold-only false path, which is removed again after it.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}

# The flop that launches a scan input, through buffers, or NULL
proc ::scan_launch_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Scan inputs as two lists: launched within one leaf, and launched from
# another leaf or from a partition at the top. An SI fed from a port, such
# as the first of a chain, counts as a functional endpoint, since only its
# capture clock moves.
proc ::scan_hold_endpoints {} {
  set leaf {}
  set rest {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      set input [$inst findITerm SI]
      set launch [::scan_launch_flop $input]
      set pin [get_pins "[$inst getName]/SI"]
      if {$launch eq "NULL"} {
        continue
      } elseif {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        lappend leaf $pin
      } else {
        lappend rest $pin
      }
    } elseif {[$master isBlock]} {
      foreach pin [get_pins -quiet "[$inst getName]/scan_in*"] {
        lappend rest $pin
      }
    }
  }
  return [list $leaf $rest]
}

# every other endpoint of a hold check: register and macro inputs, the
# partitions' inputs at the top, and the output ports
proc ::functional_hold_endpoints {scan_inputs} {
  set skip [dict create]
  foreach pin $scan_inputs {
    dict set skip [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {![dict exists $skip [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $skip $name]} {
        lappend pins [get_pins $name]
      }
    }
  }
  return [concat $pins [all_outputs]]
}

# The SI pins that a delay cell's output reaches through buffers and delay
# cells, or an empty list where it also reaches anything else
proc ::delay_cell_scan_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks "[$sink getName]/SI"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$sink findITerm Y] getNet]
      } else {
        return {}
      }
    }
    if {[llength [$net getBTerms]]} {
      return {}
    }
  }
  return $sinks
}

# Give each delay cell on a scan link the smallest HB cell that still holds
# the link to its class margin, without a setup loss below the setup margin
# or an edge slower than 60 ps. repair_timing takes HB4xp67 for every link,
# and it supplies about 36 ps at FF where many links need a few.
proc ::downsize_scan_delay_cells {leaf_inputs other_inputs} {
  set margins [dict create]
  foreach pin $leaf_inputs {
    dict set margins [get_full_name $pin] $::env(SCAN_LEAF_HOLD_SLACK_MARGIN)
  }
  foreach pin $other_inputs {
    dict set margins [get_full_name $pin] $::env(SCAN_HOLD_SLACK_MARGIN)
  }
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set counts [dict create]
  set tried 0
  foreach inst [[ord::get_db_block] getInsts] {
    set original [$inst getMaster]
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_(\w+)$} [$original getName] -> size flavour]} continue
    set sinks [::delay_cell_scan_sinks $inst]
    if {![llength $sinks]} continue
    set margin 0
    foreach sink $sinks {
      set name [get_full_name [get_pins $sink]]
      if {![dict exists $margins $name]} {
        set margin ""
        break
      }
      set margin [expr {max($margin, [dict get $margins $name])}]
    }
    if {$margin eq ""} continue
    incr tried
    set output [get_pins "[$inst getName]/Y"]
    set setup_floor [expr {min([get_property $output slack_max], $setup_margin)}]
    set chosen $original
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      set master [[ord::get_db] findMaster HB${smaller}xp67_ASAP7_75t_$flavour]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      if {[get_property $output slack_min] >= $margin && [get_property $output slack_max] >= $setup_floor
          && [get_property $output slew_max] <= 60} {
        set chosen $master
        break
      }
      $inst swapMaster $original
    }
    dict incr counts [$chosen getName]
  }
  set summary [lmap {name count} [dict get $counts] {format "%d %s" $count $name}]
  puts "hold_margins: $tried delay cells on scan links, now [join [lsort -dictionary $summary] {, }]"
}

proc ::repair_timing_helper {args} {
  lassign [::scan_hold_endpoints] leaf_inputs other_inputs
  set scan_inputs [concat $leaf_inputs $other_inputs]
  puts "hold_margins: [llength $leaf_inputs] scan inputs within a leaf at $::env(SCAN_LEAF_HOLD_SLACK_MARGIN) ps,\
    [llength $other_inputs] across leaves at $::env(SCAN_HOLD_SLACK_MARGIN) ps, other endpoints at\
    $::env(HOLD_SLACK_MARGIN) ps"

  # repair setup and functional hold
  set_false_path -hold -to $scan_inputs
  ::orfs_repair_timing_helper {*}$args
  sta::unset_path_exceptions -hold -to $scan_inputs
  if {"-setup" in $args} {
    return
  }

  # repair each class of scan input
  # The HB delay cells are freed here, so that a link that needs a few ps
  # gets one small cell and no string of BUFx2.
  set limit {}
  if {[set index [lsearch $args -max_buffer_percent]] >= 0} {
    set limit [lrange $args $index [expr {$index + 1}]]
  }
  set functional [::functional_hold_endpoints $scan_inputs]
  set delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  unset_dont_use $delay_cells
  foreach {inputs others margin} [list \
      $other_inputs [concat $functional $leaf_inputs] $::env(SCAN_HOLD_SLACK_MARGIN) \
      $leaf_inputs [concat $functional $other_inputs] $::env(SCAN_LEAF_HOLD_SLACK_MARGIN)] {
    if {![llength $inputs]} continue
    set_false_path -hold -to $others
    repair_timing -hold -hold_margin $margin {*}$limit -verbose
    sta::unset_path_exceptions -hold -to $others
  }
  set_dont_use $delay_cells
  ::downsize_scan_delay_cells $leaf_inputs $other_inputs
}
