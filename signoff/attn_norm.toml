include = "signoff/attn_norm.limits.toml"
design = "designs/attn_norm.json"

[files]
synth = "build/attn_norm/synth/netlist.v"
def = "build/attn_norm/final/final.def"
gds = "build/attn_norm/final/final.gds"

# The memories are not in NORM, but the bench runs NORM inside the chip.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/attn_norm/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_norm/shift_held.sdc", "constraints/attn_norm/shift.sdc"]

# Port budgets, derived in the plan under "Port budgets"
[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "cv_in_*", "pt_set_*", "pt_acc_*", "nm_credit", "cv_out_*", "pt_ready", "nm_valid", "nm_data*"]
input_ns = [-0.04, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.04, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.08, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "NORM has no reset synchronizer to bypass; the port keeps every partition on the same test wiring"
