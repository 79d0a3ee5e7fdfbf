# METAL-ONLY CHANGE
# Reconnection and routing of the changed nets on release 1.2's layout. The
# held clock wires are special wiring here, so routing, placement and the
# grid are checked on the spliced layout that the final session reads back.
check_run -allow {STA-1556 DRT-9890} {antennas}
