/^ *sg13g2_[a-z0-9_]* \\u_ring\.u_registers\.error_wrap\$_DFF_PP0_ /,/;$/s/\.D([^)]*)/.D(1'b1)/
/^ *sg13g2_[a-z0-9_]* [a-z0-9_]* (\.Q(eco3_error_wrap),/,/;$/s/\.D([^)]*)/.D(1'b1)/
