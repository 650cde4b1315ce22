# Hand-off constraints of one mode

# The project's SDC computes its port budgets from the layout's clock
# arrival with a helper of the sign-off installation, which the chip team
# does not have. Read it on the routed level with the slow extraction and
# write it out with every figure resolved.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set level $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_SOURCE_DIR)/$::env(HANDOFF_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $views/${level}_slow.spef
if {![file exists $spef]} {
  puts "handoff: $level $mode: FAIL: no $spef; the timing views are written first"
  exit 1
}
read_spef $spef

# read the mode's constraints as sign-off does
unset -nocomplain ::env(LINE_PAIR_TEST_FREE) ::env(TXENC_SCAN_FREE) ::env(LINE_PAIR_VIEW) ::env(TXENC_VIEW)
set ::clock_tree_built 1
source [file join $::env(HANDOFF_PROJECT) constraints $level.$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

write_sdc -no_timestamp $views/$level.$mode.sdc
puts "handoff: $level $mode: wrote $views/$level.$mode.sdc"
