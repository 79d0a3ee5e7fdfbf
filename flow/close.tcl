source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/5_route.odb

# HOOK
# The stage's hook comes first, because it may name messages that the
# stage lets pass.
stage_hook PRE_CLOSE_TCL

source [file join [file dirname [info script]] modes.tcl]

# SIGN-OFF PARASITICS
# The kit's extraction rules are nominal. Sign-off times the slow corner with
# their capacitance times 1.12 and the fast one times 0.88, which left a few
# paths short that the routed estimate had passed. The routed block is
# extracted once, and each corner reads the nominal result scaled as sign-off
# scales it.
proc scale_spef {source target factor} {
  set in [open $source r]
  set out [open $target w]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set fields [split $line " "]
      lset fields end [expr {[lindex $fields end] * $factor}]
      set line [join $fields " "]
    } elseif {[string match "\*CAP*" $line] || [string match "\*RES*" $line] || [string match "\*CONN*" $line]} {
      set section [string trim $line]
    } elseif {$section eq "*CAP" && [regexp {^\d+ } $line]} {
      set fields [split $line " "]
      lset fields end [expr {[lindex $fields end] * $factor}]
      set line [join $fields " "]
    }
    puts $out $line
  }
  close $in
  close $out
}

proc read_signoff_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set nominal $::env(RESULTS_DIR)/5_1_close_nominal.spef
  write_spef $nominal
  scale_spef $nominal $::env(RESULTS_DIR)/5_1_close_slow.spef 1.12
  scale_spef $nominal $::env(RESULTS_DIR)/5_1_close_fast.spef 0.88
  # Every scene takes the slow parasitics first, so that the scan shift
  # scenes are annotated too, and the fast corner then takes its own.
  read_spef $::env(RESULTS_DIR)/5_1_close_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_1_close_fast.spef
  file delete $nominal $::env(RESULTS_DIR)/5_1_close_slow.spef $::env(RESULTS_DIR)/5_1_close_fast.spef
  foreach scene {slow fast shift_slow shift_fast} {
    puts "Slack in scene $scene, setup and hold:"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_signoff_parasitics

# REPAIR ON THE ROUTES
# Slew, setup and hold are repaired against those parasitics, and only the
# nets that change are routed again.
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin 0.05
# A level that asks for it gives cells with setup slack a smaller size,
# keeping a setup margin for sign-off's extraction, before hold is repaired
# at fast.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""} {
  repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin 0.3
}
set hold_margin 0.05
source [file join [file dirname [info script]] hold.tcl]
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_close_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_1_close_antennas.rpt
read_signoff_parasitics

# LATE ELECTRICAL REPAIR
# The router reroutes the nets round its congestion too, and can lengthen a
# net that the repair had passed (in run R06 one read-bus register output
# came out at 330 fF against 300). Up to two more rounds repair what is still
# over a limit on the new routes.
for {set round 0} {$round < 2} {incr round} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                        + [sta::max_fanout_violation_count]}]
  puts "Electrical violations after routing: $violations"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  repair_electrical
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -guide_file $::env(RESULTS_DIR)/route.guide
  repair_antennas sg13g2_antennanp -ratio_margin 10
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_1_close_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/5_1_close_antennas.rpt
  read_signoff_parasitics
}

write_stage 5_1_close
