# Clock leaves split by distance

# Hang the registers that lie more than 25 um from their leaf's driver on a
# buffer of their own, placed among them and fed from the net above the
# leaf. The tree builder fills its leaves by count, not by distance. At the
# top, on clk_up, the pass-through registers trail off along the channel,
# so one west leaf reached a register 99 um away and six of its pins read
# 94 ps of clock slew at TT against the 60 ps limit. On clk_core one leaf
# beside the queue column reached a merger register 105 um away (78.6 ps).
# In a partition a FIFO word's 32 registers spread over 50 um, and one leaf
# of a word 45 um from its driver read 63 ps at TT. The leaves are found
# below the nets of ::split_leaves_roots, and behind the clock gates too
# where ::split_leaves_gates is 1.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set reach [ord::microns_to_dbu 25]
set split 0

# collect the leaves below the roots
set leaves {}
set queue $::split_leaves_roots
while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend registers $iterm
        } elseif {[regexp {^BUF} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {$::split_leaves_gates && [string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
    if {[llength $registers]} {
        lappend leaves [list $net $registers]
    }
}

foreach leaf $leaves {
    lassign $leaf net registers
    set driver [[$net getFirstOutput] getInst]
    # A gate's own output has no net above it inside the gated branch.
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }

    # Group the far registers around the first one left, each group
    # within 25 um of its first register.
    set groups {}
    while {[llength $far]} {
        set far [lassign $far first]
        lassign $first pin first_x first_y
        set group [list $first]
        set rest {}
        foreach entry $far {
            lassign $entry pin x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        lappend groups $group
    }

    # Give each group a buffer at its centre, on the net above the leaf
    set parent [[$driver findITerm A] getNet]
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry pin x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "[$net getName]_split_$split"
        set buffer [odb::dbInst_create $block $split_master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_clk"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $output
        foreach entry $group {
            set pin [lindex $entry 0]
            $pin disconnect
            $pin connect $output
        }
        puts [format "split_leaves: %d registers of %s moved to %s, fed from %s" \
            [llength $group] [$net getName] $name [$parent getName]]
        incr split
    }
}
puts "split_leaves: [llength $leaves] leaves, $split new buffers"
