source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/5_1_close.odb

# HOOK
# The stage's hook comes first, because it may name messages that the
# stage lets pass.
stage_hook PRE_FINISH_TCL

source [file join [file dirname [info script]] modes.tcl]

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final

# ROUTED TIMING
# One extraction with the kit's rules serves every corner here. Sign-off
# extracts each corner on its own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file tempfile spef_name .spef]
close $spef
write_spef $spef_name
read_spef $spef_name
file delete $spef_name
foreach scene {slow fast shift_slow shift_fast} {
  puts "Slack in scene $scene, setup and hold:"
  report_checks -path_delay max -scenes $scene -format slack_only
  report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -digits 3
report_checks -path_delay min -scenes fast -digits 3
