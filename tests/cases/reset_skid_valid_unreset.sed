/^ sg13g2_sdfrbpq_[12] \\u_result\.skid_valid\$_DFF_PP0_ /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
