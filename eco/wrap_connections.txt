# Release 1.3 metal-only change: STATUS bit 6 ERROR_WRAP from spare cells of
# the bank. Each line moves one pin onto a net (instance pin net); pins that
# are not listed keep their nets, so unused spare inputs stay on their ties.
# A 'signal' line names the RTL signal that a used spare implements.

# ALL ONES OF DROPPED_STROBES, OVERRUNS AND DROPPED_RECORDS
# The incrementer's carry into bit 15 is the AND of bits 14:0, so each mux
# gives the AND of all 16 bits with its A0 left on the tie.
spare_bank_mux4 S u_ring.u_registers._0329_
spare_bank_mux4 A1 u_ring.u_registers.counter[3].count_q[15]
spare_bank_mux4 X eco3_all_ones_3
spare_bank_mux1 S u_ring.u_registers._0267_
spare_bank_mux1 A1 u_ring.u_registers.counter[4].count_q[15]
spare_bank_mux1 X eco3_all_ones_4
spare_bank_mux5 S u_ring.u_registers._0401_
spare_bank_mux5 A1 u_ring.u_registers.counter[5].count_q[15]
spare_bank_mux5 X eco3_all_ones_5
signal spare_bank_mux4 u_ring.u_registers.counter_wrap (DROPPED_STROBES at 0xFFFF)
signal spare_bank_mux1 u_ring.u_registers.counter_wrap (OVERRUNS at 0xFFFF)
signal spare_bank_mux5 u_ring.u_registers.counter_wrap (DROPPED_RECORDS at 0xFFFF)

# WRAP OF EACH COUNTER, INVERTED
# Each o21ai with A2 on its tie is a NAND of the all-ones and the counter's
# increment pulse, which also enables the counter's clock gate.
spare_bank_o21ai7 A1 eco3_all_ones_3
spare_bank_o21ai7 B1 _3223_
spare_bank_o21ai7 Y eco3_wrap_n_3
spare_bank_o21ai4 A1 eco3_all_ones_4
spare_bank_o21ai4 B1 _3221_
spare_bank_o21ai4 Y eco3_wrap_n_4
spare_bank_o21ai5 A1 eco3_all_ones_5
spare_bank_o21ai5 B1 _3224_
spare_bank_o21ai5 Y eco3_wrap_n_5
spare_bank_o21ai0 A1 eco3_wrap_n_3
spare_bank_o21ai0 B1 eco3_wrap_n_4
spare_bank_o21ai0 Y eco3_wrap_34
signal spare_bank_o21ai7 u_ring.u_registers.counter_wrap (DROPPED_STROBES wraps, inverted)
signal spare_bank_o21ai4 u_ring.u_registers.counter_wrap (OVERRUNS wraps, inverted)
signal spare_bank_o21ai5 u_ring.u_registers.counter_wrap (DROPPED_RECORDS wraps, inverted)
signal spare_bank_o21ai0 u_ring.u_registers.counter_wrap (DROPPED_STROBES or OVERRUNS wraps)

# CLEAR
# u_ring.u_registers._0443_ is the inverted CONTROL write decode, and
# u_ring._018_ is bit 2 of the held request data. The a21oi with A1 and A2
# on its tie is an inverter.
spare_bank_a21oi1 B1 u_ring.u_registers._0443_
spare_bank_a21oi1 Y eco3_write_control
spare_bank_o21ai1 A1 eco3_write_control
spare_bank_o21ai1 B1 u_ring._018_
spare_bank_o21ai1 Y eco3_clear_wrap_n
signal spare_bank_a21oi1 u_ring.u_registers.write_control
signal spare_bank_o21ai1 u_ring.u_registers.clear_wrap (inverted)

# NEXT STATE
# D = wrap of any counter, or the flag while no clear is written.
spare_bank_a21oi5 A1 eco3_error_wrap
spare_bank_a21oi5 A2 eco3_clear_wrap_n
spare_bank_a21oi5 B1 eco3_wrap_34
spare_bank_a21oi5 Y eco3_error_wrap_next_n
spare_bank_o21ai2 A1 eco3_error_wrap_next_n
spare_bank_o21ai2 B1 eco3_wrap_n_5
spare_bank_o21ai2 Y eco3_error_wrap_next
signal spare_bank_a21oi5 u_ring.u_registers.error_wrap next state (inverted, without DROPPED_RECORDS)
signal spare_bank_o21ai2 u_ring.u_registers.error_wrap next state

# ERROR_WRAP
# A free-running clk leaf with room, the register file's rst_n-only reset
# net and the bank's scan_en net. The flop joins the chain where the run of
# OVERRUNS' clock gate meets the free-running run that starts at
# u_sequencer.search_number[0].
spare_bank_g1_ff9 D eco3_error_wrap_next
spare_bank_g1_ff9 CLK clknet_leaf_437_clk
spare_bank_g1_ff9 RESET_B reset_tree_3304_0_16_net
spare_bank_g1_ff9 SCE net332
spare_bank_g1_ff9 SCD u_ring.u_registers.counter[4].count_q[8]
spare_bank_g1_ff9 Q eco3_error_wrap
u_sequencer.search_number[0]$_DFFE_PP0P_ SCD eco3_error_wrap
signal spare_bank_g1_ff9 u_ring.u_registers.error_wrap

# STATUS BIT 6
# u_ring.u_registers.eco2_net119 is the STATUS select of the read
# multiplexer, and eco2_net259 its bit 6 from the other registers, which is
# 0 whenever STATUS is selected.
spare_bank_mux8 A0 eco2_net259
spare_bank_mux8 A1 eco3_error_wrap
spare_bank_mux8 S eco2_net119
spare_bank_mux8 X eco3_read_value_6
u_ring.u_registers.read_data[6]$_DFF_PP0_ D eco3_read_value_6
signal spare_bank_mux8 u_ring.u_registers.read_value[6]
