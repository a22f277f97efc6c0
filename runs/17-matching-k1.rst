Run 17: ties that rotate and a guard that serves, laid out again
================================================================

Run 17 lays out the matching repair of commit dc245a2 from its synthesis, with the flow of run 16
unchanged, at 8 threads, and signs it off whole with the testbench of commit bc12757. It is the
layout of record from this run on.

.. image:: final-17.png

Cause
-----

Two faults of the matching were seen at the grant ports with legal traffic, at SUBSCHEDULERS = 1 and 3.
The reference model gave the same grants, so the specification had both faults too.

- Ties did not rotate. With inputs 2 and 11 on output 30 (6-cell packets, K = 1), the run for slot 7
  read the residual counters two cycles before the commit for slot 6 loaded them, accepted (11,30),
  moved the grant pointer of 30 past 11, and the re-check dropped the pair. Input 2 then won every
  slot in which output 30 came free, and input 11 was never served.
- A starved VOQ kept key 31 but was not served in packet mode. Its input and its output came free in
  different slots and each was matched again at once, so VOQ (5,9) behind 62 heavy VOQs was served 0 to
  2 times in 10,000 slots.

Fix
---

The specification, the model and the RTL changed together (commit dc245a2):

- One set of round-robin pointers serves every sub-scheduler and moves only at the commit, one past
  each kept pair.
- Every pair that a run has accepted and that is not yet committed masks its input and output in every
  run, the final matching awaiting commit included, and accepts of one cycle are resolved by target slot
  per input and per output. The review of the changed plan found that with the pointers alone three
  inputs with 2-cell packets still left one unserved (case U3 of the design review). These masks
  replace the per-VOQ claims, so the request stage no longer decodes the matched outputs.
- The starvation guard reserves the input and output of one starved VOQ at a time
  (`xbs_starvation_guard`), passing the reservation in a circular output-major order.

A first layout of the guard put the reservation into every request as an exclusive-or of the reserved
input and output, which made the reservation registers the worst start points at placement (-5.3 ps,
`u_guard.reserved_output[5]` to `g_request[5].candidate_q[31]`, 30 levels). The reserved input is now
taken out of the registered open mask of every other output, and a reserved output's only candidate
bypasses the key filter into its candidate register, so the reservation adds no level before the
filter. That build was stopped at the clock tree and is not recorded further.

Testbench
---------

Runs `ties` and `starved_voq` (commit bc12757) fail on the design before the repair and pass after it
at K = 1, 2 and 3. On a copy of commit cd4a8c3, the RTL and model before the repair, with the new
testbench::

    BENCH FAIL test=ties: slot 13: output 30 served 2 twice within 2 first-cell grants (order 2 2)
    BENCH FAIL test=starved_voq: slot 2901: VOQ (5,9) still waits 2887 slots after its stamp in slot 14,
        above the bound of 2886

and alike at K = 2 and 3 (bounds 3,014 and 3,142). Run with more errors allowed, every tie case of the
old design serves only one or two of its contenders, and (5,9) gets no grant at either limit. After the
repair the longest waits of (5,9) are:

====  ==================================  ==================================
K     STARVE_LIMIT 256, packets of 1-32   STARVE_LIMIT 0, packets of 1-8
====  ==================================  ==================================
1     1,055 of 2,886 slots                309 of 1,094 slots
2     1,055 of 3,014 slots                317 of 1,222 slots
3     1,064 of 3,142 slots                308 of 1,350 slots
====  ==================================  ==================================

The whole sign-off's mutants left the guard's disable stuck off in lane 1's age test alive, because no
run waited with STARVE_LIMIT 0xFFFF on every input. Run `starvation` now does (commit a483532), and
sign-off's function checks on that commit catch it: 28 of 30 mutants and 20 of 20 in control, with
lines and branches at 100%.

Stages
------

Setup WNS and TNS at SS in ps, from the flow's own reports, against w5 of run 16.

=================================  ==================  ==================
stage                              run 16, w5          run 17
=================================  ==================  ==================
cells, synthesized                 124,528             126,216
area, synthesized (um2)            17,265              17,360
placed, utilization                +21.0, 69.4%        +34.5, 66.2%
tree                               -17.9               +14.2
global route                       -12.6 / -142        +4.0 / 0
detailed route                     -33.7 / -65         -22.8 / -48
first routed repair                +3.3 / 0            +12.2 / 0
second repair                      +3.2 / 0            +18.6 / 0
second repair, OpenROAD's RC       +7.4 / 0            +12.1 / 0
sign-off, SS                       +7.5                +18.6
=================================  ==================  ==================

The cell counts are synthesis's own, with the 32 SRAMs among them. Placed utilization is the layout
check's. SLVT is 27.0% of the placed cells. Global route ended with no overflow, and the router's own
check found no violation after the second repair.

