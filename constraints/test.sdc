# shared by shift.sdc and capture.sdc, which set scan_enable first

# clocks
# test_mode gives the register domain clk through u_reg_clock_mux; reg_clk is defined only so that its pin is constrained
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# test_mode selects clk for the register domain
set_case_analysis 1 [get_ports test_mode]
# 1 in shift, 0 in capture
set_case_analysis $scan_enable [get_ports scan_en]

source [file join [file dirname [info script]] electrical.sdc]

# scan pins
# the tester drives and samples each pin within half the 5 ns shift cycle
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 2500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional pins
# the tester also drives these at the shift cycle, with the same half-cycle budget
set functional_inputs [get_ports {report_data* s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {grant_data* select_data* slot_start sched_ready s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$core -max 2500 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 2500 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

source [file join [file dirname [info script]] resets.sdc]
