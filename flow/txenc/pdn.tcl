# txenc power grid

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid, with supply pins on M9 where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# rails and lower straps, as the partitions have them
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps, which also cross the partitions and join their M6 supply pins
# The IR check draws a partition's current at the middle of each of its M6
# pins, so a VSS and VDD pair of straps runs over the centre line of each
# column of partitions. With the nearest VDD strap 3.7 um away, that stretch
# of M6 held a third of the top's drop. The pitch is the one nearest 10.8 um
# that fits a whole number of times between the two centre lines.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "line_pair"} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 2} {
    utl::error FLW 931 "expected two columns of line_pair, found centre lines at $centres"
}
set m7_width 0.544
set m7_spacing 0.096
set span [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m7_pitch [expr {round($span / round($span / 10.8) * 1000) / 1000.0}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_vss [expr {[lindex $centres 0] - ($m7_width + $m7_spacing) / 2.0}]
set m7_offset [expr {fmod($first_vss - $core_lx, $m7_pitch)}]
puts [format "M7 pitch %.3f um, offset %.3f um, for partition centre lines at %.3f and %.3f um" \
    $m7_pitch $m7_offset {*}$centres]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# power-only layers
# Both are as wide as the rules allow with 1.1 um between straps (a wide
# strap needs 1.0 um). At 1.6 um every 8 um, M8 and M9 held most of the drop
# over the partitions.
add_pdn_stripe -grid top -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.0

# vias
# pdngen packs V6 cuts 34 nm apart where the rules want 45, and V8 arrays
# break the GDS checks, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# queue macros, supply pins on M4
define_pdn_grid -name queue -macro -cells fakeram7_2048x39 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid queue -layers {M4 M5}

# partitions, supply pins on M6
define_pdn_grid -name partition -macro -cells line_pair -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
