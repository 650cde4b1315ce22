# Cells added over synthesis

# Run with CLASSES_ODB naming a level's final database and CLASSES_NETLIST
# its synthesized netlist (1_2_yosys.v). Every cell of the database that the
# netlist does not hold is put in one class by its name or master, and the
# run fails on a cell that fits no class.
set odb $::env(CLASSES_ODB)
set netlist $::env(CLASSES_NETLIST)
foreach path [list $odb $netlist] {
  if {![file readable $path]} {
    puts "cell_classes: cannot read $path"
    exit 2
  }
}

# Read the synthesized instances
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synthesized $name $master
  }
}
close $file
if {![dict size $synthesized]} {
  puts "cell_classes: cannot run: no instance found in $netlist"
  exit 2
}
puts "cell_classes: [dict size $synthesized] instances in $netlist"

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "cell_classes: [llength [$block getInsts]] instances in $odb"

# Spares go by name first, their ties too, then fill, tap and tie cells by
# master. The other classes are tried in this order, by the names found in
# the flow logs and in the databases of each stage:
#   leaf split     split_leaves.tcl, <leaf net>_split_<n>
#   clock tree     the tree builder's clkbuf_*, clkload<n> (its dummy
#                  loads) and delaybuf_*; the top's own clock buffers:
#                  <partition>_clock_root, _clock_feed_<n>, _clock_delay_<n>
#                  and _clock_lag_<n>, <macro or register>_clock_buffer,
#                  clk_up_<side>_root, clk_core_delay_<n>, clk_up_delay_<n>
#   port buffers   the resizer's input<n> and output<n>, and the scan
#                  stitch's scan_in_buffer<n> and scan_out_buffer<n>
#   fanout split   fanout<n>, from the fanout limit of the partition's
#                  resize.tcl and of the ECO stage
#   repair_design  wire<n>, load_slew<n>, max_cap<n>, max_length<n>, and
#                  place<n>, which the repair inside timing-driven global
#                  placement leaves
#   setup repair   rebuffer<n>, split<n> and clone<n>
#   hold           hold<n>, split below by where each chain ends
# The top's resize.tcl splits long wires, and its repeaters carry the same
# wire<n> names as those of every other design repair, so they count under
# repair_design.
set patterns {
  {leaf split}  {_split_[0-9]+$}
  {clock tree}  {^(clkbuf_|clkload[0-9]+$|delaybuf_)|_clock_(root|feed_[0-9]+|delay_[0-9]+|lag_[0-9]+|buffer)$|^clk_up_(west|east)_root$|^clk_(core|up)_delay_[0-9]+$}
  {port buffers} {^(input|output|scan_in_buffer|scan_out_buffer)[0-9]+$}
  {fanout split} {^fanout[0-9]+$}
  repair_design {^(wire|load_slew|max_cap|max_length|place)[0-9]+$}
  {setup repair} {^(rebuffer|split|clone)[0-9]+$}
  hold          {^hold[0-9]+$}
}
proc cell_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sort each cell of the database
set count [dict create]
set area [dict create]
foreach class {fill tap tie spares {leaf split} {clock tree} {port buffers} {fanout split} repair_design
               {setup repair} hold {hold, scan inputs} {hold, other}} {
  dict set count $class 0
  dict set area $class 0.0
}
set hold_buffers {}
set unknown {}
set kept 0
set kept_area 0.0
set macros 0
set macros_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $synthesized $name]} {
    dict unset synthesized $name
    if {[$master isBlock]} {
      incr macros
      set macros_area [expr {$macros_area + [cell_area $master $dbu]}]
    } else {
      incr kept
      set kept_area [expr {$kept_area + [cell_area $master $dbu]}]
    }
    continue
  }
  set type [$master getType]
  set class ""
  if {[string match spare* $name]} {
    set class spares
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class tap
  } elseif {[regexp {^TIE(HI|LO)} [$master getName]]} {
    set class tie
  } else {
    foreach {candidate pattern} $patterns {
      if {[regexp $pattern $name]} {
        set class $candidate
        break
      }
    }
  }
  if {$class eq ""} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  if {$class eq "hold"} {
    lappend hold_buffers $inst
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [cell_area $master $dbu]}]
}

