# Timing ECO on a routed database

# Run through ORFS in the ECO's flow variant, with ECO_SOURCE naming the
# routed variant's results folder and ECO_SDC the constraints. Writes
# 6_1_fill.odb, from which ORFS writes the final views and the GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Keep the flow's cell restrictions. Without them the resizer took HB delay
# cells as fanout buffers, with over 500 ps of slew behind them.
set_dont_use $::env(DONT_USE_CELLS)

# constraints as the flow reads them after the tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Read sign-off's own extraction of the routed database, once for each
# corner. With the flow's extraction the top's hold at FF read 1.5 ps better
# than sign-off's (record 14), and with one read for both corners a few ps
# off.
foreach {corner extraction} {slow SS fast FF} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$extraction.spef
}
proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# Note each net's pins and their places, to find the nets that change. A
# threshold-voltage swap keeps the footprint and the pins, so the master is
# left out.
proc eco_cell_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
proc eco_net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
        [eco_cell_base [[$inst getMaster] getName]]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set before [eco_net_state $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Keep the global router up to date from here on. It is told of every
# edit, and without routes it stops the session (a crash in swapMaster).
remove_fillers
global_route -start_incremental

# Repair slew first
# The resizer estimates a net that it touches from its global route, and a
# net whose cell was swapped has none until the router's incremental pass
# (RSZ-0074), so slew goes ahead of the swaps. With ECO_MAX_FANOUT it also
# splits every net with more loads: the placement repair left BUFx10s
# driving over 100 loads, whose slew at FF lies within a few percent of the
# limit and crossed it wherever a route came out longer.
if {[info exists ::env(ECO_MAX_FANOUT)]} {
  set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)

# Swap threshold voltages next
# swapMaster between flavours of one cell keeps every pin and shape, so
# these repairs need no new routing. The HB delay cells may change flavour
# too: the partition's first closing run left its worst input paths behind
# two HB4xp67_R each, which take 2.9 times as long at SS as at FF.
set delay_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $delay_cells
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
set_dont_use $delay_cells

# Keep each swap within its cell
# The swap may take another cell of the same width, whose pins lie
# elsewhere (an HB4xp67_R became a BUFx4_SL, and 24 nets were left open),
# so such a cell takes the fastest flavour of the cell that it was.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set original [dict get $masters $name]
  if {[eco_cell_base [[$inst getMaster] getName]] eq [eco_cell_base $original]} continue
  set fastest [[ord::get_db] findMaster "[eco_cell_base $original]_ASAP7_75t_SL"]
  if {$fastest eq "NULL"} {
    set fastest [[ord::get_db] findMaster $original]
  }
  puts "eco: $name takes [$fastest getName], not [[$inst getMaster] getName]"
  $inst swapMaster $fastest
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
      && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} {
    incr swapped
  }
}
puts "eco: $swapped cells swapped to another threshold voltage"
eco_report "after the slew repair and the threshold-voltage swaps"

# Repair the rest of setup, then hold, with new and resized cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
# Free the HB delay cells for hold only, so that a short miss takes one
# small cell.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $delay_cells
eco_report "after repair"

# Lock the cells that kept their place and size
# Legalizing then moves only new and resized cells. Unlocked, it moved
# their neighbours too, and 635 nets lost their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $name
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# List the new and resized cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]
      && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} continue
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.2f, %.2f)" [expr {[dict exists $masters $name] ? "resized" : "new"}] $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Drop the wires of every net whose pins changed or moved
set after [eco_net_state $block]
set reroute {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend reroute $name
}
global_route -end_incremental
puts "eco: [llength $reroute] nets to route again"

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_drc.rpt]
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

# Route again
# Where nets changed, every signal wire is dropped and the design is
# routed again along the global routes. Routed again net by net, with the
# rest of the design in place, the router met pins without an access point
# (DRT-1231) on nets that had not changed, and its violations grew past
# 1,800 in the first pass after the first such net was freed (runs/12).
# A cell swap with the global router open leaves the cell's nets without
# wires, although no pin moves: the partition's second round left 24 such
# nets open, and routing them again with the rest in place grew to 766
# violations. Where no net changed, the swaps are therefore listed, and
# eco_swaps.tcl makes them on the routed database itself.
set swap_list $::env(RESULTS_DIR)/eco_swaps.txt
file delete $swap_list
if {![llength $reroute]} {
  set handle [open $swap_list w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $handle "$name [[$inst getMaster] getName]"
      incr count
    }
  }
  close $handle
  puts "eco: no net changed, so detailed routing is skipped; $count swaps listed in $swap_list"
} else {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
  puts "eco: $dropped nets lose their wires and are routed again along their global routes"
  detailed_route {*}$route_args
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
