# line_pair repair after the clock tree

set block [ord::get_db_block]

# find the nets of the ungated tree that feed clock gates
set root [[$block findBTerm clk_core] getNet]
set gate_pins {}
set queue [list $root]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gate_pins [list $net {*}[$inst getLocation]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {![llength $gate_pins]} {
  utl::error FLW 952 "post_cts: no clock gate found on the tree from clk_core"
}

# Clock each table macro through a buffer of its own, fed from the net
# above the tree net that feeds its nearest clock gate. The macros then run
# ahead of the registers by about a gate and its branch, which pays for
# their 50 ps of hold at every input and speeds the table read, while their
# inputs come straight from registers with setup to spare. Hung on that net
# itself (release 1.1), the macro's 25 fF clock pin slowed the gates beside
# it to 138 ps of slew at TT, and their FIFO words to 58.8 ps against the
# 60 ps limit.
set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $::line_pair_macro_clocks {
  lassign $entry name original
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach gate $gate_pins {
    lassign $gate net gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent $best
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "${name}_clock_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post_cts: %s clk through %s_clock_buffer from %s, above %s, %.1f um from a clock gate on it" \
    $name $name [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Report how closely the tree's buffers stand, for the drop map
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set box [$inst getBBox]
    lappend clock_buffers [list [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set radius [ord::microns_to_dbu 3.0]
set largest 0
foreach a $clock_buffers {
  lassign $a master x y
  set group 0
  foreach b $clock_buffers {
    lassign $b other bx by
    if {abs($bx - $x) + abs($by - $y) <= $radius} {
      incr group
    }
  }
  set largest [expr {max($largest, $group)}]
}
set masters [lsort -unique [lmap entry $clock_buffers {lindex $entry 0}]]
puts [format "post_cts: %d clock buffers (%s), at most %d within 3 um of one" \
  [llength $clock_buffers] [join $masters ", "] $largest]

# Split the leaves that reach far registers, the gated ones too
set ::split_leaves_roots [list [[$block findBTerm clk_core] getNet]]
set ::split_leaves_gates 1
source [file join [file dirname [info script]] .. common split_leaves.tcl]

# Order the two chains by clock leaf, which the stitch could not see.
set ::scan_reorder_chains {0 1}
source [file join [file dirname [info script]] .. common scan_reorder.tcl]

# Read the SDC again with the tree built, so that the port delays count from
# the registers' mean clock arrival, then repair against them.
set ::clock_tree_built 1
source $::env(LINE_PAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the scan wires of the new order, which placement's repair has not
# seen.
repair_design_helper
estimate_parasitics -placement

# Free the HB delay cells for hold repair only. Every table macro input
# needs hold delay, and at one BUFx2 a step the buffers run past the
# resizer's default cap of a fifth of the instances.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
source [file join [file dirname [info script]] .. common hold_margins.tcl]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] .. common remove_unloaded.tcl]
