rtl/attn_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/tile_dot.sv
rtl/tile_max.sv
rtl/tile_query.sv
rtl/tile_score.sv
rtl/tile_queue.sv
rtl/tile_accum.sv
rtl/tile_value.sv
rtl/attn_tile.sv
