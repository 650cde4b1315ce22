# txenc timing repair after the clock tree

# Clock each queue macro through a buffer of its own, fed from the net two
# levels above the leaf of the queue register nearest its clock pin, so that
# the macro is clocked a little ahead of its registers. Hung on the leaf itself, its
# clock pin slowed that leaf by 80 ps at SS. The queue's registers are all
# on clk_core and none is behind a clock gate.
global txenc_queue_clocks txenc_pair_clocks
set block [ord::get_db_block]
set leaf_pins {}
foreach inst [$block getInsts] {
    if {![string match u_queue.* [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lappend leaf_pins $clock_pin
}
# A BUFx8 loads the net above the leaf less than the tree's BUFx24, whose
# input slowed the leaves beside it past the slew limit.
set macro_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach entry $txenc_queue_clocks {
    lassign $entry inst root
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf_pin $leaf_pins {
        lassign [$leaf_pin getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_pin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "no register clock pin found for [$inst getName]"
    }
    set leaf_driver [[[$best getNet] getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    # Go one more buffer up where there is one, so that the macro is clocked
    # a tree level ahead of its registers. Beside them, three of its write
    # data inputs missed hold at FF by 3 ps in sign-off after the flow had
    # repaired them with 12 ps of margin.
    set above [$parent getFirstOutput]
    if {$above ne "NULL" && [regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
        set parent [[[$above getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $macro_buffer_master "[$inst getName]_clock_buffer"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "[$inst getName]_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    puts [format "clocked %s/clk from %s, above the leaf of its register %.1f um away" [$inst getName] \
        [$parent getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# Feed each partition's clock pin from the clk_core port through a buffer
# of its own, placed at the port, and a chain of BUFx16f every 80 um along
# the port strip and down the channel beside the partition's pin.
# balance_clocks.tcl then delays either the feeds or the top's own tree, so
# that the partitions' registers run with the top's at the insertion delay
# that the views give. repair_clock_nets did this work before: at its own
# distance it left a 150 um wire with 224 ps of slew at the pin, every 50 um
# its small buffers took 270 ps to a south partition, and every 100 um it
# also split the clk_up leaves, whose new buffers drove registers 70 um
# apart past the 60 ps clock-slew limit.
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set step [ord::microns_to_dbu 80]
set inset [ord::microns_to_dbu 3]
foreach entry $txenc_pair_clocks {
    lassign $entry inst original
    set name [$inst getName]
    set buffer [odb::dbInst_create $block $root_master "${name}_clock_root"]
    set x [$port_box xMin]
    set y [expr {[$core yMax] - [$root_master getHeight]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $port_net

    # repeaters along the strip, then down beside the pin
    lassign [[$inst findITerm clk_core] getAvgXY] found pin_x pin_y
    if {abs($pin_x - [[$inst getBBox] xMin]) < abs($pin_x - [[$inst getBBox] xMax])} {
        set channel_x [expr {int($pin_x) - $inset - [$feed_master getWidth]}]
    } else {
        set channel_x [expr {int($pin_x) + $inset}]
    }
    set points {}
    set length [expr {abs($channel_x - $x) + abs($y - int($pin_y))}]
    for {set distance $step} {$distance < $length - $step / 2} {incr distance $step} {
        set along [expr {min($distance, abs($channel_x - $x))}]
        set down [expr {$distance - $along}]
        lappend points [list [expr {$x + ($channel_x > $x ? $along : -$along)}] [expr {$y - $down}]]
    }
    # End the feed beside the pin. The partition's clock branches part at
    # its pin, so the wire into the pin counts twice in flat timing, once
    # late and once early: with 118 um of it, a path inside u_pair2 read
    # 6.6 ps worse flat than in the partition alone.
    lappend points [list $channel_x [expr {int($pin_y) - [$feed_master getHeight] / 2}]]
    set driver [$buffer findITerm Y]
    set index 0
    foreach point $points {
        set repeater [odb::dbInst_create $block $feed_master "${name}_clock_feed_$index"]
        $repeater setLocation {*}$point
        $repeater setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_clk_core_$index"]
        $net setSigType CLOCK
        $driver connect $net
        [$repeater findITerm A] connect $net
        set driver [$repeater findITerm Y]
        incr index
    }
    set net [odb::dbNet_create $block "${name}_clk_core"]
    $net setSigType CLOCK
    $driver connect $net
    [$inst findITerm clk_core] connect $net
    puts [format "fed %s/clk_core from the clk_core port through %s_clock_root and %d repeaters over %.0f um" \
        $name $name $index [ord::dbu_to_microns $length]]
}
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The first clock gate above a clock net, or NULL, and the port net that
# the tree starts from
proc txenc_clock_path {net} {
    set gate NULL
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {$gate eq "NULL"} {
                set gate $inst
            }
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [list $gate $net]
}

proc txenc_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc txenc_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the clock arrivals at SS of the clk_core registers, on the free
# tree and behind each clock gate.
proc txenc_core_arrivals {block port_net} {
    set free {}
    set gated {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [txenc_clock_path [[$inst findITerm CLK] getNet]] gate root
        if {$root ne $port_net} continue
        set arrival [txenc_arrival "[$inst getName]/CLK"]
        if {$gate eq "NULL"} {
            lappend free $arrival
        } else {
            dict lappend gated [$gate getName] $arrival
        }
    }
    return [list $free $gated]
}

# The free tree's nets below the port, each with its driver's arrival at SS
# and the places of its pins. The partitions' feeds are left out.
proc txenc_free_nets {port_net} {
    set nets {}
    set queue [list $port_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
            if {[string match *_clock_root [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set places {}
            foreach load [$output getITerms] {
                lappend places [[$load getInst] getLocation]
            }
            lappend nets [list $output [txenc_arrival "[$inst getName]/Y"] $places]
            lappend queue $output
        }
    }
    return $nets
}

# Move each clock gate up the free tree by the depth of the branch behind
# it. The tree builder balances the gates' clock pins against the free
# registers, so the registers behind a gate came late by the gate and its
# branch. Each gate takes the net within 30 um whose arrival comes closest
# to the free registers' mean less the branch, and no earlier than its
# enable's setup allows. Nets further away were tried and their long wires
# made the gates late again. The net's driver must also lie within 60 um:
# sixteen gates of the merger took an upper net of the tree whose driver
# stood 106 um away, and its slew at their clock pins reached 334 ps at SS
# at global route.
lassign [txenc_core_arrivals $block $port_net] free gated
set register_mean [txenc_mean $free]
set tree [txenc_free_nets $port_net]
puts [format "free registers: %d, mean clock arrival %.1f ps at SS" [llength $free] $register_mean]
set dbu [$block getDefUnits]
dict for {name arrivals} $gated {
    set gate [$block findInst $name]
    set gate_pin [$gate findITerm CLK]
    set gate_arrival [txenc_arrival "$name/CLK"]
    set branch [expr {[txenc_mean $arrivals] - $gate_arrival}]
    set target [expr {$register_mean - $branch}]
    # An earlier clock takes time from the enable's path, so keep 30 ps of
    # its setup slack.
    set enable_slack [get_property [get_pins "$name/ENA"] slack_max]
    set earliest [expr {$gate_arrival - max(0.0, $enable_slack - 30.0)}]
    lassign [$gate getLocation] x y
    set best ""
    set best_cost 0
    foreach entry $tree {
        lassign $entry net arrival places
        set distance 1e9
        foreach place $places {
            lassign $place px py
            set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set reach [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$net ne [$gate_pin getNet] && ($distance > 30 || $reach > 60 || $arrival < $earliest)} continue
        set cost [expr {abs($arrival - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_distance $distance
        }
    }
    set old [$gate_pin getNet]
    if {$best ne $old} {
        $gate_pin disconnect
        $gate_pin connect $best
    }
    puts [format "gate %s: branch %.1f ps, %s %s to %s, %.1f um away, %.1f ps off its target" $name $branch \
        [expr {$best eq $old ? "kept on" : "moved from"}] [$old getName] [$best getName] $best_distance $best_cost]
}

estimate_parasitics -placement
lassign [txenc_core_arrivals $block $port_net] free gated
set means {}
dict for {name arrivals} $gated {
    lappend means [txenc_mean $arrivals]
}
puts [format "after the moves: free registers at %.1f ps, gated branches from %.1f to %.1f ps at SS" \
    [txenc_mean $free] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
set ::split_leaves_roots [lmap root $::txenc_up_roots {[$root findITerm Y] getNet}]
lappend ::split_leaves_roots [[$block findBTerm clk_core] getNet]
set ::split_leaves_gates 0
source [file join [file dirname [info script]] .. common split_leaves.tcl]
source [file join [file dirname [info script]] balance_clocks.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
set ::scan_reorder_chains {8 9 10 11}
source [file join [file dirname [info script]] .. common scan_reorder.tcl]
global_connect

# Read the constraints again so that the port budgets count from the built
# tree. ORFS has unset SDC_FILE by now, hence TXENC_SDC.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TXENC_SDC)
estimate_parasitics -placement

# Buffer the scan wires of the new order, which placement's repair has not
# seen.
repair_design
estimate_parasitics -placement

# repair
source [file join [file dirname [info script]] .. common hold_margins.tcl]
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Remove the buffers that the gate moves and the new scan order left
# driving nothing.
source [file join [file dirname [info script]] .. common remove_unloaded.tcl]
