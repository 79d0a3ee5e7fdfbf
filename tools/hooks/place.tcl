# END-OF-STEP CHECKS
# Setup, hold and limits wait for the clock tree. The checks time the first
# corner, the slow one, and say so with STA-1556.
check_run -allow STA-1556 {placement power_grid clocked timed}
