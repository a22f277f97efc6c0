The whole sign-off from a clean checkout
========================================

Run 10 is `make signoff` from a fresh clone of commit 36470c3, with an empty build folder:
synthesis, every layout stage, the GDS and the views, the whole sign-off run and the project's own
checks, in one command::

    make signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record

It took 124 minutes in all (wall clock, 15 cores): the sign-off command's last checks (exceptions,
clocks, constraints) ended 5,215 s after it started. The flow's stages gave the same figures as
run 09's, which was built stage by stage at commit 0a80446 and from run 07's earlier stages: after
the routed repair setup -68.9 ps (TNS -60,059.8 ps) at SS and hold +8.6 ps at SS and +1.0 ps at FF,
and sign-off read the same setup, hold, slew and IR figures as on run 09. `--record` wrote its 15
figures to runs/signoff.csv, which this run renews (setup -60.071 ps, hold -7.111 ps, cell area
19,412 um2, wire 1.485 m, power 163.3 mW). The make target exited 0: the sign-off command ended
`SIGNOFF OPEN`, which is not signed off, because every failing item is listed in signoff/pending,
and every own check passed.

.. image:: final-10.png

Sign-off (`signoff run signoff/xbs.toml -j 7 --record`), the lines of its report that are not plain
passes, shortened::

    PASS  drc          3 of 3 items passed, 1466 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 65572 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1537 s
            note: not a full proof: 103 of 43571 compare points rest on 20000 random cycles (...u_macro/wd_in[1] ...)
    OPEN  electrical   21 of 25 items passed, 1706 s
            fail slew/func/SS: 73 pins over; worst load_slew348263/A 0.3907 ns (at most 0.32), ...
            (the same in bist, shift and capture)
    OPEN  slack        66 of 72 items passed, 1712 s
            fail setup/func/SS: -0.060071 ns (at least 0), ...matched[9]... to ...g_request[20].candidate_q[30]$_DFF_P_/D; 1680 of 30178 endpoints miss, by 43.55 ns in all
            fail hold/func/FF: -0.002709 ns (at least 0), ...output_residual[153]... to u_axi.s_axi_rdata[6]$_DFFE_PP_/SI; 2 of 30176 endpoints miss
            fail setup/bist/SS: -0.060071 ns; 1675 of 30178 endpoints miss
            fail hold/bist/FF: -0.002709 ns; 2 of 30176 endpoints miss
            fail hold/shift/FF: -0.007111 ns; 13 of 30176 endpoints miss
            fail hold/capture/FF: -0.007111 ns; 13 of 30176 endpoints miss
    PASS  mutants      2 of 2 items passed, 1736 s
            note: survivor 2, survivor 28, survivor 29 (the three of doc/verification.rst)
    PASS  ir           2 of 2 items passed, 1801 s
    PASS  routing      5 of 5 items passed, 3875 s
    OPEN  clocks       22 of 26 items passed, 5213 s
            fail port_skew/func/SS/clk: 0.064237 ns (at most 0.04), port_core_reset$_DFF_P_/CLK at 0.1917, mean 0.256; 1 of 996 port registers over
            fail port_skew/func/TT/clk: 0.044352 ns (at most 0.04), ...
            (the same in bist)
    SIGNOFF OPEN xbs (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, design, structure, bench, grid, coverage,
equivalence, crossings, macros, gate-level runs, LVS, power, parasitics, corners, exceptions,
constrained, sdc and goals. Each open item ran under its row in signoff/pending at commit 36470c3.
The clocks check ended, which it had not on run 09: its only miss is `port_core_reset`, as on
run 07.

The project's own checks then passed on the same build: the route check (every signal net routed,
no router marker), the layout check, the skew check (`reg_clk` 1.9 ps from the `clk` tree's mean
insertion at SS, 7.4 ps at FF), the scan shift of all 16 chains (861 or 862 flip-flops each, 4,438
shift cycles), the reset check on the RTL and on the final netlist (480 cycles, 10 outputs, none
unknown), and the equivalence of the final netlist with the RTL through the placed netlist (25 s and
10 s, both EQUIVALENT).

The slew and hold misses
------------------------

Two probes on this layout found why the flow read as met what sign-off fails.

Slew. `scan_en` is a constant under case analysis in every mode, and the flow's timer gives a
constant net no slew: it read 32 ps at the scan enable pin of
`u_sched.u_matrix.g_row[11].weight_q[118]`, where sign-off read 386 ps. With the case taken off in
each mode, the same timer on the same parasitics reads 73 pins over the limit, worst 0.390 ns on
`load_slew348263/A`, as sign-off does. The earlier explanation, that the flow's timer reads these
nets about 40% faster, was wrong: the repair with 45% in hand (run 09) could not see them at all.

Hold. On the same timer, the scan input of `u_axi.s_axi_rdata[6]` read +3.8 ps of hold at FF in
shift with the place and route tool's parasitics of run 09's layout, and -7.1 ps with those of
OpenROAD's extractor, which sign-off uses. On the `reg_clk` tree net `clknet_2_0_0__015257_` both find 2.39 kohm and
37 fF, but OpenROAD's extractor puts a straight run's capacitance at its far end, which gives the
far sinks 29.4 ps of Elmore delay against 21.6 ps. Read on OpenROAD's parasitics, each scene by
name, the flow's timer gives sign-off's setup (-60.1 ps), hold in func (-2.4 ps against -2.7 ps)
and hold in shift (-7.1 ps).

Both findings led to the second repair of commit 3d87666 (run 11).
