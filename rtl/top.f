rtl/attn_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/top_ahb_slave.sv
rtl/top_core_regs.sv
rtl/top_rx_skid.sv
rtl/top_sequencer.sv
rtl/top_bc_station.sv
rtl/top_partial_station.sv
rtl/top_tx_station.sv
rtl/sosnar_attn.sv
