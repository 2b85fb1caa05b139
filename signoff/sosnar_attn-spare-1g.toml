# METAL-ONLY ECO TRIAL, 1 GHZ GRADE
# The 1 GHz top after the trial change of make spare-eco: one spare
# inverter and one spare flop wired in, the flop spliced into a scan chain,
# on the routed top's database. Judged with --only on the layout, deck and
# timing checks; the netlist differs from the synthesized one by the trial
# change, so the equivalence checks are not run on it.
include = ["signoff/sosnar_attn.limits.toml", "signoff/common/sosnar_attn.toml"]
design = "designs/sosnar_attn-1g.json"

[files]
synth = "build/1g/sosnar_attn/synth/netlist.v"
def = "build/1g/measure/spare_eco/spare_eco.def"
gds = "build/1g/measure/spare_eco/spare_eco.gds"

[[macro]]
name = "attn_tile"
lef = "build/1g/attn_tile/views/attn_tile.lef"
gds = "build/1g/attn_tile/final/final.gds"
lib = { slow = "build/1g/attn_tile/views/attn_tile_ss.lib", typical = "build/1g/attn_tile/views/attn_tile_tt.lib", fast = "build/1g/attn_tile/views/attn_tile_ff.lib" }

[[macro]]
name = "attn_norm"
lef = "build/1g/attn_norm/views/attn_norm.lef"
gds = "build/1g/attn_norm/final/final.gds"
lib = { slow = "build/1g/attn_norm/views/attn_norm_ss.lib", typical = "build/1g/attn_norm/views/attn_norm_tt.lib", fast = "build/1g/attn_norm/views/attn_norm_ff.lib" }

[[mode]]
name = "func"
vars = { SOSNAR_GRADE = "1g" }
sdc = ["constraints/sosnar_attn/func.sdc"]

[[mode]]
name = "shift"
vars = { SOSNAR_GRADE = "1g" }
sdc = ["constraints/sosnar_attn/shift_held.sdc", "constraints/sosnar_attn/shift.sdc"]

# A metal-only change keeps every base layer: the routed top that the
# change starts from is the start, and only wiring may differ from it.
[frozen]
start = "build/1g/sosnar_attn/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# SPEED GRADE
# As the grade's own configuration: the grade is held to its clock, and in
# func sign-off reads the chip's scan inputs as asynchronous.
[[goal]]
figure = "period_core_clk_ns"
max = 1.0

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry no data in functional use: with scan_en held at 0 no register or output depends on them, as the proof of every level's final netlist with scan_en held at 0 and scan_in free shows; their setup is timed in shift, their hold in both modes"
