# Hand-off abstract and netlists

# Read one corner's Liberty, so that the netlist leaves out the same
# physical cells as the flow's own 6_final.v.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set level $::env(DESIGN_NAME)
set views $::env(HANDOFF_VIEWS)
set odb $::env(HANDOFF_SOURCE_DIR)/$::env(HANDOFF_SOURCE).odb
puts "handoff: $level: reading $odb"
read_db $odb

# abstract
write_abstract_lef -bloat_occupied_layers $views/$level.lef
puts "handoff: $level: wrote $views/$level.lef"

# netlists
write_verilog -remove_cells [find_physical_only_masters] $views/$level.v
puts "handoff: $level: wrote $views/$level.v"
# Keep taps, decaps and fill in the netlist with supplies, since LVS
# compares it against a layout that holds them.
write_verilog -include_pwr_gnd $views/$level.pg.v
puts "handoff: $level: wrote $views/$level.pg.v"
