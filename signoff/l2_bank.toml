include = "signoff/l2_bank.limits.toml"
design = "designs/l2_bank.json"
name = "l2_bank$run_kind"

[vars]
run_kind = ""

[files]
synth = "build/synth/l2_bank/l2_bank.v"
def = "build/physical/l2_bank/6_final.def"
gds = "build/physical/l2_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_bank_shift.sdc"]

# SRAM macros, simulated by the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

# Partition budgets: inputs arrive by 60% of the period at a bank pin, outputs leave
# within 30% (required 70% ahead of the next edge); the top drives and loads every pin.
# Functional inputs come from the top's registers and arrive no earlier than 20 ps after
# the edge, scan inputs at the edge.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_pct = [2.3, 60.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no logic that test mode changes: its reset is synchronous and its clock gates take scan_en"

# Scan chains are stitched in layout; the RTL declares the ports with outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
