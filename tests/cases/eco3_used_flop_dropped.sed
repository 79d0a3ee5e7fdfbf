/^[^#]* sg13g2_sdfrbpq_1 /d
