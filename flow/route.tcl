source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb

# HOOK
# The stage's hook comes first, because it may name messages that the
# stage lets pass.
stage_hook PRE_ROUTE_TCL

source [file join [file dirname [info script]] modes.tcl]

# LAYERS
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 carries only the
# grid, and TopMetal2 belongs to the chip.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the pin access of every cell and of the SRAM pins, so
# global routing leaves most of it, and half of Metal3, to the detailed
# route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# A route that ends with overflow stops the stage here, before the long
# detailed route.
file mkdir $::env(REPORTS_DIR)
global_route -guide_file $::env(RESULTS_DIR)/route.guide \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# GLOBAL ROUTE REPAIR
# Setup and hold are repaired once more on the routes, and the routes of the
# nets that changed are updated.
global_route -start_incremental
repair_electrical
repair_timing -setup
set hold_margin 0.1
source [file join [file dirname [info script]] hold.tcl]
detailed_placement
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  puts "Slack in scene $scene, setup and hold:"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns -max -digits 3
report_tns -min -digits 3

# ANTENNAS
# Diodes go in on the global routes, and the detailed route cures what is
# left with its own bridges.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt

write_stage 5_route
