# txenc clock balance between stages and levels

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Put a new buffer between the net of the listed pins and those pins
proc txenc_delay_pins {block master name pins} {
    set net [[lindex $pins 0] getNet]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $output
    }
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Take such a buffer out again
proc txenc_undelay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $buffer} continue
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Clock pins of the registers below a clock net
proc txenc_tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $master]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# Mean clock arrival of pins in ps, at SS (max) or FF (min)
proc txenc_mean_arrival {pins bound} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_${bound}_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Balance the pass-through stages
# Each step puts one more buffer ahead of the earlier stage's root, while
# that brings the two means closer at SS.
global txenc_up_roots
lassign $txenc_up_roots west_root east_root
set west_sinks [txenc_tree_sinks [[$west_root findITerm Y] getNet]]
set east_sinks [txenc_tree_sinks [[$east_root findITerm Y] getNet]]
set lines {}
proc txenc_up_gap {west_sinks east_sinks} {
    estimate_parasitics -placement
    return [expr {[txenc_mean_arrival $east_sinks max] - [txenc_mean_arrival $west_sinks max]}]
}
set gap [txenc_up_gap $west_sinks $east_sinks]
lappend lines [format "clk_up: east stage %.1f ps after the west at SS before balancing" $gap]
for {set step 0} {$step < 16 && abs($gap) > 10} {incr step} {
    set root [expr {$gap > 0 ? $west_root : $east_root}]
    set buffer [txenc_delay_pins $block $delay_master "clk_up_delay_$step" [list [$root findITerm A]]]
    set new_gap [txenc_up_gap $west_sinks $east_sinks]
    if {abs($new_gap) >= abs($gap)} {
        txenc_undelay $buffer
        break
    }
    set gap $new_gap
}
estimate_parasitics -placement
foreach {bound corner} {max SS min FF} {
    set west_mean [txenc_mean_arrival $west_sinks $bound]
    set east_mean [txenc_mean_arrival $east_sinks $bound]
    lappend lines [format "clk_up at %s: west stage %.1f ps, east stage %.1f ps, %d and %d registers" \
        $corner $west_mean $east_mean [llength $west_sinks] [llength $east_sinks]]
}

# Balance the partitions against the top's registers
# A partition's registers run at its feed's arrival plus the insertion
# delay of its view. The top's tree speeds up more from SS to FF than a
# partition's does, so each partition is balanced on the mean of its
# mismatch at the two corners. First the earlier partitions' feeds are
# delayed to the latest one, then the top's own tree or all the feeds
# together, one buffer a step, each step kept only if it helps.
proc txenc_view_insertion {corner} {
    set path [file join $::env(LINE_PAIR_VIEWS) line_pair_clock_$corner.txt]
    if {![file exists $path]} {
        utl::error FLW 933 "balance_clocks: no $path; make line_pair-abstract writes it"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {insertion_mean_ps\s+([-0-9.]+)} $text -> value]} {
        utl::error FLW 934 "balance_clocks: no insertion_mean_ps in $path"
    }
    return $value
}
set insertion [dict create max [txenc_view_insertion slow] min [txenc_view_insertion fast]]
set top_sinks [txenc_tree_sinks $port_net]
global txenc_pair_clocks

proc txenc_pair_mismatch {pairs top_sinks insertion} {
    estimate_parasitics -placement
    set result {}
    foreach bound {max min} {
        set top_mean [txenc_mean_arrival $top_sinks $bound]
        foreach pair $pairs {
            set feed [get_property [get_pins "$pair/clk_core"] arrival_${bound}_rise]
            dict set result $pair $bound [expr {$feed + [dict get $insertion $bound] - $top_mean}]
        }
    }
    return $result
}
set pairs {}
foreach entry $txenc_pair_clocks {
    lappend pairs [[lindex $entry 0] getName]
}
set mismatch [txenc_pair_mismatch $pairs $top_sinks $insertion]
dict for {pair entry} $mismatch {
    lappend lines [format "%s before balancing: registers %.1f ps after the top's at SS, %.1f ps at FF" \
        $pair [dict get $entry max] [dict get $entry min]]
}
proc txenc_middle {mismatch pair} {
    return [expr {([dict get $mismatch $pair max] + [dict get $mismatch $pair min]) / 2}]
}

# Delay the feeds of the earlier partitions to the latest
foreach pair $pairs {
    set feed [$block findInst "${pair}_clock_root"]
    for {set step 0} {$step < 12} {incr step} {
        set latest [tcl::mathfunc::max {*}[lmap other $pairs {txenc_middle $mismatch $other}]]
        set gap [expr {$latest - [txenc_middle $mismatch $pair]}]
        if {$gap <= 10} break
        set buffer [txenc_delay_pins $block $delay_master "${pair}_clock_delay_$step" [list [$feed findITerm A]]]
        set new_mismatch [txenc_pair_mismatch $pairs $top_sinks $insertion]
        set new_gap [expr {$latest - [txenc_middle $new_mismatch $pair]}]
        if {abs($new_gap) >= abs($gap)} {
            txenc_undelay $buffer
            break
        }
        set mismatch $new_mismatch
    }
}

# Then move the top's tree, or all the feeds, to the partitions
for {set step 0} {$step < 12} {incr step} {
    set middles [lmap pair $pairs {txenc_middle $mismatch $pair}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    if {abs($mean) <= 10} break
    set added {}
    if {$mean > 0} {
        # every load of the port net but the partitions' feeds
        set pins {}
        foreach iterm [$port_net getITerms] {
            if {![$iterm isInputSignal] || [string match *_clock_root [[$iterm getInst] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [txenc_tree_sinks [$output getNet]]]} {
                lappend pins $iterm
            }
        }
        lappend added [txenc_delay_pins $block $delay_master "clk_core_delay_$step" $pins]
    } else {
        foreach pair $pairs {
            set feed [$block findInst "${pair}_clock_root"]
            lappend added [txenc_delay_pins $block $delay_master "${pair}_clock_lag_$step" [list [$feed findITerm A]]]
        }
    }
    set new_mismatch [txenc_pair_mismatch $pairs $top_sinks $insertion]
    set new_middles [lmap pair $pairs {txenc_middle $new_mismatch $pair}]
    set new_mean [expr {[tcl::mathop::+ {*}$new_middles] / [llength $new_middles]}]
    if {abs($new_mean) >= abs($mean)} {
        foreach buffer $added {
            txenc_undelay $buffer
        }
        break
    }
    set mismatch $new_mismatch
}

set mismatch [txenc_pair_mismatch $pairs $top_sinks $insertion]
lappend lines [format "top registers: %d, mean clock arrival %.1f ps at SS and %.1f ps at FF" [llength $top_sinks] \
    [txenc_mean_arrival $top_sinks max] [txenc_mean_arrival $top_sinks min]]
lappend lines [format "view insertion delay: %.1f ps at SS, %.1f ps at FF" [dict get $insertion max] [dict get $insertion min]]
dict for {pair entry} $mismatch {
    lappend lines [format "%s after balancing: registers %.1f ps after the top's at SS, %.1f ps at FF" \
        $pair [dict get $entry max] [dict get $entry min]]
}

# Report
set report [open [file join $::env(REPORTS_DIR) clock_balance.rpt] w]
foreach line $lines {
    puts $report $line
    puts "balance_clocks: $line"
}
close $report
