# Power by group at TT

# Run with POWER_ODB, POWER_LIBERTY (a list of TT Liberty files), POWER_SPEF
# (TT), POWER_SDC (the functional constraints), POWER_ACTIVITY (the
# workload's activity, sign-off's activity/activity.tcl), POWER_SIGNOFF (the
# level's sign-off report.json) and POWER_LIMITS (the level's limits file).
# At the top, POWER_PARTITIONS names the partition's master and its sign-off
# report.json.
set partitions [expr {[info exists ::env(POWER_PARTITIONS)] ? $::env(POWER_PARTITIONS) : {}}]
set inputs [list $::env(POWER_ODB) {*}$::env(POWER_LIBERTY) $::env(POWER_SPEF) $::env(POWER_SDC) \
  $::env(POWER_ACTIVITY) $::env(POWER_SIGNOFF) $::env(POWER_LIMITS)]
foreach {master report} $partitions {
  lappend inputs $report
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "power_split: cannot read $path"
    exit 2
  }
}

# Read the views at TT
# The database goes first. Liberty of every threshold voltage is read, while
# a level's LEF holds only those it uses, and read after Liberty the
# database lists every cell without a master (ORD-2056).
suppress_message STA 1212
read_db $::env(POWER_ODB)
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_spef $::env(POWER_SPEF)

# Check that every cell drawing power has a Liberty view
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  [$inst getMaster] getName
}]]
set missing [lmap master $masters {
  if {[llength [get_lib_cells -quiet */$master]]} continue
  set master
}]
if {[llength $missing]} {
  puts "power_split: cannot run: no Liberty view of [join $missing {, }]"
  exit 2
}

# Constrain as sign-off's functional mode, with the tree built
set ::clock_tree_built 1
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Annotate the workload's activity on every pin. The file keeps its figures
# in the namespace so, which must exist before it is read.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Count the pins by where their activity comes from. Pins of the clock
# network take the clock's activity, which the SDC defines.
set origins [dict create user 0 clock 0]
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
  incr pins
  dict incr origins [lindex [get_property $pin activity] 2]
}
set annotated [expr {[dict get $origins user] + [dict get $origins clock]}]
dict for {origin count} $origins {
  puts [format "power_split: %6d of %d pins with activity from %s" $count $pins $origin]
}

# Hold the annotation to the 95% that sign-off's power check asks for
if {$annotated < 0.95 * $pins} {
  puts [format "power_split: FAIL: only %.1f%% of the pins have an activity" [expr {100.0 * $annotated / max($pins, 1)}]]
  exit 1
}

# Read the groups from report_power
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> total]} {
    puts "power_split: cannot run: no $group line in report_power"
    exit 2
  }
  dict set groups $group [expr {$total * 1e3}]
}

# Read a figure from a report.json
proc report_figure {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "\"$name\":\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    puts "power_split: cannot run: no $name in $path"
    exit 2
  }
  return $value
}
set signoff_mw [report_figure $::env(POWER_SIGNOFF) power_mw]

# Add what sign-off counts on top of Liberty for each macro: the
# specification's macro power from the limits file, and at the top each
# partition's own sign-off power, since the partition's view has none.
set file [open $::env(POWER_LIMITS)]
set limits [read $file]
close $file
set added [dict create]
foreach {line master mw} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
  dict set added $master $mw
}
foreach {master report} $partitions {
  dict set added $master [report_figure $report power_mw]
}
set block [ord::get_db_block]
set macros_added 0.0
set placed [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $added $master]} {
    set macros_added [expr {$macros_added + [dict get $added $master]}]
    dict incr placed $master
  }
}
dict for {master mw} $added {
  if {![dict exists $placed $master]} {
    puts "power_split: FAIL: no $master in the database, which the limits or partitions name"
    exit 1
  }
  puts [format "power_split: %d x %s at %.3f mW added to the macros" [dict get $placed $master] $master $mw]
}

# Report the shares
set level [$block getName]
set total [dict get $groups Total]
set counted [expr {$total + $macros_added}]
puts ""
puts "power_split: $level at TT, [file normalize $::env(POWER_ODB)]"
puts [format "%-24s %12s %14s %7s" group report_power "as sign-off" share]
foreach {label group} {macros Macro {clock network} Clock registers Sequential {other logic} Combinational} {
  set value [dict get $groups $group]
  set as_signoff [expr {$group eq "Macro" ? $value + $macros_added : $value}]
  puts [format "%-24s %12.3f %14.3f %6.1f%%" $label $value $as_signoff [expr {100.0 * $as_signoff / $counted}]]
}
puts [format "%-24s %12.3f %14.3f" total $total $counted]
set difference [expr {100.0 * ($counted - $signoff_mw) / $signoff_mw}]
puts [format "%-24s %12s %14.3f %+6.2f%%" "sign-off power_mw" "" $signoff_mw $difference]

# Hold the total to within 1% of sign-off's
if {abs($difference) > 1.0} {
  puts [format "power_split: FAIL: %.3f mW against sign-off's %.3f mW" $counted $signoff_mw]
  exit 1
}
puts "power_split: within 1% of sign-off's total"
