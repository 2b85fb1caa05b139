# METAL-ONLY ECO TRIAL, NORM, 1 GHZ GRADE
# The 1 GHz NORM after the trial change of make spare-eco
# SPARE_ECO_LEVEL=attn_norm GRADE=1g: one spare inverter and one spare flop
# wired in, the flop spliced into a scan chain, on the routed database.
# Judged with --only on the layout, deck and timing checks; the netlist
# differs from the synthesized one by the trial change, so the equivalence
# checks are not run on it. The rest is the level's own configuration.
include = ["signoff/attn_norm.limits.toml", "signoff/common/attn_norm.toml"]
design = "designs/attn_norm-1g.json"

[files]
synth = "build/1g/attn_norm/synth/netlist.v"
def = "build/1g/measure/spare_eco-attn_norm/spare_eco.def"
gds = "build/1g/measure/spare_eco-attn_norm/spare_eco.gds"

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

# A metal-only change keeps every base layer: the routed level that the
# change starts from is the start, and only wiring may differ from it.
[frozen]
start = "build/1g/attn_norm/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
