# CLOCKS
# The core period and the bounds that follow from it come with the speed
# grade.
source constraints/grade.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]
# Every pin of the clock tree stays under 100 ps at SS, well inside the
# clock slews at which the flops and the SRAMs are characterized.
set_max_transition -clock_path 100 [get_clocks {core_clk fab_clk}]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional use holds both test inputs low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# Views for the chip are written without drivers, which would else be
# counted into every arc of the view.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {rx_ready tx_valid tx_data*}]
set_load 10 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out*}]

# STREAMS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {rx_valid rx_data* rx_sb* tx_ready}]
set stream_outputs [get_ports {rx_ready tx_valid tx_data*}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-LITE AND INTERRUPT
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fab_outside -max 1100 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1100 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# SCAN PORTS
# Chains are idle in functional use. Their ports get the stream budget, on
# the clock of their own chain (bit 23 carries the fabric chain).
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 23} {incr bit} {
    lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 470 [get_ports {scan_in[23]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab_outside -max 470 [get_ports {scan_out[23]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[23]}]
# scan_in is ignored in functional use (the interface, "Ports"): with
# scan_en held at 0 no register or output depends on it, as the proof of
# every level's final netlist with scan_en held at 0 and scan_in free shows.
# Its paths reach the chains' first registers through the hold delay that
# shift needs (over 400 ps at SS in a tile). The 850 MHz release times them
# for setup in func too and meets the stream budget; the 1 GHz grade
# (core_scan_setup 0) times their setup in shift only, where they carry
# data, and keeps their hold check in func.
if {!$core_scan_setup} {
    # scan_in carries no data in func (proven above); setup only
    set_false_path -setup -from [get_ports scan_in*]
}

# RESET PINS
# Both resets are asynchronous to either clock and reach only the two-flop
# synchronizers. Each is bounded by one core period and has no hold check.
# A zero input delay on the clock of each pin's own synchronizer gives the
# timer a start point, so the synchronizers' first stages are not reported
# as unconstrained. The bound below still governs every path from the pins.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency $core_bound -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# CLOCK CROSSINGS
# fab_clk and core_clk are asynchronous. Every path between them ends on a
# synchronizer or on data held stable by the handshake, so each is bounded
# by one period of its receiving clock and has no hold check.
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 2000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
