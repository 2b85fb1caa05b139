# FUNCTIONAL ECO
# Release 1.2's top with ERR_INFO and ID version 2, changed on its routed
# database (make signoff-eco). The partitions are the release's.
include = ["signoff/sosnar_attn.limits.toml", "signoff/common/sosnar_attn.toml", "signoff/common/sosnar_attn-eco.toml", "signoff/eco/frozen.toml"]
design = "designs/sosnar_attn-eco.json"

[files]
synth = "build/eco/synth/netlist.v"
def = "build/eco/final/eco.def"
gds = "build/eco/final/eco.gds"

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/final/final.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", typical = "build/attn_tile/views/attn_tile_tt.lib", fast = "build/attn_tile/views/attn_tile_ff.lib" }

[[macro]]
name = "attn_norm"
lef = "build/attn_norm/views/attn_norm.lef"
gds = "build/attn_norm/final/final.gds"
lib = { slow = "build/attn_norm/views/attn_norm_ss.lib", typical = "build/attn_norm/views/attn_norm_tt.lib", fast = "build/attn_norm/views/attn_norm_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sosnar_attn/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sosnar_attn/shift_held.sdc", "constraints/sosnar_attn/shift.sdc"]

# ECO GOALS
# Set from make eco-goals on the synthesized patch and the release netlist
# (build/eco/patch/goals.json), before the first ECO run: 222 cells of the
# patched cones and new registers, 102 release gates swept and 483 nets to
# route again. Allowances: 50 cells for hold and repair (two for each new
# register and for each hold cell on the replaced cones), a tenth on the
# sweep and a quarter on the nets for the router's neighbours.
[[goal]]
figure = "cells_added"
max = 272

[[goal]]
figure = "cells_removed"
max = 112

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 666
