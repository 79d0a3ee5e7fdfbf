s/^\([^# ]*\) sg13g2_sdfrbpq_1 /\1 sg13g2_sdfrbpq_2 /
