# Floorplan facts for check_floorplan.py

read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {args} {
  lmap value $args { format %.3f [ord::dbu_to_microns $value] }
}

# outline
set die [$block getDieArea]
puts "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
set core [$block getCoreArea]
puts "core [microns [$core xMin] [$core yMin] [$core xMax] [$core yMax]]"

# M4 tracks, which the macros' pins must sit on
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}

# macros, with their halos, the mean x of their signal pins and the pins off track
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_values {none none none none}
  } else {
    set halo_values [microns [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set sum 0.0
  set count 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
    if {![dict exists $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
      incr off_track
    }
  }
  set pin_x [expr {$count ? [ord::dbu_to_microns [expr {round($sum / $count)}]] : "none"}]
  puts "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus]\
    [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo_values $pin_x $count $off_track"
  if {$halo ne "NULL"} {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

# standard cells inside a keep-out, and scan flops
set placed 0
set inside 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match SDF* [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
  if {![$inst isPlaced]} {
    continue
  }
  incr placed
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr inside
      if {$inside <= 5} {
        puts "intruder [$inst getName] [microns [$box xMin] [$box yMin]]"
      }
      break
    }
  }
}
puts "cells placed $placed inside_keepouts $inside scan_flops $scan_flops"

# block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      puts "pin [$bterm getName] [$bterm getSigType] [[$pin_box getTechLayer] getName]\
        [microns [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]"
    }
  }
}

# layers of the power grid
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
puts "supply_layers [lsort -unique $supply_layers]"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "layer [$layer getName] [$layer getRoutingLevel]"
  }
}

# scan chains, traced from each scan_in through buffers and SI pins
proc chain_next {net} {
  set queue [list $net]
  set seen {}
  set stages {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stages [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stages [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $stages
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end none
  while {$net ne "NULL"} {
    set stages [chain_next $net]
    if {[llength $stages] != 1} {
      set end "branch_[llength $stages]"
      break
    }
    lassign [lindex $stages 0] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    incr length
    if {$length > 100000} {
      set end loop
      break
    }
    set net [[$what findITerm QN] getNet]
  }
  puts "chain scan_in\[$chain\] $length $end"
}

# scan enables reached from scan_en through buffers
set queue [list [[$block findBTerm scan_en] getNet]]
set enabled 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr enabled
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_enables $enabled plain_flops $plain"

# utilization as the project defines it
source [file join [file dirname [info script]] utilization.tcl]
puts "facts end"
