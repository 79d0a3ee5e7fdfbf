# END-OF-STEP CHECKS
# A route with violations or antenna faults stops the flow. Timing is judged
# by sign-off on extracted wires. The router does not hold the LEF's density,
# current density and preferred enclosure rules (DRT-9890): the kit's deck
# checks density and enclosure, and the flow leaves current density unchecked.
check_run -allow {STA-1556 DRT-9890} {placement power_grid routed route_violations antennas clocked timed}
