# txenc macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_ly + $core_uy) / 2.0}]

set channel 12.0
set halo 2.0
set queue_gap 12.0

# Return the instances of one master, keyed by the number in their name.
proc instances_by_number {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> number]} {
            utl::error FLW 901 "[$inst getName] does not match $pattern"
        }
        dict set found $number $inst
    }
    return $found
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "placed %-28s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Set the same halo, in um, on every side of a macro.
proc set_halo {inst halo} {
    set side [expr {round($halo * [[ord::get_db_block] getDefUnits])}]
    odb::dbBox_create $inst $side $side $side $side
}

# find the macros
set pairs [instances_by_number line_pair {u_pair([0-3])$}]
set banks [instances_by_number fakeram7_2048x39 {u_bank([0-3])}]
if {[dict size $pairs] != 4 || [dict size $banks] != 4} {
    utl::error FLW 902 "expected 4 line_pair and 4 fakeram7_2048x39, found [dict size $pairs] and [dict size $banks]"
}

# partition outline
set pair_master [[dict get $pairs 0] getMaster]
set pair_width [expr {[$pair_master getWidth] / double($dbu)}]
set pair_height [expr {[$pair_master getHeight] / double($dbu)}]

# Place the queue macros side by side in the middle of the core. Their pins
# are on the west edge in R0, so Q1 and Q3 are mirrored: Q0 faces west, Q1
# and Q2 face the centre gap, Q3 faces east. A back-to-back pair stands two
# halos apart: global placement diverges (GPL-0305) where a halo overlaps
# another macro, and a halo can't be left off one side only, since ODB
# keeps it as a box in the master's frame and orders its corners.
set middle_x [expr {($core_lx + $core_ux) / 2.0}]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_y [expr {$middle_y - $bank_height / 2.0}]
set q1_x [expr {$middle_x - $queue_gap / 2.0 - $bank_width}]
set q2_x [expr {$middle_x + $queue_gap / 2.0}]
place_at [dict get $banks 0] [expr {$q1_x - 2 * $halo - $bank_width}] $bank_y R0
place_at [dict get $banks 1] $q1_x $bank_y MY
place_at [dict get $banks 2] $q2_x $bank_y R0
place_at [dict get $banks 3] [expr {$q2_x + $bank_width + 2 * $halo}] $bank_y MY

# The column spans the queue macros' outer edges.
set column_lx [expr {[[[dict get $banks 0] getBBox] xMin] / double($dbu)}]
set column_ux [expr {[[[dict get $banks 3] getBBox] xMax] / double($dbu)}]
puts [format "queue macros %.3f to %.3f, %.3f um wide" $column_lx $column_ux [expr {$column_ux - $column_lx}]]

# Place the partitions one channel from the outer queue macros, edge to
# edge as between the partition rows, so both macros' halos lie inside the
# channel. West copies face their pins east (R0), east copies are mirrored
# to face west.
set west_x [expr {$column_lx - $channel - $pair_width}]
set east_x [expr {$column_ux + $channel}]
if {$west_x < $core_lx - 0.001 || $east_x + $pair_width > $core_ux + 0.001} {
    utl::error FLW 904 "the core is too narrow for the partitions, the channels and the column"
}
set lower_y [expr {$middle_y - $channel / 2.0 - $pair_height}]
set upper_y [expr {$middle_y + $channel / 2.0}]
place_at [dict get $pairs 0] $west_x $upper_y R0
place_at [dict get $pairs 1] $west_x $lower_y R0
place_at [dict get $pairs 2] $east_x $upper_y MY
place_at [dict get $pairs 3] $east_x $lower_y MY

# halos
foreach inst [concat [dict values $pairs] [dict values $banks]] {
    set_halo $inst $halo
}
