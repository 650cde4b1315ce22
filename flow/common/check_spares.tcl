# Spare cell checks

# Usage: openroad -exit check_spares.tcl with CHECK_ODB set, and optionally
# CHECK_DAMAGE naming a Tcl script that damages the loaded copy first, such
# as tests/cases/spares/remove_cluster.tcl, which must then fail.
set odb $::env(CHECK_ODB)
puts "check_spares: reading $odb"
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc finding {ok text} {
  upvar failures failures
  if {$ok} {
    puts "check_spares: ok   $text"
  } else {
    puts "check_spares: FAIL $text"
    incr failures
  }
}

if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

# mix, density, reach and tie loads that flow/common/spares.tcl places
source [file join [file dirname [info script]] spare_mix.tcl]
set reach $spare_reach
# Legalizing may move a cluster's centre this far.
set slack [ord::microns_to_dbu 2]

# Sort the cells into spares, by cluster and kind, and the rest, counting
# cells and area as the run records do, taps and fillers aside
set kind_of [dict create]
foreach {kind name weight} $spare_mix {
  dict set kind_of $name $kind
}
set spares {}
set ties {}
set clusters [dict create]
set counts [dict create]
set unknown 0
set logic {}
set cells_without 0
set area_without 0.0
set cells_with 0
set area_with 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells_with
  set area_with [expr {$area_with + $area}]
  if {![regexp {^spare_(r\d+c\d+)_} [$inst getName] -> label]} {
    incr cells_without
    set area_without [expr {$area_without + $area}]
    lappend logic [$inst getLocation]
    continue
  }
  set name [$master getName]
  if {[dict exists $kind_of $name]} {
    dict incr counts [dict get $kind_of $name]
    lappend spares $inst
  } elseif {[string match TIE* $name]} {
    lappend ties $inst
  } else {
    incr unknown
    puts "check_spares:      [$inst getName] is a $name, which is no spare kind"
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend clusters $label [list $x $y]
}
finding [expr {$unknown == 0}] "every cell named spare_ is a spare kind or a tie ($unknown others)"

# Compare each kind with its share of the count recorded at insertion
set property [odb::dbIntProperty_find $block spare_basis]
if {$property eq "NULL"} {
  finding 0 "no spare_basis property: no spares were inserted in this database"
  set basis 0
} else {
  set basis [$property getValue]
  finding [expr {$basis > 0 && $basis <= $cells_without}] \
    "spares sized on $basis placed cells, $cells_without placed cells now"
}
set total [expr {round($spare_density * $basis)}]
set weight_sum 0
foreach {kind name weight} $spare_mix {
  incr weight_sum $weight
}
set expected [dict create]
set remainders {}
set given 0
foreach {kind name weight} $spare_mix {
  set exact [expr {double($total) * $weight / $weight_sum}]
  dict set expected $kind [expr {int($exact)}]
  lappend remainders [list $kind [expr {$exact - int($exact)}]]
  incr given [expr {int($exact)}]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$total - $given - 1}]] {
  dict incr expected [lindex $entry 0]
}
puts "check_spares:"
puts [format "check_spares:      %-6s %-20s %6s %9s" kind master count expected]
set found_total 0
foreach {kind name weight} $spare_mix {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  incr found_total $count
  puts [format "check_spares:      %-6s %-20s %6d %9d" $kind $name $count [dict get $expected $kind]]
}
puts [format "check_spares:      %-6s %-20s %6d %9s" tie TIE* [llength $ties] ""]
puts [format "check_spares:      %-6s %-20s %6d %9d" all "" $found_total $total]
puts "check_spares:"
foreach {kind name weight} $spare_mix {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set want [dict get $expected $kind]
  if {$count == 0} {
    finding 0 "$kind missing"
  } else {
    finding [expr {$count >= $want}] "$kind: $count of $want"
  }
}

# Tie every spare input, leave every spare output without a net
set untied 0
set connected 0
set unplaced 0
set touch 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr untied
        puts "check_spares:      [$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    } elseif {$net ne "NULL"} {
      incr connected
      puts "check_spares:      [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  set flop [string match SDF* [[$inst getMaster] getName]]
  if {[$inst isDoNotTouch] == $flop} {
    incr touch
    puts "check_spares:      [$inst getName] [expr {$flop ? "is" : "is not"}] dont_touch"
  }
}
finding [expr {[llength $spares] > 0 && $untied == 0}] "every input of [llength $spares] spares tied ($untied not)"
finding [expr {$connected == 0}] "no spare output connected ($connected are)"
finding [expr {$touch == 0}] "dont_touch on every spare but the flops ($touch wrong)"

