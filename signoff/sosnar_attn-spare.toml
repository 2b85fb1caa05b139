# METAL-ONLY ECO TRIAL
# The 850 MHz top after the trial change of make spare-eco: one spare
# inverter and one spare flop wired in, the flop spliced into a scan chain,
# on the routed top's database. Judged with --only on the layout, deck and
# timing checks; the netlist differs from the synthesized one by the trial
# change, so the equivalence checks are not run on it.
include = ["signoff/sosnar_attn.limits.toml", "signoff/common/sosnar_attn.toml"]
design = "designs/sosnar_attn.json"

[files]
synth = "build/sosnar_attn/synth/netlist.v"
def = "build/measure/spare_eco/spare_eco.def"
gds = "build/measure/spare_eco/spare_eco.gds"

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

# A metal-only change keeps every base layer: the routed top that the
# change starts from is the start, and only wiring may differ from it.
[frozen]
start = "build/sosnar_attn/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
