# resets
# rst_n and reg_rst_n are asynchronous at the pin and feed only their own two-stage synchronizers,
# so the wire to the first stage is bounded to one core cycle and has no hold check
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
