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

# Give each pass-through stage its own clk_up root. Built as one tree from
# the west port, the east stage hung on one leaf at the end of a 340 um
# wire, so its registers saw 198 ps of clock slew and 99 ps of skew. A root
# buffer at the centre of each stage's registers makes the builder cluster
# each stage on its own, and post_cts.tcl balances the two.
global txenc_up_roots
set block [ord::get_db_block]
set up_net [[$block findBTerm clk_up] getNet]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set sides [dict create west {} east {}]
foreach iterm [$up_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    dict lappend sides [expr {$x < $middle ? "west" : "east"}] $iterm
}
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set txenc_up_roots {}
dict for {side pins} $sides {
    if {[llength $pins] < 2} {
        utl::error FLW 932 "pre_cts: the $side pass-through stage has [llength $pins] clk_up pins"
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
    puts [format "pre_cts: %d clk_up pins of the %s stage on clk_up_%s_root" [llength $pins] $side $side]
}
detailed_placement
