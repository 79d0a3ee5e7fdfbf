include = ["signoff/prach_detector_eco.limits.toml", "signoff/power/prach_detector_eco.toml"]
design = "design.json"

[files]
synth = "build/prach_detector/1_synth.v"
def = "build/prach_detector_eco/6_final.def"
gds = "build/prach_detector_eco/6_final.gds"

# POWER
# Two whole slot periods of the workload (10,240 chips) that hold searches 0
# and 1 whole and none of search 2 (doc/integration.rst, Power). The
# generated part adds the SRAM accesses that sign-off's figure leaves out.
[power]
from_ns = 896000
to_ns = 3562557.44

# ECO
# The ECO may resize cells and add buffers on the signed-off database, and
# nothing else. Pins, outline, every register and the clock tree stay, and
# so do the layers that only the grid uses. It swaps no clock buffer, since
# the tree was built without the drive-16 cells.
[frozen]
start = "build/prach_detector/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the late kit update is taken by ECO on the signed-off database"

# ECO TARGET
# Fewer than 10% of the signed-off layout's 54,723 instances, fill aside,
# may change.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 5472

# UPDATED KIT
# scripts/kit_update.py writes the cells' Liberty and LEF without the delay
# gates and drive-16 cells, and the extraction rules with 12% more
# capacitance on Metal1 to Metal5. The Liberty of the five dropped cells
# alone, from the kit, lets the signed-off start be read, and make
# count-banned holds the ECO to none of them.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = ["build/kit_update/lib/dropped_cells_slow_1p08V_125C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = ["build/kit_update/lib/dropped_cells_typ_1p20V_25C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = ["build/kit_update/lib/dropped_cells_fast_1p32V_m40C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# The updated cell LEF differs from the kit's only by the five cells that it
# drops, and the [frozen] start still holds them, so the layouts are read
# with the kit's LEF. A dropped cell left in the ECO is caught by make
# count-banned, not here, since each corner above loads the dropped cells'
# Liberty.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pin reset asserts asynchronously and is released through a synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_shifter.request_toggle", "u_ring.u_registers.request_seen_q"]
reason = "ring request and acknowledge toggles, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_shifter.request_address", "u_ring.u_shifter.request_data", "u_ring.u_shifter.request_write"]
reason = "held stable from the request toggle until its acknowledge returns, and read on clk only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.read_data"]
to = ["u_ring.u_shifter.ring_out"]
reason = "held stable from the acknowledge toggle, and inserted on ring_clk only after the synchronized acknowledge"

# PORTS
# Every port is driven by a drive-4 buffer and loaded by 20 fF: about 100 um
# of wire to a chip repeater and that repeater's input.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# In scan shift every port faces the tester, whose budget is a quarter of the
# 40 ns shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DECKS
# Over 10,000 cells a release runs the kit's main rules without the extra
# ones, and so do we on every run, to keep a whole run near one hour.
[decks]
extra_rules = false
