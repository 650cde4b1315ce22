# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]

source [file join [file dirname [info script]] spare_mix.tcl]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Nearest place for a cell of the given width on a free row piece, as
# {x y orient distance}, or {} where none fits
proc spare_nearest {pieces x y width} {
  set best {}
  foreach piece $pieces {
    lassign $piece a y0 b y1 orient
    if {$b - $a < $width} continue
    set px [expr {min(max($x, $a), $b - $width)}]
    set distance [expr {abs($px - $x) + abs($y0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best [list $px $y0 $orient $distance]
    }
  }
  return $best
}

# count the placed cells as the run records do, taps and fillers aside
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  incr cells
}
set total [expr {round($spare_density * $cells)}]

# Share the spares out by kind, by largest remainder
set weight_sum 0
foreach {kind name weight} $spare_mix {
  incr weight_sum $weight
}
set counts {}
set remainders {}
set given 0
foreach {kind name weight} $spare_mix {
  set exact [expr {double($total) * $weight / $weight_sum}]
  dict set counts $kind [expr {int($exact)}]
  lappend remainders [list $kind [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total - $given - 1}]] {
  dict incr counts [lindex $entry 0]
}

# Lay a regular grid over the standard-cell area
# A pitch of at most the reach keeps every point of a grid square within
# reach of the square's centre (Manhattan).
set pieces [spare_free_rows $block]
set widest 0
foreach {kind name weight} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "spares: no master $name"
  }
  dict set masters $kind $master
  set widest [expr {max($widest, [$master getWidth])}]
}
set area_x0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
set area_y0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
set area_x1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
set area_y1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]
set columns [expr {int(ceil(double($area_x1 - $area_x0) / $spare_reach))}]
set rows [expr {int(ceil(double($area_y1 - $area_y0) / $spare_reach))}]
set pitch_x [expr {double($area_x1 - $area_x0) / $columns}]
set pitch_y [expr {double($area_y1 - $area_y0) / $rows}]
puts [format "spares: %d placed cells, %d spares, grid %d x %d at %.2f x %.2f um" $cells $total \
  $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Move each grid point that falls on a macro or a halo to the nearest free
# row. A point is dropped only where no free row lies within reach, since
# no logic cell can then be within reach of it. A moved point that lands
# within half a pitch of a cluster joins it, so that a channel between two
# grid columns gets one cluster rather than two side by side.
set merge [expr {min($pitch_x, $pitch_y) / 2}]
set groups {}
set dropped 0
set joined 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($area_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($area_y0 + ($row + 0.5) * $pitch_y)}]
    lassign [spare_nearest $pieces $x $y $widest] free_x free_y orient distance
    if {$distance > $spare_reach} {
      incr dropped
      continue
    }
    set home -1
    set index 0
    foreach group $groups {
      lassign $group label group_x group_y points
      if {abs($group_x - $free_x) + abs($group_y - $free_y) <= $merge} {
        set home $index
        break
      }
      incr index
    }
    if {$home < 0} {
      lappend groups [list "r${row}c$column" $free_x $free_y [list [list $free_x $free_y]]]
      continue
    }
    incr joined
    lassign [lindex $groups $home] label group_x group_y points
    lappend points [list $free_x $free_y]
    set mean_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set mean_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    lset groups $home [list $label $mean_x $mean_y $points]
  }
}
set clusters {}
foreach group $groups {
  lassign $group label x y points
  lassign [spare_nearest $pieces $x $y $widest] free_x free_y
  lappend clusters [list $label $free_x $free_y [llength $points]]
}
set cluster_count [llength $clusters]
if {!$cluster_count} {
  utl::error FLW 983 "spares: no free row within reach of any grid point"
}
puts "spares: $cluster_count clusters, $joined grid points joined a cluster nearby, $dropped dropped out of reach of any row"

# Deal the spares out kind after kind. Each goes to one of the clusters
# with the fewest of its kind, the one farthest from every cluster that
# already has more, where each spare that a cluster holds above the
# smallest cluster counts as a reach of distance. A kind too few for every
# cluster is then spread over the whole level, and the clusters stay
# within a few spares of each other.
set members [dict create]
set sizes [lrepeat $cluster_count 0]
foreach {kind name weight} $spare_mix {
  set have [lrepeat $cluster_count 0]
  for {set n 0} {$n < [dict get $counts $kind]} {incr n} {
    set fewest [tcl::mathfunc::min {*}$have]
    set smallest [tcl::mathfunc::min {*}$sizes]
    set best -1
    set best_score -Inf
    for {set index 0} {$index < $cluster_count} {incr index} {
      if {[lindex $have $index] != $fewest} continue
      lassign [lindex $clusters $index] label x y
      set distance 1e12
      for {set other 0} {$other < $cluster_count} {incr other} {
        if {[lindex $have $other] <= $fewest} continue
        lassign [lindex $clusters $other] other_label other_x other_y
        set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $y))}]
      }
      set score [expr {$distance - ([lindex $sizes $index] - $smallest) * $spare_reach}]
      if {$score > $best_score} {
        set best $index
        set best_score $score
      }
    }
    dict lappend members $best $kind
    lset have $best [expr {[lindex $have $best] + 1}]
    lset sizes $best [expr {[lindex $sizes $best] + 1}]
  }
}

# Create each cluster's cells around its point, in four rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster label x y points
  set kinds [expr {[dict exists $members $cluster_index] ? [dict get $members $cluster_index] : {}}]
  incr cluster_index
  set spares {}
  set serial [dict create]
  set inputs 0
  foreach kind $kinds {
    dict incr serial $kind
    set name "spare_${label}_${kind}_[expr {[dict get $serial $kind] - 1}]"
    set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
    if {$inst eq "NULL"} {
      utl::error FLW 982 "spares: $name exists already"
    }
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
  }
  set ties {}
  for {set n 0} {$n < max(1, int(ceil(double($inputs) / $tie_loads)))} {incr n} {
    set tie [odb::dbInst_create $block $tie_master "spare_${label}_tie_$n"]
    set net [odb::dbNet_create $block "spare_${label}_low_$n"]
    [$tie findITerm L] connect $net
    lappend ties [list $tie $net]
  }

  # Tie every input low and leave every output without a net. A flop's
  # CLK is tied too, so that the tree builder does not clock it.
  set load 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [lindex $ties [expr {$load / $tie_loads}] 1]
      incr load
    }
  }

  # Place the cells in rows above and below the point
  set cells_here [concat [lmap entry $ties {lindex $entry 0}] $spares]
  set width 0
  foreach inst $cells_here {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 4 + $widest}]
  set offsets {0 1 -1 2}
  set slot 0
  set cursor [expr {$x - $row_width / 2}]
  foreach inst $cells_here {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $x + $row_width / 2 && $slot < 3} {
      incr slot
      set cursor [expr {$x - $row_width / 2}]
    }
    set target_y [expr {$y + [lindex $offsets $slot] * $row_height}]
    set place [spare_nearest $pieces $cursor $target_y $cell_width]
    lassign $place cell_x cell_y cell_orient
    $inst setOrient $cell_orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
    incr created
  }
  puts [format "spares: cluster %s at (%.2f, %.2f) for %d grid points, %d spares, %d ties" $label \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $points [llength $spares] [llength $ties]]
}

# Connect the supplies, then set dont_touch on every spare but the flops
# and on the ties. global_connect skips a dont_touch cell (ODB-0383), and
# a dont_touch flop stops the tree builder (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Record the count that the spares were sized on, for check_spares.tcl
odb::dbIntProperty_create $block spare_basis $cells
puts "spares: $created cells created, [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"
