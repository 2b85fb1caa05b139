include = ["signoff/sosnar_attn.limits.toml", "signoff/common/sosnar_attn.toml"]
design = "designs/sosnar_attn.json"

[files]
synth = "build/sosnar_attn/synth/netlist.v"
def = "build/sosnar_attn/final/final.def"
gds = "build/sosnar_attn/final/final.gds"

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