# Hold each tie to the fanout limit and every spare to a place
set heavy 0
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} {
    set net [[$tie findITerm H] getNet]
  }
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  if {$loads > $tie_loads || ![$tie isDoNotTouch]} {
    incr heavy
    puts "check_spares:      [$tie getName] drives $loads loads, dont_touch [$tie isDoNotTouch]"
  }
}
finding [expr {[llength $ties] > 0 && $heavy == 0}] "[llength $ties] ties, dont_touch, at most $tie_loads loads each ($heavy not)"
foreach inst [concat $spares $ties] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
finding [expr {$unplaced == 0}] "every spare placed ($unplaced not)"

# Recompute the grid over the standard-cell area
# Free rows are the rows outside every macro and its halo. A grid point is
# moved to the nearest free row that fits the widest spare, and dropped
# where that lies out of reach. A cluster serves every moved point within
# half a pitch of it.
set pieces [spare_free_rows $block]
set widest 0
foreach {kind name weight} $spare_mix {
  set widest [expr {max($widest, [[$db findMaster $name] getWidth])}]
}
set area_x0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
set area_y0 [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 1}]]
set area_x1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 2}]]
set area_y1 [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 3}]]
set columns [expr {int(ceil(double($area_x1 - $area_x0) / $reach))}]
set rows [expr {int(ceil(double($area_y1 - $area_y0) / $reach))}]
set pitch_x [expr {double($area_x1 - $area_x0) / $columns}]
set pitch_y [expr {double($area_y1 - $area_y0) / $rows}]
set merge [expr {min($pitch_x, $pitch_y) / 2}]

# cluster centres
set centres {}
dict for {label places} $clusters {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign $place x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centres $label [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# Find a cluster for each grid point
set points 0
set dropped 0
set empty 0
set serving {}
set worst 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($area_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($area_y0 + ($row + 0.5) * $pitch_y)}]
    set best Inf
    foreach piece $pieces {
      lassign $piece a y0 b y1
      if {$b - $a < $widest} continue
      set px [expr {min(max($x, $a), $b - $widest)}]
      set distance [expr {abs($px - $x) + abs($y0 - $y)}]
      if {$distance < $best} {
        set best $distance
        set free_x $px
        set free_y $y0
      }
    }
    if {$best > $reach} {
      incr dropped
      continue
    }
    incr points
    set nearest Inf
    dict for {label centre} $centres {
      lassign $centre cx cy
      set distance [expr {abs($cx - $free_x) + abs($cy - $free_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_label $label
      }
    }
    if {$nearest > $merge + $slack} {
      incr empty
      puts [format "check_spares:      grid point r%dc%d, on free rows at (%.2f, %.2f), has no cluster" $row $column \
        [expr {$free_x / $dbu}] [expr {$free_y / $dbu}]]
      continue
    }
    dict set serving $nearest_label 1
    set worst [expr {max($worst, $nearest)}]
  }
}
puts [format "check_spares: grid %d x %d at %.2f x %.2f um, %d points within reach of free rows, %d dropped" \
  $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $points $dropped]
finding [expr {$points > 0 && $empty == 0}] [format \
  "a cluster within %.1f um of every one of %d grid points (%d without, nearest at most %.1f um)" \
  [expr {($merge + $slack) / $dbu}] $points $empty [expr {$worst / $dbu}]]
set extra {}
foreach label [dict keys $centres] {
  if {![dict exists $serving $label]} {
    lappend extra $label
  }
}
finding [expr {![llength $extra]}] "every cluster serves a grid point ([llength $extra] not: [lrange $extra 0 4])"

# Measure the farthest logic cell from a cluster
set farthest 0
set farthest_place {0 0}
if {[dict size $centres]} {
  foreach place $logic {
    lassign $place x y
    set nearest Inf
    foreach centre [dict values $centres] {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_place $place
    }
  }
}
lassign $farthest_place x y
finding [expr {[dict size $centres] > 0 && $farthest <= $reach + $slack}] [format \
  "logic cells at most %.1f um from a cluster, Manhattan (farthest at %.2f, %.2f)" \
  [expr {$farthest / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]

# cells and area with and without spares
puts [format "check_spares: without spares %d cells, %.1f um2" $cells_without $area_without]
puts [format "check_spares: with spares    %d cells, %.1f um2 (%d spares and %d ties, %.2f%% of the cells, %.1f um2)" \
  $cells_with $area_with $found_total [llength $ties] [expr {100.0 * $found_total / max(1, $cells_without)}] \
  [expr {$area_with - $area_without}]]

if {$failures > 0} {
  puts "check_spares: FAIL: $failures findings"
  exit 1
}
puts "check_spares: PASS"