The request stage is no longer the worst class. At the tree the accept stage leads
(`grant_input[65]` to `g_offer[11].candidate_q[0]`, +14.2 ps), at global route the age test
(`stale_bound[10]` to `g_lane[29].mark_ready`, +4.0 ps), and after detailed routing the SRAM read into
the commit's residual counters (`g_port[27]` `rd_out[6]` to `output_residual[68]`, -22.8 ps), which the
first routed repair mends.

Sign-off
--------

`signoff run signoff/xbs.toml -j 8 --record` on this build, in a checkout of commit bc12757, ended
`SIGNOFF PASS` with 28 checks passed in 105 minutes, and runs/signoff.csv holds its figures::

    slack setup/func/SS   +18.6 ps   g_port[29] rd_out[9] -> u_commit.output_residual[53]
    slack hold/func/FF    +3.3 ps    g_lane[28].stamp_slot[15] -> g_port[28] wd_in[29]
    slack hold/shift/FF   +2.0 ps    g_lane[31].word[43] -> g_port[31]
    port_skew/func/SS/clk 17.5 ps (at most 40), reg_clk 0.9 ps (at most 80)
    ir                    2.06% on VDD, 0.95% on VSS, at 165.2 mW
    mutants               28 of 30, control 19 of 20
    figures               synth_cells 126,184, 31.61 pairs and 1.000 matchings per slot

The flow's timer read the same layout at +12.1 ps of setup, 6.5 ps below sign-off, and +3.9 ps of
hold. DRC on the 69 of 345 windows that sign-off checks, LVS, gatesim (24 of 24), bench (16 of 16),
coverage (lines and branches 100%) and every other check passed.

=================================  ==================  ==================
sign-off figure                    run 15 (release)    run 17
=================================  ==================  ==================
setup at SS                        +1.5 ps             +18.6 ps
hold, worst mode at FF             +4.9 ps             +2.0 ps
static IR drop, VDD / VSS          1.69% / 0.89%       2.06% / 0.95%
power                              164.2 mW            165.2 mW
cells (`synth_cells`)              119,743             126,184
pairs per slot, workload           28.65               31.61
=================================  ==================  ==================

Own checks
----------

All passed on this build: route, layout (starting utilization 60.0%, placed 66.2%, SLVT 27.0% of 147,535
cells, pin table and LEF abstract), skew, scan shift (16 chains of 939 flip-flops, each shifted whole),
the four-state reset check on the RTL and on the final netlist (480 cycles, no unknown output), and
equivalence of the final netlist with the RTL through the placed netlist (31 s and 18 s).

========================  ==================  ==================
clock tree (`make skew`)  run 16, w5          run 17
========================  ==================  ==================
`clk` mean, SS            246.6 ps            264.9 ps
`reg_clk` mean, SS        253.8 ps            257.9 ps
`clk` register skew, SS   37.1 ps             35.5 ps
`clk` mean, FF            150.2 ps            161.2 ps
`reg_clk` mean, FF        144.8 ps            148.7 ps
========================  ==================  ==================

Views
-----

`make views` on this build: the SS model gives `clk` a minimum period of 781.4 ps (run 16: 792.6 ps), and
the clock pins load 2.695 fF (`clk`) and 2.419 fF (`reg_clk`) at SS. With both pins ideal, every path
between the two clocks passes when `reg_clk` reaches its pin from 90.2 ps before to 35.9 ps after `clk`
at SS, from 50.3 ps before to 34.6 ps after at TT, and from 25.5 ps before to 22.2 ps after at FF.
With ideal drivers the report inputs miss hold by 2.5 ps at FF (model_check_FF.txt). Sign-off's slack check,
which drives every input through a BUFx4, passes there.

Figures that moved
------------------

- The saturated workload gives 31.61 pairs per slot in sign-off (release 1.0: 28.65), still 1.000 matchings per
  slot. Before the repair, a run at K = 1 often matched an input or output that the commit of the run
  just ended was about to lock, and the re-check dropped about as many pairs as it kept. The masks keep
  those inputs and outputs out of the first iteration, and the later iterations match them once the
  counters show them free, so the re-check drops none in that run.
- One-cell permutations still give 8.000 pairs per slot, four cycles an iteration and six to the ports
  are unchanged, and the RTL's assertions hold both.

Not done
--------

- No release was made. The whole sign-off ran once, without `--release`, on commit bc12757. The
  testbench check that commit a483532 added ran only through sign-off's function checks (lock, design,
  bench, mutants, coverage).
- The other bench targets ran on commit a483532 after sign-off and pass: `make bench_ones` and
  `make bench_sim` (each 12 of 12), `make bench_wrap`, `make bench_k2` and `make bench_k3`.
- With ideal drivers the report inputs miss hold by 2.5 ps at FF. The integration notes give the
  neighbor's part.
- The skew of the request and accept stages' gated capture registers against their launch registers
  was not measured on this tree.
