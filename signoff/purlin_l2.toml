include = ["signoff/purlin_l2.limits.toml", "signoff/purlin_l2.bumps.toml"]
design = "designs/purlin_l2.json"

name = "purlin_l2$run_kind"

[vars]
run_kind = ""
bank = "build/physical/l2_bank"
layout = "build/physical/purlin_l2"

[files]
synth = "build/synth/purlin_l2/purlin_l2.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/purlin_l2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/purlin_l2_shift.sdc"]

# The bank partition, hardened once and placed eight times
[[macro]]
name = "l2_bank"
lef = "$bank/abstract/l2_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/abstract/l2_bank_ss.lib", typical = "$bank/abstract/l2_bank_tt.lib", fast = "$bank/abstract/l2_bank_ff.lib" }

# SRAM macros inside each bank, simulated by the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

# Core and mesh ports keep their functional budgets in scan shift
[[timing.port]]
name = ["core_*"]
modes = ["shift"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock, reset, test and scan ports on the south, west and east edges: a fifth of the period each way
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# rst_n is asynchronous: a two-flop synchronizer takes both its fall and its rise
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, taken at both edges through the two-flop reset synchronizer, whose clocked output resets every other register"

# In test mode the synchronizer is bypassed and the tester drives reset directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan shift holds test_mode at 1, which hands the reset to the tester around the synchronizer"

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["core_req_addr[0]", "core_req_addr[1]", "core_req_addr[2]", "core_req_addr[3]", "core_req_addr[4]"]
reason = "a read or write names a 32-byte beat and a probe a 4 KB page, so the byte address PA[4:0] is never used"

[[allow]]
what = "unread_input"
names = ["mesh_rx_op[1]", "mesh_rx_op[2]", "mesh_rx_op[3]"]
reason = "every opcode from the mesh is 0 or 1 in its class, so only bit 0 of the four-bit field is read"

# Scan chains are stitched in layout; the RTL declares the ports with outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
