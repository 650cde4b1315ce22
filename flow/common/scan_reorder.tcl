# Scan chain order by clock leaf

# Reorder the chains that ::scan_reorder_chains lists once the tree is
# built, so that neighbours in a chain share a clock leaf wherever they can.
# Stitched by place alone, a chain ran from leaf to leaf and between gated
# and free branches, and at the top 1,300 scan inputs missed hold by up to
# 110 ps. Each chain keeps its flops and its first flop, which stands by the
# scan_in pin. The leaves follow each other in the order the stitch swept
# them, and each leaf keeps the stitch's order.
source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set listing_path $::env(RESULTS_DIR)/scan_chains.txt
set listing [open $listing_path]
set lines [split [string trimright [read $listing] "\n"] "\n"]
close $listing

# read the stitched chains
set chains {}
set chain ""
foreach line $lines {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain header $line
    dict set chains $chain members {}
  } else {
    dict with chains $chain {
      lappend members [string trim $line]
    }
  }
}

set new_lines {}
dict for {chain entry} $chains {
  set members [dict get $entry members]
  if {$chain ni $::scan_reorder_chains} {
    lappend new_lines [dict get $entry header]
    foreach member $members {
      lappend new_lines "  $member"
    }
    continue
  }

  # group the flops after the first by clock leaf, in the stitch's order
  set flops {}
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 961 "scan_reorder: chain $chain lists $name, which the design does not hold"
    }
    lappend flops $inst
  }
  set first [lindex $flops 0]
  set groups {}
  set leaves {}
  foreach flop [lrange $flops 1 end] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} {
      lappend leaves $leaf
    }
    dict lappend groups $leaf $flop
  }

  # Order the leaves by the mean position of their flops in the chain, which
  # keeps the stitch's sweep.
  set rank {}
  set index 0
  foreach flop [lrange $flops 1 end] {
    dict lappend rank [[[$flop findITerm CLK] getNet] getName] $index
    incr index
  }
  set keyed {}
  foreach leaf $leaves {
    set positions [dict get $rank $leaf]
    lappend keyed [list $leaf [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]]
  }
  set order [list $first]
  foreach leaf_rank [lsort -real -index 1 $keyed] {
    lappend order {*}[dict get $groups [lindex $leaf_rank 0]]
  }

  # restitch: the port net into the first SI, each QN into the next SI, and
  # the last QN into the scan_out port's buffer
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set output_buffer [[$output_net getFirstOutput] getInst]
  set output_pin [$output_buffer findITerm A]
  set input_net [[$first findITerm SI] getNet]
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
  }
  $output_pin disconnect
  set last [scan_link $block $order $input_net]
  $output_pin connect $last
  puts "scan_reorder: chain $chain, [llength $order] flops on [llength $leaves] clock leaves"

  lappend new_lines [dict get $entry header]
  foreach flop $order {
    lappend new_lines "  [$flop getName]"
  }
}

set listing [open $listing_path w]
puts $listing [join $new_lines "\n"]
close $listing
