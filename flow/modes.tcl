# MODES
# The functional constraints become the mode func, and scan shift joins as a
# second mode with corners of its own. The functional mode holds scan_in
# constant, so only the shift mode checks hold at the first flop of each
# chain. The tree is built by now, so both count their port budgets from the
# mean clock arrival.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
