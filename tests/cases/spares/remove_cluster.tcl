# Spare cluster removed

# Sourced by flow/common/check_spares.tcl through CHECK_DAMAGE. Removes the
# first cluster found, its ties and their nets from the loaded copy.
set block [ord::get_db_block]
set label ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(r\d+c\d+)_} [$inst getName] -> label]} break
}
if {$label eq ""} {
  puts "check_spares: no spare cluster to remove"
  exit 2
}

# Remove the cells, then the tie nets. dont_touch comes off first, since
# odb refuses to destroy such a cell (ODB-0362).
set doomed {}
foreach inst [$block getInsts] {
  if {[string match "spare_${label}_*" [$inst getName]]} {
    lappend doomed $inst
  }
}
foreach inst $doomed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[string match "spare_${label}_*" [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
puts "check_spares: damaged: cluster $label removed, [llength $doomed] cells"
