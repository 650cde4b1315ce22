# txenc clock tree preparation

# Estimate clock wires as M5, which the tree routes on, rather than the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# Take the queue macros and the partitions off clk_core for the tree. The
# tree builder puts macros on a tree of their own. The queue macros were
# reached far from the time of their registers' clock, which cost thousands
# of hold buffers at wd_in. For the partitions it delayed the whole register
# tree by 270 ps at SS to meet their internal insertion delay, while every
# gated branch stayed early. post_cts.tcl hangs each queue macro on the
# register tree beside it and feeds the partitions ahead of the tree.
global txenc_queue_clocks txenc_pair_clocks
set txenc_queue_clocks {}
set txenc_pair_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_2048x39"} {
        set clock_pin [$inst findITerm clk]
        lappend txenc_queue_clocks [list $inst [$clock_pin getNet]]
    } elseif {$master eq "line_pair"} {
        set clock_pin [$inst findITerm clk_core]
        lappend txenc_pair_clocks [list $inst [$clock_pin getNet]]
    } else {
        continue
    }
    puts "took [$inst getName]/[[$clock_pin getMTerm] getName] off [[$clock_pin getNet] getName]"
    $clock_pin disconnect
}
if {[llength $txenc_queue_clocks] != 4 || [llength $txenc_pair_clocks] != 4} {
    utl::error FLW 930 "pre_cts: found [llength $txenc_queue_clocks] queue macros and [llength $txenc_pair_clocks] partitions"
}

# Give each of the two groups of pass-through registers its own clk_up
# root. Built as one tree from the west port, the east stage hung on one
# leaf at the end of a 340 um wire, so its registers saw 198 ps of clock
# slew and 99 ps of skew. A root buffer at the centre of each group makes
# the builder cluster each group on its own, and balance_clocks.tcl
# balances the two.
global txenc_up_roots
set block [ord::get_db_block]
set up_net [[$block findBTerm clk_up] getNet]

# Split the registers into two groups along x where the groups come out
# tightest. Split at the die's middle, a group with registers on both sides
# of the column's centre got leaves 70 um long.
set pins {}
foreach iterm [$up_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend pins [list $iterm $x]
}
set pins [lsort -integer -index 1 $pins]
set xs [lmap entry $pins {expr {double([lindex $entry 1])}}]
set count [llength $xs]
set best_split 1
set best_cost Inf
set prefix [list 0.0]
set squares [list 0.0]
foreach value $xs {
    lappend prefix [expr {[lindex $prefix end] + $value}]
    lappend squares [expr {[lindex $squares end] + $value * $value}]
}
for {set split 1} {$split < $count} {incr split} {
    set left_sum [lindex $prefix $split]
    set right_sum [expr {[lindex $prefix end] - $left_sum}]
    set cost [expr {[lindex $squares end] - $left_sum * $left_sum / $split - $right_sum * $right_sum / ($count - $split)}]
    if {$cost < $best_cost} {
        set best_cost $cost
        set best_split $split
    }
}
set sides [dict create west [lmap entry [lrange $pins 0 [expr {$best_split - 1}]] {lindex $entry 0}] \
    east [lmap entry [lrange $pins $best_split end] {lindex $entry 0}]]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set txenc_up_roots {}
dict for {side pins} $sides {
    if {[llength $pins] < 2} {
        utl::error FLW 932 "pre_cts: the $side pass-through group has [llength $pins] clk_up pins"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $root_master "clk_up_${side}_root"]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_up_${side}"]
    $net setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $up_net
    [$buffer findITerm Y] connect $net
    lappend txenc_up_roots $buffer
    puts [format "pre_cts: %d clk_up pins of the %s group on clk_up_%s_root" [llength $pins] $side $side]
}
detailed_placement
