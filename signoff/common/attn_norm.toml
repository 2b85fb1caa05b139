# NORM
# The parts of attn_norm's sign-off configuration that every speed grade
# shares. signoff/attn_norm.toml (850 MHz) and signoff/attn_norm-1g.toml
# (1 GHz) include this file beside the level's limits.

# The memories are not in NORM, but the bench runs NORM inside the chip.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The clock port, and the scan ports in shift, whose 3.0 ns test-port budget
# is the same in every grade (the plan, "Port budgets")
[[timing.port]]
name = ["core_clk"]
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
