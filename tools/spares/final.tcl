# SPARE LAYOUT
# The spliced layout read back, with its own extraction. Routing is checked
# here against the rules, of which the router does not hold the LEF's
# density, current density and preferred enclosure rules (DRT-9890), as in
# the route stage's hook.
check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations antennas clocked timed}
