# THE 1 GHZ GRADE
# The same block with core_clk at 1,000 ps at SS, built with make GRADE=1g
# into build/1g. Its modes read the same constraints with SOSNAR_GRADE set,
# which gives the grade's period and budgets (constraints/grade.tcl).
include = ["signoff/sosnar_attn.limits.toml", "signoff/common/sosnar_attn.toml"]
design = "designs/sosnar_attn-1g.json"

[files]
synth = "build/1g/sosnar_attn/synth/netlist.v"
def = "build/1g/sosnar_attn/final/final.def"
gds = "build/1g/sosnar_attn/final/final.gds"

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

# SPEED GRADE
# The grade is held to its own clock.
[[goal]]
figure = "period_core_clk_ns"
max = 1.0

# The grade times the chip's scan inputs for setup in shift only (the top's
# func constraints), so in func sign-off reads them as asynchronous.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs carry no data in functional use: with scan_en held at 0 no register or output depends on them, as the proof of every level's final netlist with scan_en held at 0 and scan_in free shows; their setup is timed in shift, their hold in both modes"
