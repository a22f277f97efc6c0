The whole sign-off from a clean checkout: SIGNOFF PASS
======================================================

Run 13 is `make signoff` from a fresh clone of commit be292d8, with an empty build folder:
synthesis, every layout stage, the GDS and the views, the whole sign-off run and the project's own
checks, in one command::

    make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record

It took 122 minutes in all (7,293 s, 15 cores) and exited 0, and the sign-off command ended `SIGNOFF PASS`, which is signed off. The flow rebuilt run 12's layout exactly: every stage's summary and
the final DEF are byte for byte those of run 12, which was built stage by stage at 8 threads.
`--record` wrote runs/signoff.csv, which this run renews. A first attempt from commit 5f1f6ac was
stopped after 26 minutes, when sign-off's design check failed on a parameter override that the
testbench had taken for its K = 2 build, and the netlist runs could not build with it. Commit
be292d8 builds that target from a copy of the top instead.

.. image:: final-12.png

Sign-off (`signoff run signoff/xbs.toml -j 7 --record`), some of its check lines and its verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 158 s
    PASS  coverage     5 of 5 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  lvs          7 of 7 items passed, 1114 s
    PASS  rtl          7 of 7 items passed, 1135 s
    PASS  gatesim      24 of 24 items passed, 1449 s
    PASS  electrical   25 of 25 items passed, 1461 s
    PASS  slack        72 of 72 items passed, 1471 s
    PASS  ir           2 of 2 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 1640 s
    PASS  routing      5 of 5 items passed, 2057 s
    PASS  mutants      2 of 2 items passed, 2267 s
    PASS  clocks       26 of 26 items passed, 5636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS xbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===========================  ===========================
figure                             run 11                       run 13
=================================  ===========================  ===========================
verdict                            SIGNOFF OPEN                 SIGNOFF PASS
setup, SS                          -60.111 ps, 1,685 endpoints  +1.456 ps
hold, FF                           +1.72 ps                     +4.892 ps
port skew, SS                      64.3 ps (limit 40)           8.8 ps
IR drop, VDD and VSS               1.05% and 0.87%              1.69% and 0.89%
cell area                          19,493 um2                   19,301 um2
power                              163.3 mW                     164.2 mW
=================================  ===========================  ===========================

The project's own checks passed on the same build: the route check (every net routed, no router
marker), the layout check (die, 65.3% placed, SLVT 25.7%, pins on their edges and in lane order,
SRAMs, 16 chains of 862 and 863 flip-flops), the skew check (`reg_clk` 13.7 ps from the `clk` tree's
mean insertion at SS and 6.2 ps at FF), the scan shift of all 16 chains, the reset check on the
RTL and on the final netlist, and the final netlist's equivalence with the RTL through the placed
netlist (29 s and 13 s).

Nothing was skipped. The lock check compared the limits with the locked copy. DRC ran on the
deck's 69 of 345 windows, as in every run, and the SRAMs are black boxes in LVS and empty cells in
the GDS, because the kit has no layout for them.
