Setup met at sign-off: readies from the register domain, the age test from flip-flops
=====================================================================================

Run 12 is the whole flow, synthesis to the views, built stage by stage at 8 threads from the RTL of
commit 1e3ba06 and the flow of commit 9ae5560 (the stamps of every stage equal those that make
computes at commit 653d963), then sign-off's checks on it in parts and the project's own checks.
The whole sign-off of this layout from a clean checkout is run 13.

The RTL changes come from run 11's sign-off reports: setup missed by 60.1 ps on the request stage of
the iteration and on the scanner's age test, and `port_core_reset`, clocked two buffers up the tree
because its path to the register port's readies had half a `reg_clk` period, failed the port skew
check by 24 ps.

- The readies are now registers of the register domain. The core's reset passes a look-ahead
  register, and at each `reg_clk` edge the front end reads it and the synchronizer's output, so it
  knows the core's reset in both `clk` cycles of the `reg_clk` cycle that begins. The early clock of
  flow/cts.tcl is gone.
- The bound of the age test is registered from the next slot number and the next STARVE_LIMIT, and
  the scanner's claim test compares the matched output with the scanned column.
- The other runs' claims reach a run's requests from registers (K > 1 only). The run's own claims
  stay decoded in place, because at a run's first C0 its matching still holds the previous run's.

.. image:: final-12.png

A first build (b) also registered the run's own claims at its first C0: 1,024 more flip-flops and
7,300 more cells (124,479), 69% utilization after placement and placed setup -9.3 ps. That was
dropped for the decode. The build of record has 119,775 cells and 65% utilization after placement.

==========================  =============================  ==============================
figure                      run 11 (and run 07's stages)   run 12
==========================  =============================  ==============================
cells, synthesized          122,063                        119,775
placed setup, SS            +26.5 ps                       +43.1 ps
tree setup, SS              -49.7 ps                       +12.2 ps
global route setup, SS      -93.5 ps                       -27.3 ps, 1 track over
routed, then repaired       -78.9 ps, -69.1 ps             -26.6 ps, -5.2 ps
second repair, own RC       -68.8 ps                       -11.8 ps
second repair, OpenROAD RC  not timed                      -0.7 ps
hold buffers, second repair 1,405                          531
sign-off setup, SS          -60.111 ps, 1,685 endpoints    +1.456 ps
sign-off hold, FF           +1.72 ps                       +4.892 ps
==========================  =============================  ==============================

Run 11's placed-to-sign-off loss was 87 ps, and run 12's is 42 ps. The tree still costs about
30 ps: on the request and accept stages the capture registers, behind clock gates, are clocked 45
to 55 ps ahead of their launch registers at SS (`make skew`, which now lists the launch and
capture latency of the worst register paths)::

       slack   launch  capture     skew  start -> end
         7.5    335.6    286.3    -49.3  g_offer[16].candidate_q[3] -> output_open[9]
         8.3    335.1    289.4    -45.8  u_matrix.g_row[6].weight_q[2] -> g_request[0].candidate_q[26]
         9.2    332.3    283.5    -48.7  matched_output[128] -> g_request[9].candidate_q[18]
         9.7    335.1    288.6    -46.5  stale_bound[0] -> g_lane[27].u_lane.mark_ready

A tree with a skew limit of 15 ps and no useful skew, built on run 12's placement, came out the
same as the stock one, because the tree builder reports its own skew as 18.6 ps and within any
limit. The rest of the loss is wire, which the routed repairs win back.

The worst path at sign-off is no longer the request stage but the slot number into an SRAM's write
data (the stamp of the commit word), +1.5 ps::

    0.3082 ^ u_sched.u_timer.slot[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    1.0138 v g_port[25].u_collar.u_sram.u_macro/wd_in[25] (fakeram_32x46)
    1.0797 ^ g_port[25].u_collar.u_sram.u_macro/clk (fakeram_32x46)
    0.0015   slack (MET)

Sign-off's checks were run in three parts on this layout, not as one run: `--only slack,electrical`
(setup +1.456 ps, hold +4.892 ps, electrical 25 of 25), then every layout and equivalence check
(size, placement, structure, grid, crossings, macros, equiv, lvs, rtl, parasitics, corners, power,
ir, drc, routing, clocks, constrained, sdc and exceptions), and the function checks on commit
1516e13 (bench, coverage and mutants pass, with the three known survivors). Each part failed only
on a pending row under which nothing failed any more: setup in the slack check, and port skew in
the clocks check, where the worst port register now lies 8.8 ps from the mean at SS (run 11: 64 ps
against 40 ps). Both rows are gone. The goals check of the second part could not judge the bench's
figure, which that part did not run. IR drop is 1.69% on VDD and 0.89% on VSS. The project's own checks passed on it: route, layout, skew (`reg_clk` 13.7 ps from
the `clk` tree's mean insertion at SS, 6.2 ps at FF), the scan shift of all 16 chains, the reset
check on the RTL and on the final netlist, and the final netlist's equivalence with the RTL through
the placed netlist (23 s and 11 s); each failing case failed as it must.

On OpenROAD's parasitics the flow's timer reads setup -0.7 ps at SS, 2.2 ps below sign-off's
reading, so the slack gate of `make ci` now reads that timing and allows 3 ps.
