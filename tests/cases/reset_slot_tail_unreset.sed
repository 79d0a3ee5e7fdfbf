/^ sg13g2_sdfrbpq_[12] \\u_sequencer\.tail\[0\]\$_DFFE_PP1P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
