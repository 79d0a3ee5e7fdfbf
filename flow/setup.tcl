# LIBRARIES
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# STAGE PROCEDURES
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# An endpoint without a constraint, a register without a clock or a loop
# stops the stage.
proc check_constraints {name} {
  file mkdir $::env(REPORTS_DIR)
  set report $::env(REPORTS_DIR)/${name}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  if {[file size $report] > 0} {
    fail_stage "check_setup finds gaps in the constraints, see $report"
  }
}

# A stage ends with the hook that the tool's make include may name.
proc stage_hook {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    source $::env($variable)
  }
}

proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
}

# Names come back from the database with their brackets escaped.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc fail_stage {message} {
  puts "ERROR: $message"
  exit 1
}

# ELECTRICAL REPAIR
# Both modes hold scan_en by case analysis, which keeps repair off its net
# although it switches in scan shift and fans out to every clock gate and scan
# flop. It is let go in both modes for the repair and held again after it.
# The margins cover the difference between the estimates here and the
# extracted wires of sign-off, which left a few pins 13% over the slew limit
# at margins of 10%.
proc repair_electrical {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design -slew_margin 30 -cap_margin 20
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
}
