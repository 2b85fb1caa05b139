rtl/attn_pkg.sv
rtl/clock_gate.sv
rtl/norm_convert.sv
rtl/norm_merge.sv
rtl/norm_reciprocal.sv
rtl/norm_bf16_lane.sv
rtl/norm_output.sv
rtl/attn_norm.sv
