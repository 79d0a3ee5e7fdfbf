# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Once the tree is built, every clock takes its real latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The block's timing views are written without the input driver, because the
# chip times its own driver into each arc. Only the views set timing_views.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Every output runs to a repeater of the chip about 100 um away, so it sees
# 17 fF of wire and the 3.5 fF input of a drive-4 buffer.
set_load 0.02 [all_outputs]
