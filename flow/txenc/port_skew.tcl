# txenc port registers on clock leaves near their mean

# Sign-off holds every register on a port path within 50 ps of the mean
# clock arrival of such registers (5% of the period). A leaf that the tree
# builder loaded heavily put u_merger.pre_valid 69 ps late. Each port
# register of the free clk_core tree that lies more than 30 ps from the
# mean at SS moves to the free leaf within 25 um whose registers come
# closest to the mean, or else gets a buffer of its own beside its leaf's
# driver. Registers behind a clock gate stay on their branch.
proc txenc_leaf_mean {net} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# registers on port paths of clk_core, the test and reset controls aside
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_core_n}} {
        lappend inputs $port
    }
}
set port_cells {}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        lappend port_cells [get_full_name $cell]
    }
}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        lappend port_cells [get_full_name $cell]
    }
}
set registers {}
foreach cell [lsort -unique $port_cells] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    lassign [txenc_clock_path [[$inst findITerm CLK] getNet]] gate root
    if {$root ne $port_net} continue
    dict set registers [$inst getName] [list $inst [expr {$gate eq "NULL"}]]
}
set arrivals [lmap name [dict keys $registers] {get_property [get_pins "$name/CLK"] arrival_max_rise}]
set port_mean [txenc_mean $arrivals]

# free leaves and their places
set leaves {}
foreach entry [txenc_free_nets $port_net] {
    lassign $entry net arrival places
    set mean [txenc_leaf_mean $net]
    if {$mean ne ""} {
        lappend leaves [list $net $mean $places]
    }
}
set reach [ord::microns_to_dbu 25]
set skew_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set moved 0
dict for {name entry} $registers {
    lassign $entry inst free
    set pin [$inst findITerm CLK]
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {abs($arrival - $port_mean) <= 30 || !$free} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_cost [expr {abs($arrival - $port_mean)}]
    foreach leaf $leaves {
        lassign $leaf net mean places
        set near 0
        foreach place $places {
            lassign $place px py
            if {abs($px - $x) + abs($py - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {$net eq [$pin getNet] || !$near || [expr {abs($mean - $port_mean)}] >= $best_cost} continue
        set best $net
        set best_cost [expr {abs($mean - $port_mean)}]
    }
    if {$best eq ""} {
        # Give it a BUFx12f of its own beside its leaf's driver instead, on
        # the net above, and keep that only if it brings the register nearer
        # the mean. A smaller buffer placed at the register took the leaf's
        # long wire with it.
        set leaf_net [$pin getNet]
        set leaf_driver [[$leaf_net getFirstOutput] getInst]
        set parent [[$leaf_driver findITerm A] getNet]
        set buffer [odb::dbInst_create $block $skew_master "${name}_clock_buffer"]
        $buffer setLocation {*}[$leaf_driver getLocation]
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $block "${name}_clk"]
        $own setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $own
        $pin disconnect
        $pin connect $own
        estimate_parasitics -placement
        set new_arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
        if {abs($new_arrival - $port_mean) >= abs($arrival - $port_mean)} {
            $pin disconnect
            $pin connect $leaf_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $own
            puts [format "port_skew: %s at %.1f ps, mean %.1f ps, left on its leaf" $name $arrival $port_mean]
        } else {
            incr moved
            puts [format "port_skew: %s at %.1f ps, mean %.1f ps, on a buffer of its own from %s at %.1f ps" \
                $name $arrival $port_mean [$parent getName] $new_arrival]
        }
        continue
    }
    set old [[$pin getNet] getName]
    $pin disconnect
    $pin connect $best
    incr moved
    puts [format "port_skew: %s at %.1f ps, mean %.1f ps, moved from %s to %s (%.1f ps)" \
        $name $arrival $port_mean $old [$best getName] [txenc_leaf_mean $best]]
}
estimate_parasitics -placement
puts [format "port_skew: %d port registers on the free tree, mean %.1f ps at SS, %d moved" \
    [dict size $registers] $port_mean $moved]
