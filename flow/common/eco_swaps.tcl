# Threshold-voltage swaps on a routed database

# Make the swaps that eco.tcl listed on the routed database that it read,
# ECO_SOURCE, with every wire in place, since the flavours of one cell
# share their pins and shapes.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# swap each listed cell
set handle [open $::env(RESULTS_DIR)/eco_swaps.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set count 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 995 "eco_swaps: cannot swap $name to $master_name"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    utl::error FLW 996 "eco_swaps: $master_name is not as wide as [[$inst getMaster] getName] of $name"
  }
  $inst swapMaster $master
  incr count
}
puts "eco_swaps: swapped $count cells on $::env(ECO_SOURCE)/6_final.odb"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco_swaps: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
