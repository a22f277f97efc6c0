rtl/xbs_clock_gate.sv
rtl/xbs_sram.sv
rtl/xbs_reset_sync.sv
rtl/xbs_clock_mux.sv
rtl/xbs_test_buffer.sv
rtl/xbs_sram_collar.sv
rtl/xbs_bist.sv
rtl/xbs_axi_front.sv
rtl/xbs_csr.sv
rtl/xbs.sv
