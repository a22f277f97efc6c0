# shared by func.sdc and bist.sdc, which set collar_select first

# clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name reg_clk -period 1600 [get_ports reg_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# mission and bist modes run with scan shift off and the register port on its own clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# 0 routes the collars to the scheduler, 1 to the bist controller
set_case_analysis $collar_select [get_pins u_collar_select.u_buffer/Y]

source [file join [file dirname [info script]] electrical.sdc]

# report lanes, grants and selects
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 360 [get_ports report_data*]
set_input_delay {*}$core -min 0 [get_ports report_data*]
set_output_delay {*}$core -max 320 [get_ports {grant_data* slot_start sched_ready}]
set_output_delay {*}$core -min 0 [get_ports {grant_data* slot_start sched_ready}]
set_output_delay {*}$core -max 440 [get_ports select_data*]
set_output_delay {*}$core -min 0 [get_ports select_data*]

# scan pins
# the chains are idle in these modes, so their pins get half the cycle to keep every endpoint timed
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# register port
set register [at_mean_arrival reg_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$register -max 640 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 640 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

source [file join [file dirname [info script]] resets.sdc]
