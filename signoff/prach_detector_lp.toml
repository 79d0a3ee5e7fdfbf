include = ["signoff/prach_detector_lp.limits.toml", "signoff/power/prach_detector_lp.toml"]
design = "eco/prach_detector_lp.json"

[files]
synth = "build/prach_detector_lp/layout/1_synth.v"
def = "build/prach_detector_lp/6_final.def"
gds = "build/prach_detector_lp/6_final.gds"

# POWER
# Two whole slot periods of the workload (10,240 chips) that hold searches 0
# and 1 whole and none of search 2 (doc/integration.rst, Power). The
# generated part adds the SRAM accesses that sign-off's figure leaves out.
[power]
from_ns = 896000
to_ns = 3562557.44

# PIN FOR PIN
# The derivative is placed and routed anew, with the first close's macro
# places, rows and grid and the released pins. The chip swaps its GDS,
# netlist and timing views but keeps its floorplan and its TopMetal2 straps,
# so the ports, their pins and order, the outline and the supply layers under
# TopMetal2 stay those of the kit ECO level.
[frozen]
start = "build/prach_detector_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "the derivative is a drop-in for the kit ECO level and release 1.3: the chip keeps its floorplan, pin shapes and TopMetal2 straps, which land on the block's TopMetal1 and TopVia1"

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
