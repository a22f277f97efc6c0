rtl/xbs_clock_gate.sv
rtl/xbs_sram.sv
rtl/xbs_reset_sync.sv
rtl/xbs_clock_mux.sv
rtl/xbs_test_buffer.sv
rtl/xbs_sram_collar.sv
rtl/xbs_bist.sv
rtl/xbs_axi_front.sv
rtl/xbs_csr.sv
rtl/xbs_round_robin.sv
rtl/xbs_max_key_filter.sv
rtl/xbs_count_ones.sv
rtl/xbs_starvation_guard.sv
rtl/xbs_subscheduler.sv
rtl/xbs_slot_timer.sv
rtl/xbs_weight_matrix.sv
rtl/xbs_lane.sv
rtl/xbs_commit.sv
rtl/xbs_sched.sv
rtl/xbs.sv
