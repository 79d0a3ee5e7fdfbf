/max_capacitance *:/d
/max_transition *:/d
