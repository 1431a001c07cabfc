include = "signoff/emap_top.limits.toml"
design = "designs/emap_top_eco.json"

# Release 1.3's top, revision 2 by ECO. Its sources under build/eco are those of eco/, which now hold revision 4, so
# the configuration judges release 1.3 only when run at that release's commit (4fcfc7f). Release 1.6's top is
# signoff/emap_top_rev5.toml.

[files]
synth = "build/synth/emap_top_eco/emap_top.v"
def = "build/emap_top_eco/final.def"
gds = "build/emap_top_eco/final.gds"

# The layout is built on the kit's own technology LEF, whose via rules (viaTop1Array) the power grid uses.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/emap_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emap_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/emap_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/emap_top/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/emap_top/tap.sdc"]

# MEMORIES AND THE BANK PARTITION
# The testbench's models of the two SRAM types wrap the kit's core models, so that the BIST runs can hold a cell or
# a read port bit stuck and the gate runs can count clock edges at every macro.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/eco/tb/emap_sram_1p_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "build/eco/tb/emap_sram_2p_model.sv"]

[[macro]]
name = "emap_bank"
lef = "build/emap_bank_eco/emap_bank.lef"
gds = "build/emap_bank_eco/final.gds"
lib = { slow = "build/emap_bank_eco/emap_bank_slow.lib", typical = "build/emap_bank_eco/emap_bank_typ.lib", fast = "build/emap_bank_eco/emap_bank_fast.lib" }
report = "build/signoff/emap_bank_eco/report.json"

# SUPPLY TAPS
# Each rail enters at the north and south ends of its three TopMetal1 trunks (west margin, centre channel, east
# margin). The power grid script makes those six taps per rail the supply nets' only block pins, so the drop is fed
# there and nowhere else.

# PORT BUDGETS
# Shift keeps the host, destage and APB budgets of the other modes.
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["dst_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# The tester drives and strobes the scan pins as it does the TAP pins.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture", "tap"]
reason = "test_mode selects the reset straight from the pin, so that the tester controls it"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's own asynchronous reset, released while TMS is high so that the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_set_ack_sync.sync_q", "u_apb_regs.read_req_q", "u_core_regs.set_ack_q", "u_core_regs.read_ack_q"]
reason = "four-phase request and acknowledge of the settings and core-register read handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.set_data_q", "u_apb_regs.read_addr_q", "u_core_regs.read_data_q"]
reason = "held stable from before the request until after the acknowledge of its own handshake, except under presetn, which reloads the settings word while the core may still take it (mended in revision 3, release 1.4)"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_tgl_q", "u_tap.mask_q", "u_tap.sched_q"]
reason = "the MBIST start toggle, with mask and schedule held stable from the toggle on"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_ctrl.*"]
to = ["u_tap.u_status_sync.*"]
reason = "MBIST busy, done and fail bits into the TCK domain, read only in Capture-DR. Busy falls with the last result bits, so with skew between bits a capture can show busy low beside a stale fail bit (mended in revision 3, release 1.4)"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_q"]
reason = "set by the SCAN_MODE instruction and held while the engine runs and while TCK is stopped"

# SCAN
[[inserted]]
hold = { scan_en = 0, "emap_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement: the RTL ties scan_out low and feeds each bank's scan_in from the scan ports, where the layout feeds it from the end of the chain's top segment"

[[allow]]
what = "latch"
names = ["*_lockup*"]
reason = "lockup latches close each chain segment whose next flop is on another clock branch"

# The address is a byte address whose two low bits the register file ignores, no writable field reaches above bit
# 16 or into bits 15 to 13, and the command word's bits 79 to 65 and 87 to 84 are reserved.
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[17]",
         "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]",
         "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]",
         "apb_wdata[30]", "apb_wdata[31]", "cmd_data[65]", "cmd_data[66]", "cmd_data[67]", "cmd_data[68]",
         "cmd_data[69]", "cmd_data[70]", "cmd_data[71]", "cmd_data[72]", "cmd_data[73]", "cmd_data[74]",
         "cmd_data[75]", "cmd_data[76]", "cmd_data[77]", "cmd_data[78]", "cmd_data[79]", "cmd_data[84]",
         "cmd_data[85]", "cmd_data[86]", "cmd_data[87]"]
reason = "bits that the interface specification marks ignored or reserved, or that no register field holds"



# DECKS
# The extra rules of the kit deck run on one core and take over an hour on this die, as a release leaves them out.
# signoff/emap_top_full_deck.toml runs them on the same layout.
[decks]
extra_rules = false

# REVISION 2 BY ECO
# Release 1.2's routed top is the start. The start cells of the old IDCODE capture are left without a load by the
# difference and removed.
[frozen]
start = "build/emap_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_18838_", "_18839_", "_18840_", "_18841_", "_18842_", "_18843_", "_18844_"]
reason = "the listed cells formed the capture value of IDCODE bits 28 and 29, which revision 2 replaces"

# ECO SIZE
# The netlist difference (build/emap_top_eco/difference.txt) adds 9 cells and leaves 7 without a load. Setup repair
# may add one buffer or size one new cell for each new cell, so at most twice the difference is added.
[[goal]]
figure = "cells_added"
max = 18.0

[[goal]]
figure = "cells_removed"
max = 7.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0
