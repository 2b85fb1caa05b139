include = ["signoff/attn_tile.limits.toml", "signoff/common/attn_tile.toml"]
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth/netlist.v"
def = "build/attn_tile/final/final.def"
gds = "build/attn_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile/shift_held.sdc", "constraints/attn_tile/shift.sdc"]

# Port budgets at 1,176 ps, derived in the plan under "Port budgets": half of
# the period less the 35 ps setup uncertainty, as constraints/grade.tcl sets
[[timing.port]]
name = ["core_rst_n", "bc_*", "pt_take", "pt_pull", "pt_beat*", "pt_ready", "pt_max*", "pt_sum*", "pt_ref*", "pt_valid", "pt_data*"]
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
