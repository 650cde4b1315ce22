# Removal of unloaded buffers

# Remove the buffers that the clock moves and the new scan order left
# driving nothing. This comes last, since the resizer finds removed cells
# stale within the same session. Spare cells have no output net and stay.
set block [ord::get_db_block]
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  incr total $removed
}
puts "remove_unloaded: removed $total buffers left driving nothing"
