# FUNCTIONAL ECO, 1 GHZ GRADE
# The 1 GHz grade's release 1.2 top with ERR_INFO and ID version 2, changed
# on its routed database (make signoff-eco GRADE=1g). The partitions are the
# grade's release ones.
include = ["signoff/sosnar_attn.limits.toml", "signoff/common/sosnar_attn.toml", "signoff/common/sosnar_attn-eco.toml", "signoff/eco/frozen-1g.toml"]
design = "designs/sosnar_attn-eco-1g.json"

[files]
synth = "build/1g/eco/synth/netlist.v"
def = "build/1g/eco/final/eco.def"
gds = "build/1g/eco/final/eco.gds"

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

# ECO GOALS
# Set from make eco-goals on the synthesized patch and the grade's release
# netlist (build/1g/eco/patch/goals.json): 226 cells of the patched cones
# and new registers, 101 release gates swept and 487 nets to route again.
# Allowances: 44 cells for hold and repair (two for each new register and
# for each hold cell on the replaced cones), a tenth on the sweep and a
# quarter on the nets for the router's neighbours.
[[goal]]
figure = "cells_added"
max = 270

[[goal]]
figure = "cells_removed"
max = 111

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 660
