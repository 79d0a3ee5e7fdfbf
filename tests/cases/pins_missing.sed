# Drops the pin slot_strobe from the pin place list, which the floorplan
# must refuse, since the port would be left without a pin.
/^slot_strobe /d
