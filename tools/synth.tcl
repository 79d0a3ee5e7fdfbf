set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first file sets the units, so the standard cells come before the SRAM.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# The library bars its clock gate with a test enable, which the RTL places on
# purpose behind its clock_gate wrapper.
unset_dont_use sg13g2_slgcp_1

# SOURCES
read_rtl -top $top {*}$argv

# REGISTERS
set_reset_inputs rst_n

# Registers stay one for one with the RTL, also those that are constant or
# equal from reset, so that sign-off's register-by-register comparison
# with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its cells apart for the count per unit, while logic is
# still optimized across the borders.
set_keep_hierarchy -all -across

# CLOCK GATES
# Every clock gate that the RTL places stays, also one whose enable is
# constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_cell]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
synthesize -stages $results/synth_stages

# RESULTS
write_netlist -flat -paths $results/1_synth.v
write_reference $results/1_synth_reference.v

# REPORTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_timing.txt

# Cells and area of each unit, with the top's own logic under its name
set cells [dict create]
set area [dict create]
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {$unit eq [get_full_name $cell]} {
    set unit $top
  }
  if {![dict exists $cells $unit]} {
    dict set area $unit 0.0
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set report [open $reports/synth_units.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-20s %8d %12.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
close $report
