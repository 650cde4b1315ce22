# Flat timing across the hierarchy

# Stop at the first missing input, so that a half-read design is never judged.
proc fail_to_run {message} {
    puts "flat_timing: FAIL: could not run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail_to_run "$name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} {
        fail_to_run "missing file $path"
    }
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set sdc [setting FLAT_SDC]
set top [setting FLAT_TOP]
set top_netlist [setting FLAT_TOP_NETLIST]
set block [setting FLAT_BLOCK none]
set block_netlist [setting FLAT_BLOCK_NETLIST none]
set instances [setting FLAT_BLOCK_INSTANCES none]
set top_spef [setting FLAT_TOP_SPEF none]
set block_spef [setting FLAT_BLOCK_SPEF none]
set no_parasitics [setting FLAT_NO_PARASITICS 0]
set macro_libs [setting FLAT_MACRO_LIBS]
set nldm [setting FLAT_NLDM]
set gate_libs [setting FLAT_GATE_LIBS]
puts "flat_timing: $top, mode $mode, corner $corner"

# liberty
if {$corner ni {SS FF}} {
    fail_to_run "corner $corner is neither SS nor FF"
}
set libs {}
foreach vt {LVT RVT SLVT} {
    # Take the releases that the platform's corner lists name, and the
    # sequential cells from the copies with the clock gate arc mended.
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set folder [expr {$group eq "SEQ" ? $gate_libs : $nldm}]
        set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            fail_to_run "expected one $group $vt $corner library in $folder, found [llength $found]"
        }
        lappend libs {*}$found
    }
}
foreach path $macro_libs {
    need_file $path
    lappend libs $path
}
foreach path $libs {
    if {[catch {read_liberty $path} message]} {
        fail_to_run "read_liberty $path: $message"
    }
}
puts "flat_timing: read [llength $libs] libraries"

# netlists
# The partition's netlist is read once, and link_design places its module
# under every instance of it.
need_file $top_netlist
set netlists [list $top_netlist]
if {$block ne "none"} {
    need_file $block_netlist
    set netlists [list $block_netlist $top_netlist]
}
foreach path $netlists {
    if {[catch {read_verilog $path} message]} {
        fail_to_run "read_verilog $path: $message"
    }
}
if {[catch {link_design $top} message]} {
    fail_to_run "link_design $top: $message"
}
if {$block ne "none"} {
    foreach name $instances {
        set inst [get_cells -quiet $name]
        if {[llength $inst] != 1 || [get_property $inst ref_name] ne $block} {
            fail_to_run "$name is not an instance of $block"
        }
    }
}
puts "flat_timing: linked $top, [llength [get_cells -hierarchical *]] instances in all"

# parasitics
set parasitics 1
foreach path [concat [list $top_spef] [expr {$block eq "none" ? {} : [list $block_spef]}]] {
    if {$path eq "none" || ![file isfile $path]} {
        set parasitics 0
    }
}
if {$parasitics} {
    if {[catch {read_spef $top_spef} message]} {
        fail_to_run "read_spef $top_spef: $message"
    }
    if {$block ne "none"} {
        foreach name $instances {
            if {[catch {read_spef -path $name $block_spef} message]} {
                fail_to_run "read_spef -path $name $block_spef: $message"
            }
        }
    }
    if {$block ne "none"} {
        puts "flat_timing: parasitics read for the top and [llength $instances] partition copies"
    } else {
        puts "flat_timing: parasitics read for $top"
    }

    # A routed design has its trees, so the SDC propagates the clocks.
    set ::clock_tree_built 1
} elseif {$no_parasitics} {
    puts "flat_timing: note: no parasitics read, wires count as ideal and clocks as ideal"
} else {
    fail_to_run "SPEF missing (top $top_spef, partition $block_spef); use --no-parasitics to judge without it"
}

# constraints
need_file $sdc
if {[catch {source $sdc} message]} {
    fail_to_run "source $sdc: $message"
}

# The partition's table macros have only a typical view. The top's SDC
# derates only its own queue macros, so these get the same 10% here.
set table_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $table_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $table_cells
    set_timing_derate -late 1.10 -cell_delay $table_cells
}
puts "flat_timing: read $sdc"

# check for unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# slack
set sides {min}
if {$corner eq "SS"} {
    set sides {max min}
}
foreach side $sides {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    report_checks -path_delay $side -group_path_count 3 -format end
    report_checks -path_delay $side -digits 1
    puts [format "flat_timing: RESULT %s %s %s wns %.1f tns %.1f" $mode $corner $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

# Leaf pins that carry a crossing through a partition pin: the partition's
# own loads for an input, the loads outside it for an output. A view's pin
# is a leaf and carries its crossings itself.
proc crossing_loads {pin instance} {
    if {![$pin is_hierarchical]} {
        return [list $pin]
    }
    set inward [expr {[get_property $pin direction] eq "input"}]
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        set inside [string match $instance/* [get_full_name $other]]
        if {[$other is_leaf] && [get_property $other direction] eq "input" && $inside == $inward} {
            lappend loads $other
        } elseif {!$inward && [$other is_top_level_port] && [get_property $other direction] eq "output"} {
            lappend loads $other
        }
    }
    $connected finish
    return $loads
}

proc worst_slack {pins side} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# worst slack at every partition pin, on request
set pin_report [setting FLAT_PIN_REPORT none]
if {$pin_report ne "none"} {
    set handle [open $pin_report w]
    set count 0
    foreach instance [setting FLAT_PIN_INSTANCES] {
        foreach pin [get_pins -quiet $instance/*] {
            set name [get_full_name $pin]
            if {![$pin is_hierarchical] && [$pin net] eq "NULL"} {
                puts $handle "$name unconnected"
                continue
            }
            set loads [crossing_loads $pin $instance]
            if {![llength $loads]} {
                puts $handle "$name no_load"
                continue
            }
            set first [lindex $loads 0]
            set value [expr {[$first is_top_level_port] ? "X" : [sta::pin_sim_logic_value $first]}]
            set clock [expr {[llength [get_property $first clocks]] > 0}]
            set line [list $name [get_property $pin direction] clock $clock value $value]
            foreach side $sides {
                lappend line [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack $loads $side]
            }
            puts $handle $line
            incr count
        }
    }
    close $handle
    puts "flat_timing: wrote the worst slack of $count partition pins to $pin_report"
}
puts "flat_timing: done"
