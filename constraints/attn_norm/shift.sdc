# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
# The top's tree reaches NORM's clock port about 200 ps after the chip's own
# core_clk port (rebudgeted from the first flat timing, which measured 187
# to 203 ps at the tiles' ports), so it is built with that much source
# latency.
set_clock_latency -source 200 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
# Every pin of the clock tree stays under 100 ps at SS, well inside the
# clock slews at which the flops and the SRAMs are characterized.
set_max_transition -clock_path 100 [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
# Views for the top are written without drivers, which would else be counted
# into every arc of the view.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CONVERTER, PARTIAL AND OUTPUT PORTS
source /opt/signoff/sdc.tcl
# The functional ports keep their budgets of the speed grade's period.
source constraints/grade.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n cv_in_* pt_set_* pt_acc_* nm_credit}]
set outputs [get_ports {cv_out_* pt_ready nm_valid nm_data*}]
set_input_delay {*}$outside -max $core_hop $inputs
set_input_delay {*}$outside -min -40 $inputs
set_output_delay {*}$outside -max $core_hop $outputs
set_output_delay {*}$outside -min 0 $outputs

# NORM'S OUTPUT BUSES
# Each bit pays its hold here once, ahead of its fan-out to the top's
# registers. The budget covers the top's derated tree up to NORM's pin and
# how far the top's capture moved against NORM's launch when NORM's view
# changed (13.8 ps on nm_*, 21.3 ps on cv_out_*).
set_output_delay {*}$outside -min -40 [get_ports {nm_valid nm_data*}]
set_output_delay {*}$outside -min -60 [get_ports cv_out_*]

# SCAN PORTS
# scan_en and test_mode stay free here so that hold repair sees every shift
# path; only sign-off holds them at 1.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3000 $test_inputs
set_input_delay {*}$outside -min -80 $test_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
