Slew repair with margin and per-corner parasitics on run 07's routed layout
==========================================================================

Run 09 repeats only the repair on run 07's routed layout, at commit 0a80446; every earlier stage is
run 07's. Run 08 repeated run 07's tree stage with a 70 ps skew limit and was stopped there,
because it built the same tree (see run 07).

Run 07's whole sign-off found two kinds of miss that the flow had read as met. Slew was over the
0.32 ns limit on 75 pins at SS, worst 0.42 ns on a scan enable branch where the flow's timer read
0.26 ns, with its own extraction or with sign-off's. The repair rounds mend slew only where the
flow's timer finds the limit itself broken, so they did nothing there. Hold missed by 2.8 ps (func)
and 7.3 ps (shift) at FF on the scan inputs of the register port's read data, where the flow read
+1.4 ps. The flow had read the routed parasitics once for both corners.

Commit 0a80446 runs design repair with 45% of the slew limit in hand before the rounds, routes its
nets, reads the parasitics for each corner, and asks the rounds for 6 ps of hold. Read per corner,
the fast corner's hold before repair fell from -4.5 ps to -7.1 ps. A trial at 10 ps lost 4.5 ps of
setup in the first round, and its second round could not route its cells.

.. image:: final-09.png

===========================  ========================  ========================
figure                       run 07                    run 09
===========================  ========================  ========================
routed setup / hold, SS/FF   -78.9 / -4.5 ps           -79.3 / -7.1 ps
slew repair before rounds    none                      717 nets, 554 buffers
hold buffers in the rounds   45                        280
after repair, setup          -69.1 ps, TNS -60.3 ns    -68.9 ps, TNS -60.1 ns
after repair, hold SS/FF     +8.5 / +1.4 ps            +8.6 / +1.0 ps
router markers               0                         0
repair time                  195 s                     489 s
===========================  ========================  ========================

The second column's routed figures are read per corner, after the slew repair.

The project's checks pass on this layout: the route check and its case, the layout check and its
case, the skew check (`reg_clk` 1.9 ps from the `clk` tree's mean at SS, 7.4 ps at FF) and its two
cases, the scan shift of all 16 chains and its two cases, the reset check on the final netlist,
the slack gate against signoff/pending, and the final netlist's equivalence with the RTL through
the placed netlist (63 s and 24 s) with its failing case (exit 1 in 50 s).

Sign-off ran on this layout without the function checks (bench, coverage, mutants) and the
constraint audits (sdc, constrained, exceptions), which run 07's whole run passed on the same RTL,
bench and constraints (`signoff run signoff/xbs.toml --only ... -j 4 --out build/signoff_09`)::

    PASS  equiv        6 of 6 items passed, 1642 s
    PASS  rtl          7 of 7 items passed, 2308 s
    PASS  lvs          7 of 7 items passed, 1081 s
    PASS  routing      5 of 5 items passed, 4963 s
    PASS  gatesim      24 of 24 items passed, 5057 s
    PASS  drc          3 of 3 items passed, 5465 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    FAIL  ir           2 of 3 items passed, 3721 s
            fail pending/drop/*: nothing fails under the pending row xbs:ir:drop/*: remove the row
    OPEN  electrical   21 of 25 items passed, 3812 s
            fail slew/func/SS: 73 pins over; worst load_slew348263/A 0.3907 ns (at most 0.32)
    FAIL  slack        66 of 72 items passed, 3821 s
            fail hold/func/FF: -0.002709 ns (at least 0), ...output_residual[153]... to u_axi.s_axi_rdata[6]$_DFFE_PP_/SI; 2 of 30176 endpoints miss
            fail hold/shift/FF: -0.007111 ns (at least 0), ...; 13 of 30176 endpoints miss
            fail setup/func/SS: -0.060071 ns (at least 0), ...matched[9]... to ...g_request[20].candidate_q[30]$_DFF_P_/D; 1680 of 30178 endpoints miss

The clocks check, which waits for the constraint audits of the timer, had not ended when the run
was stopped after 100 minutes, so port skew on run 09 is unchecked; run 07's whole run
failed it on `port_core_reset` alone. The drop was 1.05% on VDD and 0.87% on VSS; the IR row has since left the pending list. The slew
repair with 45% in hand took the misses only from 75 to 73 pins and from 0.42 ns to 0.39 ns, and
its own buffers now carry the worst of them.

