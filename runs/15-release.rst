Run 15: release 1.0
===================

Run 15 is the release run of commit 5222319. It was `make signoff` from a fresh clone with an empty build folder, which builds synthesis, every layout stage, the GDS and the hand-off views, runs the whole sign-off with `--record`, and then the project's own checks::

    make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record

It took 137 minutes (8,237 s) and exited 0, and sign-off ended `SIGNOFF PASS`. The flow rebuilt run 12's layout exactly (final.def 13f4a4c0...b073), and `--record` wrote to runs/signoff.csv the same 15 figures that run 13 had written, so the file is unchanged. Every figure of report.json equals run 13's but the simulator's time.

Then `signoff run signoff/xbs.toml --release -j 6` ran on the same build, in a folder of its own.

.. image:: units-12.png

Sign-off with `--record`
------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  coverage     5 of 5 items passed, 337 s
    PASS  bench        16 of 16 items passed, 643 s
    PASS  lvs          7 of 7 items passed, 718 s
    PASS  gatesim      24 of 24 items passed, 1559 s
    PASS  rtl          7 of 7 items passed, 1588 s
    PASS  ir           2 of 2 items passed, 1871 s
    PASS  slack        72 of 72 items passed, 1874 s
    PASS  drc          3 of 3 items passed, 1878 s
    PASS  routing      5 of 5 items passed, 2151 s
    PASS  mutants      2 of 2 items passed, 2324 s
    PASS  sdc          39 of 39 items passed, 6359 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off with `--release`
-------------------------

The release bars were applied and nothing was open. The record check compared the run's figures with runs/signoff.csv, which this run's own `--record` had written, and all 17 items agreed. It took 109 minutes (6,551 s) and exited 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 1446 s
    PASS  gatesim      24 of 24 items passed, 2052 s
    PASS  slack        72 of 72 items passed, 2096 s
    PASS  clocks       26 of 26 items passed, 6538 s
    PASS  sdc          39 of 39 items passed, 6540 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

======================================  ============================================
figure                                  run 15
======================================  ============================================
setup, SS (`func`)                      +1.456 ps (`bist` +3.091 ps)
hold, FF                                +4.892 ps
port skew at the port registers, SS     8.8 ps on `clk`, 9.4 ps on `reg_clk`
static IR drop, VDD and VSS             1.69% (11.8 mV) and 0.89% (6.2 mV)
power, workload                         164.2 mW
cell area                               19,301 um2
cells, synthesized and placed           119,743 and 157,430
coverage                                506 of 506 lines, 207 of 207 branches
mutants                                 27 of 30 over all modules, 20 of 20 in control logic
throughput                              1.000 matchings and 28.65 pairs per slot
======================================  ============================================

Own checks and views
--------------------

The project's own checks passed on the same build: the route check (every net routed, no router marker), the layout check (65.3% placed, SLVT 25.7%, pins in the documented order, SRAMs, 16 chains of 862 and 863 flip-flops), the skew check (`reg_clk` 13.7 ps from the `clk` tree's mean insertion at SS and 6.2 ps at FF), the scan shift of all 16 chains, the reset check on the RTL and on the final netlist, and the equivalence of the final netlist with the RTL through the placed netlist (33 s and 15 s).

`make views` wrote 27 files into the hand-off folder. Against run 14's, every file is byte for byte the same except the GDS and the three SPEF files, which carry the date of writing. The pin table passed the layout check, each model's comparison gave run 14's figures, and each model check failed on a model that lost a port, as it must::

    a model that lost a port: model views: 1 ports missing from the model (slot_start), 0 not in the block ()

A probe outside the flow read the 1,106 signal pins of the LEF abstract and found each on the layer and at the position that the pin table gives. It is not a project check.

BIST
----

The testbench run `bist_pass` ran BIST on all 32 SRAMs, read STATUS and BIST_FAIL over the register port and found every SRAM passing. Sign-off's bench check ran it on the RTL and its gatesim check on the synthesized and final netlists, from all ones and three random starts (`test=bist_pass`, "passes from seed1, seed2, seed3, ones"). The runs `bist_fail` and `bist_faults`, which plant faults, passed too.

Not run or not checked
----------------------

DRC ran on the deck's 69 of 345 windows, as in every run. The SRAMs are black boxes in LVS and empty cells in the GDS, because the kit has no layout for them. The LEF abstract is checked by no project check and no sign-off check.
