# Moves the west edge of sample_valid's shape by one manufacturing grid step,
# which scripts/compare_lef_pins.py must refuse.
/^  PIN sample_valid$/,/^  END sample_valid$/ s/RECT  0 /RECT  0.005 /
