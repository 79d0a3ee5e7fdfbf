set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set session $::env(VIEW_SESSION)

if {$session eq "block"} {
  # BLOCK SESSION
  # The abstract and the constraints of both modes are written with the slow
  # corner and its parasitics, so each port delay refers to a register near
  # the slow mean arrival.
  define_corners slow
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $views_dir/${design}_slow.spef

  # CONSTRAINTS
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  write_sdc -mode func $views_dir/${design}_func.sdc

  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(VIEW_LIB_FILES)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  write_sdc -mode shift $views_dir/${design}_shift.sdc

  # ABSTRACT
  # Every layer that the block uses is closed over the whole outline, so the
  # chip reaches the block at its pins alone. The block draws nothing on
  # TopMetal2, which stays free for the chip.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} else {
  # CORNER SESSION
  # Each timing view is written in a session with its own corner alone. With
  # several corners loaded, every view gets the slow corner's clock-to-output.
  set corner $session
  set_thread_count $::env(NUM_CORES)
  define_corners $corner
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(RESULTS_DIR)/6_final.odb

  # PARASITICS
  # The kit has one set of extraction rules, so the SPEF of every corner holds
  # the same nominal RC.
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views_dir/${design}_$corner.spef
  read_spef $views_dir/${design}_$corner.spef

  # CONSTRAINTS
  # The chip times its own driver into every input, so the block's input
  # driver is left out here.
  set ::clock_tree_built 1
  set ::timing_views 1
  read_sdc $::env(SDC_FILE)

  # INSERTION DELAY
  # The mean clock arrival at the registers, which the port budgets count
  # from and the chip's tree must balance.
  foreach clock {clk ring_clk} {
    puts [format "Clock insertion: %s %.3f ns at %s" $clock [mean_clock_arrival $clock] $corner]
  }

  # A Liberty model holds no exception that ends on a clock or a pin, so those
  # are taken off before it is written. The crossings run between registers
  # and never reach a port. scan_out then gets arcs from its clock, which the
  # chip must hold false in its functional mode as the block does.
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks ring_clk]
  unset_path_exceptions -from [get_clocks ring_clk] -to [get_clocks clk]
  unset_path_exceptions -to [get_ports scan_out]

  # TIMING MODEL
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}
