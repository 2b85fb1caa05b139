# METAL-ONLY ECO TRIAL, TILE, 1 GHZ GRADE
# The 1 GHz tile after the trial change of make spare-eco
# SPARE_ECO_LEVEL=attn_tile GRADE=1g: one spare inverter and one spare flop
# wired in, the flop spliced into a scan chain, on the routed database.
# Judged with --only on the layout, deck and timing checks; the netlist
# differs from the synthesized one by the trial change, so the equivalence
# checks are not run on it. The rest is the level's own configuration.
include = ["signoff/attn_tile.limits.toml", "signoff/common/attn_tile.toml"]
design = "designs/attn_tile-1g.json"

[files]
synth = "build/1g/attn_tile/synth/netlist.v"
def = "build/1g/measure/spare_eco-attn_tile/spare_eco.def"
gds = "build/1g/measure/spare_eco-attn_tile/spare_eco.gds"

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

# A metal-only change keeps every base layer: the routed level that the
# change starts from is the start, and only wiring may differ from it.
[frozen]
start = "build/1g/attn_tile/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
