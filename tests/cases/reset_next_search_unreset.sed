/^ sg13g2_sdfrbpq_[12] \\u_sequencer\.next_search\[1\]\$_DFFE_PP0P_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
