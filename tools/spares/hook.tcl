# SPARE CELLS
# Placement and routing of the spares on the finished layout. A spare that
# lands more than 12 rows from its seed is reported (DPL-9537), and the
# cover check judges how far a cluster spreads. The held clock wires are
# special wiring here, so routing, placement and the grid are checked on the
# spliced layout that the final session reads back.
check_run -allow {STA-1556 DPL-9537 DRT-9890} {antennas}
