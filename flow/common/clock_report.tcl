# Clock tree report by branch class

# Run through ORFS with CORNERS naming one corner, CLOCK_REPORT_ODB the
# database and CLOCK_REPORT_SPEF its extraction of that corner, or
# placement or global_routing for the flow's estimates. Each
# register's clock pin is classed by the first clock gate above it, with
# the index of an arrayed gate replaced by N, so that the 32 FIFO words of
# a line form one class.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_REPORT_SPEF) in {placement global_routing}} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -$::env(CLOCK_REPORT_SPEF)
} else {
  read_spef $::env(CLOCK_REPORT_SPEF)
}
set ::clock_tree_built 1
source $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc clock_class {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      regsub -all {\\\[\d+\\\]} [$inst getName] {[N]} name
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return free
}

# collect slew and arrival at every register and macro clock pin
set classes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
    set class macros
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin_name CLK
    set class ""
  } else {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {$class eq ""} {
    set class [clock_class [$iterm getNet]]
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  dict lappend classes $class [list [get_property $pin slew_max] [get_property $pin arrival_max_rise] \
    [get_full_name $pin]]
}
if {![dict size $classes]} {
  utl::error FLW 971 "clock_report: no clock pin found"
}

# report each class and the registers as a whole
set corner $::env(CORNERS)
puts [format "%-42s %6s %9s %9s %9s %9s  %s" class pins slew_max arr_min arr_mean arr_max worst_slew_pin]
set registers {}
dict for {class entries} $classes {
  set slews [lmap entry $entries {lindex $entry 0}]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
  puts [format "%-42s %6d %9.1f %9.1f %9.1f %9.1f  %s" $class [llength $entries] [lindex $worst 0] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals] [lindex $worst 2]]
  if {$class ne "macros"} {
    lappend registers {*}$entries
  }
}
set slews [lmap entry $registers {lindex $entry 0}]
set arrivals [lmap entry $registers {lindex $entry 1}]
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts [format "clock_report: %s registers %d, slew at most %.1f ps, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
  $corner [llength $registers] [tcl::mathfunc::max {*}$slews] $low $high \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$high - $low}]]
