/^added u_ring\.u_registers\.floor_2\[3\]/d
$a\
added spare_nand sg13g2_nand2_1\
removed u_ring.u_registers.read_data[4]$_DFF_PP0_ sg13g2_sdfrbpq_1\
resized _4000_ sg13g2_nand2_1 sg13g2_nor2_1\
moved u_peak.quotient[3]$_DFF_P_ sg13g2_sdfrbpq_1
