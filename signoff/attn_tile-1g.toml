# THE 1 GHZ GRADE
# The same block with core_clk at 1,000 ps at SS, built with make GRADE=1g
# into build/1g. Its modes read the same constraints with SOSNAR_GRADE set,
# which gives the grade's period and budgets (constraints/grade.tcl).
include = ["signoff/attn_tile.limits.toml", "signoff/common/attn_tile.toml"]
design = "designs/attn_tile-1g.json"

[files]
synth = "build/1g/attn_tile/synth/netlist.v"
def = "build/1g/attn_tile/final/final.def"
gds = "build/1g/attn_tile/final/final.gds"

[[mode]]
name = "func"
vars = { SOSNAR_GRADE = "1g" }
sdc = ["constraints/attn_tile/func.sdc"]

[[mode]]
name = "shift"
vars = { SOSNAR_GRADE = "1g" }
sdc = ["constraints/attn_tile/shift_held.sdc", "constraints/attn_tile/shift.sdc"]

# Port budgets at 1,000 ps, derived in the plan under "Port budgets": half of
# the period less the 35 ps setup uncertainty, as constraints/grade.tcl sets
[[timing.port]]
name = ["core_rst_n", "bc_*", "pt_take", "pt_pull", "pt_beat*", "pt_ready", "pt_max*", "pt_sum*", "pt_ref*", "pt_valid", "pt_data*"]
input_ns = [-0.04, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.04, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SPEED GRADE
# The grade is held to its own clock.
[[goal]]
figure = "period_core_clk_ns"
max = 1.0
