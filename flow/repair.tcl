source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/4_1_cts.odb

# HOOK
# The stage's hook comes first, because it may name messages that the
# stage lets pass.
stage_hook PRE_REPAIR_TCL

# CONSTRAINTS
# Port budgets follow the tree, so both modes are read with the tree built.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SLEW AND CAPACITANCE
repair_electrical

# SETUP
# Setup is repaired at slow in both modes.
repair_timing -setup

# HOLD
set hold_margin 0.1
source [file join [file dirname [info script]] hold.tcl]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
report_design_area
foreach scene {slow fast shift_slow shift_fast} {
  puts "Slack in scene $scene, setup and hold:"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3

write_stage 4_cts
