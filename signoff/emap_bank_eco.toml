include = "signoff/emap_bank.limits.toml"
design = "designs/emap_bank_eco.json"

[files]
synth = "build/synth/emap_bank_eco/emap_bank.v"
def = "build/emap_bank_eco/final.def"
gds = "build/emap_bank_eco/final.gds"

# The layout is built on the kit's own technology LEF, whose via rules (viaTop1Array) the power grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/emap_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emap_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/emap_bank/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/emap_bank/bist.sdc"]

# MEMORIES
# The testbench's models of the two SRAM types wrap the kit's core models, so that the BIST runs can hold a cell or
# a read port bit stuck and the gate runs can count clock edges at every macro.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/tb/emap_sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "build/eco/tb/emap_sram_2p_model.sv"]

# PORT BUDGETS
# Derived from the top floorplan in the constraints note. Every boundary port is registered on both sides.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["req_*", "rsp_*", "vic_*", "evict_*", "stat_*", "bist_*", "idle"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]

# The top's lockup latch passes scan_in on the falling edge, and scan_out crosses the spine to the tester pins.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the engine reset asserts asynchronously and is released by the bank's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset comes straight from the pin, so that the tester controls it"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set by the TAP's SCAN_MODE instruction and held while the engine runs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, and the RTL ties scan_out low"

# REVISION 2 BY ECO
# Release 1.2's routed bank is the start. The start cells that the difference leaves without a load are removed, and
# stand under except.
[frozen]
start = "build/emap_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_17220_", "_17419_", "_19406_", "_19407_", "_19411_", "_19422_", "_19423_", "_19428_",
          "_19429_", "_19444_"]
reason = "the listed cells drove only logic that revision 2 replaces and were left without a load"

# ECO SIZE
# The netlist difference (build/emap_bank_eco/difference.txt) adds 56 cells and leaves 10 without a load. Setup
# repair may add one buffer or size one new cell for each new cell, so at most twice the difference is added.
[[goal]]
figure = "cells_added"
max = 112.0

[[goal]]
figure = "cells_removed"
max = 10.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0
