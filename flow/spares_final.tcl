source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
stage_hook PRE_SPARES_FINAL_TCL

set block [ord::get_db_block]

# DONT TOUCH
# DEF does not carry the mark, so the spares get it again for every later
# step that reads this database.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] modes.tcl]

# CHECKS
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antennas.rpt

# TIMING
# Nothing is repaired here. Timing is reported on the stage's own extraction
# so that a violation caused by the new nets shows before sign-off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/spares.spef
read_spef $::env(RESULTS_DIR)/spares.spef
read_spef -corner fast $::env(RESULTS_DIR)/spares.spef
file delete $::env(RESULTS_DIR)/spares.spef
foreach scene {slow fast shift_slow shift_fast} {
  puts "Slack in scene $scene, setup and hold:"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Electrical violations: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]"

write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v
