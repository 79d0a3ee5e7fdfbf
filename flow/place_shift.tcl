source [file join [file dirname [info script]] setup.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb

# SHIFT MODE
# The placement stage times the functional mode. Scan shift is timed here on
# the placed block with ideal clocks, in a session of its own, because a
# second mode would start without the functional constraints.
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -corner slow -digits 3
report_checks -path_delay min -corner fast -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

stage_hook POST_PLACE_SHIFT_TCL