# Follow a net through buffers to the pins that end it, as master/pin, or
# port for a port of the block
proc chain_ends {net} {
  global chain_ends_of
  set key [$net getName]
  if {[info exists chain_ends_of($key)]} {
    return $chain_ends_of($key)
  }
  set ends {}
  if {[llength [$net getBTerms]]} {
    lappend ends port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet]]
    } else {
      lappend ends "[$master getName]/[[$iterm getMTerm] getName]"
    }
  }
  set chain_ends_of($key) [lsort -unique $ends]
  return $chain_ends_of($key)
}

# Split the hold buffers by where their chains end. A chain that ends only
# at scan flops' SI pins holds a scan input.
set scan_masters [dict create]
set other_ends [dict create]
foreach inst $hold_buffers {
  set output [[$inst findITerm Y] getNet]
  set ends [expr {$output eq "NULL" ? {} : [chain_ends $output]}]
  set kinds [lsort -unique [lmap end $ends {
    if {[regexp {^SDF[^/]*/SI$} $end]} {
      string cat "scan SI"
    } elseif {$end eq "port"} {
      string cat "port"
    } elseif {[regexp {^(line_pair|fakeram)[^/]*/(.*)$} $end -> macro pin]} {
      string cat "$macro [regsub {[0-9\[\]]+$} $pin {}]"
    } elseif {[regexp {^(DFF|SDF)[^/]*/(.*)$} $end -> flop pin]} {
      string cat "flop $pin"
    } else {
      string cat "logic"
    }
  }]]
  set class [expr {$kinds eq {{scan SI}} ? "hold, scan inputs" : "hold, other"}]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + [cell_area [$inst getMaster] $dbu]}]
  if {$class eq "hold, scan inputs"} {
    dict incr scan_masters [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  } else {
    dict incr other_ends [expr {[llength $kinds] ? [join $kinds " + "] : "nothing"}]
  }
}

# Report the classes
set level [$block getName]
puts ""
puts "cell_classes: $level, [file normalize $odb] against [file normalize $netlist]"
puts [format "%-22s %8s %12s" class cells "area (um2)"]
set added 0
set added_area 0.0
foreach class {{clock tree} {leaf split} {port buffers} {fanout split} repair_design {setup repair}
               {hold, scan inputs} {hold, other} spares} {
  set cells [dict get $count $class]
  set cells_area [dict get $area $class]
  incr added $cells
  set added_area [expr {$added_area + $cells_area}]
  puts [format "%-22s %8d %12.2f" $class $cells $cells_area]
}
puts [format "%-22s %8d %12.2f" "added, in all" $added $added_area]
puts [format "%-22s %8d %12.2f" "kept from synthesis" $kept $kept_area]
puts [format "%-22s %8d %12.2f" "macros (not counted)" $macros $macros_area]
foreach class {tap fill tie} {
  puts [format "%-22s %8d %12.2f" "$class (not counted)" [dict get $count $class] [dict get $area $class]]
}
puts [format "%-22s %8d" "synthesis cells gone" [dict size $synthesized]]

# Report the hold buffers by master and by chain end
puts ""
puts "cell_classes: hold buffers on scan inputs by master"
foreach master [lsort -dictionary [dict keys $scan_masters]] {
  puts [format "  %-16s %6d" $master [dict get $scan_masters $master]]
}
puts "cell_classes: other hold buffers by where their chains end"
foreach ends [lsort [dict keys $other_ends]] {
  puts [format "  %-40s %6d" $ends [dict get $other_ends $ends]]
}

if {[llength $unknown]} {
  puts ""
  foreach entry [lrange $unknown 0 19] {
    puts "cell_classes: no class for $entry"
  }
  puts "cell_classes: FAIL: [llength $unknown] added cells fit no class"
  exit 1
}
puts "cell_classes: every added cell has a class"
