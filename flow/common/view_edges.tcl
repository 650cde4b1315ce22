# Edge limit of a timing view

# Give every data input of a written view the max_transition at which its
# setup checks were written, so that the level above repairs and checks
# its edges against it. write_timing_model writes no such limit.
proc view_edge_limit {path limit clocks} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set count 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $clocks} {
      lappend out "${indent}max_transition : $limit;"
      incr count
    }
    set pin ""
  }
  if {!$count} {
    utl::error FLW 991 "view_edges: no data input found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "view_edges: $path, max_transition $limit on $count data inputs"
}
