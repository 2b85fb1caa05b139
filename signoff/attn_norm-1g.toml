# THE 1 GHZ GRADE
# The same block with core_clk at 1,000 ps at SS, built with make GRADE=1g
# into build/1g. Its modes read the same constraints with SOSNAR_GRADE set,
# which gives the grade's period and budgets (constraints/grade.tcl).
include = ["signoff/attn_norm.limits.toml", "signoff/common/attn_norm.toml"]
design = "designs/attn_norm-1g.json"

[files]
synth = "build/1g/attn_norm/synth/netlist.v"
def = "build/1g/attn_norm/final/final.def"
gds = "build/1g/attn_norm/final/final.gds"

[[mode]]
name = "func"
vars = { SOSNAR_GRADE = "1g" }
sdc = ["constraints/attn_norm/func.sdc"]

[[mode]]
name = "shift"
vars = { SOSNAR_GRADE = "1g" }
sdc = ["constraints/attn_norm/shift_held.sdc", "constraints/attn_norm/shift.sdc"]

# Port budgets at 1,000 ps, derived in the plan under "Port budgets": half of
# the period less the 35 ps setup uncertainty, as constraints/grade.tcl sets
[[timing.port]]
name = ["core_rst_n", "cv_in_*", "pt_set_*", "pt_acc_*", "nm_credit", "pt_ready"]
input_ns = [-0.04, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# NORM's output buses pay the top's hold at NORM's pins (the plan, "NORM's
# outputs")
[[timing.port]]
name = ["nm_valid", "nm_data*"]
output_ns = [-0.04, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cv_out_*"]
output_ns = [-0.06, 0.48]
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
