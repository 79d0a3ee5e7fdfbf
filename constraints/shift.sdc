# CLOCKS
# The tester drives both clock ports at 25 MHz while the chains shift.
create_clock -name clk -period 40 [get_ports clk]
create_clock -name ring_clk -period 40 [get_ports ring_clk]

# MODE
# Shift selects the scan input of every flop, opens every clock gate and
# bypasses the reset synchronizers, so both controls are held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# The tester drives every input and strobes every output with 10 ns of its
# own, a quarter of the shift period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# scan chains
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 10 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ring_clock -max 10 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 10 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# functional ports
set_input_delay {*}$core_clock -max 10 [get_ports {sample_data sample_valid slot_strobe result_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {sample_data sample_valid slot_strobe result_ready}]
set_output_delay {*}$core_clock -max 10 [get_ports {result_data result_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {result_data result_valid}]
set_input_delay {*}$ring_clock -max 10 [get_ports ring_in]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in]
set_output_delay {*}$ring_clock -max 10 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

source [file join [file dirname [info script]] asynchronous.sdc]
