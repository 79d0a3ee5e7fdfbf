$a spare_c01_sdff0 sg13g2_sdfrbpq_1 u_ring.u_registers.error_wrap
