# END-OF-STEP CHECKS
# The shift session at placement ends on setup and hold alone, because the
# limits of pulse width and skew wait for the clock tree.
check_run {setup hold}
