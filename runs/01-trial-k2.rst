Trial placement with two sub-schedulers
=======================================

The first synthesis of the full design at `SUBSCHEDULERS` = 2 gave 178,871 cells (16,743 flip-flops, 23,056 um2 with the SRAMs), 2.2 times the 82,000 cells that the plan estimated. Each sub-scheduler took about 61,000 cells, most of them in its 64 maximum-key filters (about 380 cells each) and 64 round-robin pickers (about 260 each). The outline from 60% utilization came to a core of 258.1 x 161.5 um with 20.1 um SRAM channels. The run was made at commit fb6ad94 with `make place SUBSCHEDULERS=2`.

Placed timing at the slow corner missed the 0.8 ns period by 68 ps, with 276 failing registers:

=====================================================  ==========  =====
worst path                                             slack (ps)  depth
=====================================================  ==========  =====
run 1 matched_output to run 0 request candidate_q      -68.0       22
accept_pointer to output_matched (C3)                  -59.4       29
weight matrix row 21 to run 0 request candidate_q      -57.3       --
indirect_lane to the register block's response         -51.1       --
=====================================================  ==========  =====

The two runs in flight cross-check each other's matchings in the request cycle and in the same-cycle accept rule, and those paths set the clock. The throughput at K = 2 in the saturated workload was 26.4 pairs per slot against 28.7 at K = 1. The commit re-check dropped 6,111 pairs against 3,073 kept at K = 2, and 2,811 against 3,361 at K = 1 (the testbench's counters), which points to the overlapping run's commits taking inputs and outputs that the other run had already matched.

Decision: the design is built with one sub-scheduler, the count nearest the cell estimate, as the plan allows (run 02). K = 2 stays a parameter value and is not timed.
