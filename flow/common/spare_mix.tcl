# Spare cell mix and grid area

# Master and share of the spares by kind. The gates take RVT, like most of
# either level's logic, and the flop is the flow's own scan flop.
set spare_mix {
  inv   INVx1_ASAP7_75t_R   3
  buf   BUFx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  ao22  AO22x1_ASAP7_75t_R  1
  oa22  OA22x2_ASAP7_75t_R  1
  xor2  XOR2x2_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_L  1
}

# 1.7% of the cells at global placement comes to about 1.5% of the placed
# cells at the end, since the tree and the repairs add about a tenth.
set spare_density 0.017
set spare_reach [ord::microns_to_dbu 30]

# The specification's limits set no fanout limit, so a tie takes at most
# the placement repair's 32 loads.
set tie_loads 32

# Row pieces outside the macros and their halos, as {x0 y0 x1 y1 orient}
proc spare_free_rows {block} {
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin {0 0 0 0}
    if {$halo ne "NULL"} {
      set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margin left bottom right top
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky0 >= $y1 || $ky1 <= $y0} continue
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$kx1 <= $a || $kx0 >= $b} {
          lappend cut $span
          continue
        }
        if {$kx0 > $a} {
          lappend cut [list $a $kx0]
        }
        if {$kx1 < $b} {
          lappend cut [list $kx1 $b]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span a b
      lappend pieces [list $a $y0 $b $y1 [$row getOrient]]
    }
  }
  return $pieces
}
