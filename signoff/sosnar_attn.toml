include = "signoff/sosnar_attn.limits.toml"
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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/sosnar_attn/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sosnar_attn/shift_held.sdc", "constraints/sosnar_attn/shift.sdc"]

# Ports that the specification leaves to us
[[timing.port]]
name = ["core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Bumps stand on a 40 um grid from (20, 20), VDD and VSS in a checkerboard,
# each 16 um wide. A bump feeds the one M9 strap of its net under it, which
# the top's grid puts 8.68 um (VDD) or 6.08 um (VSS) east of the bump centre.
# Each bump is five points along that strap across the pad's 14 um, since a
# single point would crowd a whole bump's current into one spot of thin M9.
[power]
sources.VDD = [
  ["M9", 28.68, 13.0], ["M9", 28.68, 16.5], ["M9", 28.68, 20.0], ["M9", 28.68, 23.5], ["M9", 28.68, 27.0],
  ["M9", 28.68, 93.0], ["M9", 28.68, 96.5], ["M9", 28.68, 100.0], ["M9", 28.68, 103.5], ["M9", 28.68, 107.0],
  ["M9", 28.68, 173.0], ["M9", 28.68, 176.5], ["M9", 28.68, 180.0], ["M9", 28.68, 183.5], ["M9", 28.68, 187.0],
  ["M9", 68.68, 53.0], ["M9", 68.68, 56.5], ["M9", 68.68, 60.0], ["M9", 68.68, 63.5], ["M9", 68.68, 67.0],
  ["M9", 68.68, 133.0], ["M9", 68.68, 136.5], ["M9", 68.68, 140.0], ["M9", 68.68, 143.5], ["M9", 68.68, 147.0],
  ["M9", 108.68, 13.0], ["M9", 108.68, 16.5], ["M9", 108.68, 20.0], ["M9", 108.68, 23.5], ["M9", 108.68, 27.0],
  ["M9", 108.68, 93.0], ["M9", 108.68, 96.5], ["M9", 108.68, 100.0], ["M9", 108.68, 103.5], ["M9", 108.68, 107.0],
  ["M9", 108.68, 173.0], ["M9", 108.68, 176.5], ["M9", 108.68, 180.0], ["M9", 108.68, 183.5], ["M9", 108.68, 187.0],
  ["M9", 148.68, 53.0], ["M9", 148.68, 56.5], ["M9", 148.68, 60.0], ["M9", 148.68, 63.5], ["M9", 148.68, 67.0],
  ["M9", 148.68, 133.0], ["M9", 148.68, 136.5], ["M9", 148.68, 140.0], ["M9", 148.68, 143.5], ["M9", 148.68, 147.0],
  ["M9", 188.68, 13.0], ["M9", 188.68, 16.5], ["M9", 188.68, 20.0], ["M9", 188.68, 23.5], ["M9", 188.68, 27.0],
  ["M9", 188.68, 93.0], ["M9", 188.68, 96.5], ["M9", 188.68, 100.0], ["M9", 188.68, 103.5], ["M9", 188.68, 107.0],
  ["M9", 188.68, 173.0], ["M9", 188.68, 176.5], ["M9", 188.68, 180.0], ["M9", 188.68, 183.5], ["M9", 188.68, 187.0],
  ["M9", 228.68, 53.0], ["M9", 228.68, 56.5], ["M9", 228.68, 60.0], ["M9", 228.68, 63.5], ["M9", 228.68, 67.0],
  ["M9", 228.68, 133.0], ["M9", 228.68, 136.5], ["M9", 228.68, 140.0], ["M9", 228.68, 143.5], ["M9", 228.68, 147.0],
  ["M9", 268.68, 13.0], ["M9", 268.68, 16.5], ["M9", 268.68, 20.0], ["M9", 268.68, 23.5], ["M9", 268.68, 27.0],
  ["M9", 268.68, 93.0], ["M9", 268.68, 96.5], ["M9", 268.68, 100.0], ["M9", 268.68, 103.5], ["M9", 268.68, 107.0],
  ["M9", 268.68, 173.0], ["M9", 268.68, 176.5], ["M9", 268.68, 180.0], ["M9", 268.68, 183.5], ["M9", 268.68, 187.0],
  ["M9", 308.68, 53.0], ["M9", 308.68, 56.5], ["M9", 308.68, 60.0], ["M9", 308.68, 63.5], ["M9", 308.68, 67.0],
  ["M9", 308.68, 133.0], ["M9", 308.68, 136.5], ["M9", 308.68, 140.0], ["M9", 308.68, 143.5], ["M9", 308.68, 147.0],
  ["M9", 348.68, 13.0], ["M9", 348.68, 16.5], ["M9", 348.68, 20.0], ["M9", 348.68, 23.5], ["M9", 348.68, 27.0],
  ["M9", 348.68, 93.0], ["M9", 348.68, 96.5], ["M9", 348.68, 100.0], ["M9", 348.68, 103.5], ["M9", 348.68, 107.0],
  ["M9", 348.68, 173.0], ["M9", 348.68, 176.5], ["M9", 348.68, 180.0], ["M9", 348.68, 183.5], ["M9", 348.68, 187.0],
]
sources.VSS = [
  ["M9", 26.08, 53.0], ["M9", 26.08, 56.5], ["M9", 26.08, 60.0], ["M9", 26.08, 63.5], ["M9", 26.08, 67.0],
  ["M9", 26.08, 133.0], ["M9", 26.08, 136.5], ["M9", 26.08, 140.0], ["M9", 26.08, 143.5], ["M9", 26.08, 147.0],
  ["M9", 66.08, 13.0], ["M9", 66.08, 16.5], ["M9", 66.08, 20.0], ["M9", 66.08, 23.5], ["M9", 66.08, 27.0],
  ["M9", 66.08, 93.0], ["M9", 66.08, 96.5], ["M9", 66.08, 100.0], ["M9", 66.08, 103.5], ["M9", 66.08, 107.0],
  ["M9", 66.08, 173.0], ["M9", 66.08, 176.5], ["M9", 66.08, 180.0], ["M9", 66.08, 183.5], ["M9", 66.08, 187.0],
  ["M9", 106.08, 53.0], ["M9", 106.08, 56.5], ["M9", 106.08, 60.0], ["M9", 106.08, 63.5], ["M9", 106.08, 67.0],
  ["M9", 106.08, 133.0], ["M9", 106.08, 136.5], ["M9", 106.08, 140.0], ["M9", 106.08, 143.5], ["M9", 106.08, 147.0],
  ["M9", 146.08, 13.0], ["M9", 146.08, 16.5], ["M9", 146.08, 20.0], ["M9", 146.08, 23.5], ["M9", 146.08, 27.0],
  ["M9", 146.08, 93.0], ["M9", 146.08, 96.5], ["M9", 146.08, 100.0], ["M9", 146.08, 103.5], ["M9", 146.08, 107.0],
  ["M9", 146.08, 173.0], ["M9", 146.08, 176.5], ["M9", 146.08, 180.0], ["M9", 146.08, 183.5], ["M9", 146.08, 187.0],
  ["M9", 186.08, 53.0], ["M9", 186.08, 56.5], ["M9", 186.08, 60.0], ["M9", 186.08, 63.5], ["M9", 186.08, 67.0],
  ["M9", 186.08, 133.0], ["M9", 186.08, 136.5], ["M9", 186.08, 140.0], ["M9", 186.08, 143.5], ["M9", 186.08, 147.0],
  ["M9", 226.08, 13.0], ["M9", 226.08, 16.5], ["M9", 226.08, 20.0], ["M9", 226.08, 23.5], ["M9", 226.08, 27.0],
  ["M9", 226.08, 93.0], ["M9", 226.08, 96.5], ["M9", 226.08, 100.0], ["M9", 226.08, 103.5], ["M9", 226.08, 107.0],
  ["M9", 226.08, 173.0], ["M9", 226.08, 176.5], ["M9", 226.08, 180.0], ["M9", 226.08, 183.5], ["M9", 226.08, 187.0],
  ["M9", 266.08, 53.0], ["M9", 266.08, 56.5], ["M9", 266.08, 60.0], ["M9", 266.08, 63.5], ["M9", 266.08, 67.0],
  ["M9", 266.08, 133.0], ["M9", 266.08, 136.5], ["M9", 266.08, 140.0], ["M9", 266.08, 143.5], ["M9", 266.08, 147.0],
  ["M9", 306.08, 13.0], ["M9", 306.08, 16.5], ["M9", 306.08, 20.0], ["M9", 306.08, 23.5], ["M9", 306.08, 27.0],
  ["M9", 306.08, 93.0], ["M9", 306.08, 96.5], ["M9", 306.08, 100.0], ["M9", 306.08, 103.5], ["M9", 306.08, 107.0],
  ["M9", 306.08, 173.0], ["M9", 306.08, 176.5], ["M9", 306.08, 180.0], ["M9", 306.08, 183.5], ["M9", 306.08, 187.0],
  ["M9", 346.08, 53.0], ["M9", 346.08, 56.5], ["M9", 346.08, 60.0], ["M9", 346.08, 63.5], ["M9", 346.08, 67.0],
  ["M9", 346.08, 133.0], ["M9", 346.08, 136.5], ["M9", 346.08, 140.0], ["M9", 346.08, 143.5], ["M9", 346.08, 147.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["rx_sb[6]", "rx_sb[7]"]
reason = "reserved sideband bits are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are handled alike, and no register has a writable bit above bit 2"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only two-flop synchronizers: its own domain's and, for the core reset, the fabric side's view of it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode passes both reset pins around their synchronizers, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_regs.ack", "u_regs.status"]
reason = "request and acknowledge of the four-phase register handshake, and the sticky status bits for the interrupt"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_index", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "held by the fabric side while the request is high; the core side takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "held by the core side while the acknowledge is high; the fabric side takes it only after its synchronized acknowledge"
