# FUNCTIONAL ECO
# The change joins new pins to nets that carry the released layout's
# extracted parasitics. Those nets lose their wires and are estimated until
# they are routed again and extracted, which STA-3192 reports.
check_run -allow {STA-1556 DRT-9890 STA-3192} {placement power_grid routed route_violations antennas clocked timed}
