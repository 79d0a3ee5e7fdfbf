include = ["signoff/prach_detector_eco3.limits.toml", "signoff/power/prach_detector_eco3.toml"]
design = "eco/prach_detector_eco3.json"

[files]
synth = "build/prach_detector_eco3/1_synth.v"
def = "build/prach_detector_eco3/6_final.def"
gds = "build/prach_detector_eco3/6_final.gds"

# POWER
# Two whole slot periods of the workload (10,240 chips) that hold searches 0
# and 1 whole and none of search 2 (doc/integration.rst, Power). The
# generated part adds the SRAM accesses that sign-off's figure leaves out.
[power]
from_ns = 896000
to_ns = 3562557.44

# METAL-ONLY CHANGE
# Release 1.3 adds the error counter wrap flag in the metal and via layers
# alone. Every cell of release 1.2 keeps its master, orientation and place,
# fill too. Only pins change nets: spares come off their ties, and the
# read register's bit 6 and one scan link move to the new logic.
[frozen]
start = "build/prach_detector_spares/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1", "TopVia1"]
except = [
  # the ERROR_WRAP flop, a spare that gains a sink of clknet_leaf_437_clk and a next state
  "spare_bank_g1_ff9",
  # its D moves from the other registers' bit 6 to the STATUS bit 6 mux
  "u_ring.u_registers.read_data[6]",
  # its scan input moves to the ERROR_WRAP flop, which joins the chain before it
  "u_sequencer.search_number[0]",
]
reason = "release 1.3 hooks spare cells to the error wrap flag by metal-only ECO on release 1.2 (eco/spare_used.txt); the flop joins the clock tree and a scan chain, and the read register's bit 6 takes the new STATUS bit; each entry's reason is given above it"

# ECO TARGETS
# No cell may be added, removed, resized or moved. Rerouted nets are the 41
# whose pins change and at most as many neighbours (doc/eco.rst).
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "eco_rerouted_nets"
value = "nets_rerouted"
max = 82

# UPDATED KIT
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, and the new flops join the chains in the ECO"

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
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DECKS
[decks]
extra_rules = false
