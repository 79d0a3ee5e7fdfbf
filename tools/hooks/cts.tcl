# END-OF-STEP CHECKS
# Timing is judged by sign-off on extracted wires, and the stage ends on
# placement, the grid and constraints alone. Commands that name no corner
# time the first one, and say so with STA-1556.
check_run -allow STA-1556 {placement power_grid clocked timed}
