s/max_capacitance : 0\.3;/max_capacitance : 0.15;/
s/max_capacitance : 0\.6;/max_capacitance : 0.3;/
s/max_capacitance : 1\.2;/max_capacitance : 0.6;/
s/max_capacitance : 2\.4;/max_capacitance : 1.2;/
s/max_transition : 2\.5074;/max_transition : 1.2537;/
