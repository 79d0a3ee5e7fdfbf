s/^ sg13g2_buf_4 input8160 (/ sg13g2_buf_5 input8160 (/
