# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]

# MODE
# Scan shift and the reset bypass are off in functional operation, so both
# controls are held low and only the functional paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan_in reaches only the scan inputs of the chains' first flops, which
# ignore it while scan_en is low, so it is held at 0 and those inputs are not
# timed.
set_case_analysis 0 [get_ports scan_in]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, so the clock
# tree's insertion delay is not charged to the ports.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# west sample bus
set_input_delay {*}$core_clock -max 3.83 [get_ports {sample_data sample_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {sample_data sample_valid}]

# east strobe and result port
set_input_delay {*}$core_clock -max 5.53 [get_ports {slot_strobe result_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {slot_strobe result_ready}]
set_output_delay {*}$core_clock -max 5.53 [get_ports {result_data result_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {result_data result_valid}]

# north ring
set_input_delay {*}$ring_clock -max 20 [get_ports ring_in]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in]
set_output_delay {*}$ring_clock -max 20 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# north scan
# scan_out shows the last flop of each chain, which nothing samples in
# functional operation. It keeps a delay on its chain's clock (chain 7 shifts
# on ring_clk) so that every output is constrained, and its paths are false.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 0 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$ring_clock -max 0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]
set_false_path -to [get_ports scan_out]

source [file join [file dirname [info script]] asynchronous.sdc]
