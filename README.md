# Oolite-XBS

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric ASIC. Every 12-cycle slot it computes one packet-mode matching of the 32x32 crossbar by iterative longest-queue-first with round-robin tie breaks and a starvation guard, and presents a grant to each input and a select to each output. It is one flat block, `xbs`, in ASAP7 at 1.25 GHz, with 32 single-port SRAMs (`fakeram_32x46`), an AXI4-Lite register port at 625 MHz, March C- BIST of all SRAMs, and full scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are given in [doc/interface.rst](doc/interface.rst), the scan chains in [doc/scan.rst](doc/scan.rst) and the testbench in [doc/verification.rst](doc/verification.rst).

![Routed layout](runs/final-12.png)

The block meets its sign-off targets: `make signoff` from a clean checkout of commit be292d8 (run 13) runs synthesis, the flow to GDS and the views, the whole sign-off run and the project's own checks, and the sign-off command ends `SIGNOFF PASS`. The RTL, frozen at commit b58ceaa for the first full pass, changed in commit 1e3ba06 to register the register port's readies in their own domain and to start the starvation scanner's age test from flip-flops, and the layout of record is run 12's, which run 13 rebuilds exactly at 8 threads. The runs are recorded in [runs/12-readies-k1.rst](runs/12-readies-k1.rst) and [runs/13-clean-signoff.rst](runs/13-clean-signoff.rst), and the table of runs in [runs/runs.rst](runs/runs.rst).

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.8 ns | setup met in `func` and `bist`, worst +1.5 ps (the slot number into an SRAM's write data); +43.1 ps placed | run 13 sign-off, run 12 |
| hold | 8 ps uncertainty | met in all four modes at every corner, worst +4.9 ps at FF | run 13 sign-off |
| register clock | 1.6 ns, synchronous | `reg_clk` tree 13.7 ps (SS) and 6.2 ps (FF) from the `clk` tree's mean insertion, within the 30 ps of review finding R10 | run 13, `make skew` |
| modes | func, shift, bist | four constraint sets (capture added), each timed at SS, TT and FF; all four meet setup and hold | run 13 sign-off |
| throughput | one matching per slot | 1.000 matchings per slot, 28.65 pairs per slot (saturated workload) | bench run `workload` |
| iteration, final accept to ports | 4 and 6 cycles | 4 and 6, asserted in the RTL and checked against the model in every cycle | testbench, all runs |
| BIST | all 32 SRAMs within 2,000 cycles | 642 cycles, pass and planted-fault runs | runs `bist_pass`, `bist_fail`, `bist_faults` |
| cells | about 82,000 (estimate) | 119,775 synthesized at one sub-scheduler (178,871 at two in run 01) | runs 12 and 13 |
| outline | 1.6:1, long side south, 60% start | die 224.532 x 140.940 um (31,646 um2), frozen at the first RTL freeze; 65.3% placed | run 13, `make check` |
| SLVT share | at most 28% of cells | 25.7% placed | run 13, `make check` |
| scan | 16 chains within 10% | 16 chains of 862 or 863 flip-flops, every chain shifted whole in simulation | run 13, `make check`, `make scan-check` |
| port budgets | 360, 320, 440, 640 ps | constrained from the mean clock arrival after the tree; every port register within 8.8 ps of the mean at SS, against sign-off's 40 ps | constraints/, run 13 sign-off |
| layers | signals M1 to M7, pins M4 to M7 | no signal wire on M8 or M9, pins on their sides and layers | `make check`, sign-off routing |
| routing | no overflow, no DRC | global route one track over on one gcell edge, which detailed routing cleared; no router marker, every net routed; sign-off's routing check passes | run 13, `make route-check`, sign-off |
| DRC and LVS | no class of error beyond a stock block's | DRC passes on the 69 of 345 windows that the deck drew, LVS passes with the SRAMs as black boxes | run 13 sign-off |
| static IR drop | at most 2.5% per rail | 1.69% on VDD, 0.89% on VSS, with 0.9 mW added to each SRAM's own 3.5 mW | run 13 sign-off |
| slew | 0.32 ns at every pin | none over at any corner | run 13 sign-off |
| coverage | 90% of lines and branches | 506 of 506 lines and 207 of 207 branches, two branches excluded with reasons | run 13 sign-off |

The design is flat, so flat timing across a hierarchy does not apply. The final netlist is proved equal to the RTL through the placed one (`make equivalence-final`), with `scan_en` and `test_mode` held at 0: the RTL against the placed netlist, then the placed netlist against the final one, 29 s and 13 s on run 13 (23 s and 11 s on run 12). A copy of the final netlist with one AND at a register's data pin made an OR fails the second proof. A four-state simulation of the final netlist shows no control output unknown after either reset (`make reset-check-netlist`). Mutants: 27 of 30 caught over all modules and 20 of 20 in control logic, one of them by hanging the run (run 13 sign-off); the three survivors and why no simulation can see them are given in doc/verification.rst.

Known weaknesses, each listed where it is measured:

- Setup at SS is met by 1.5 ps at sign-off, and the flow's own timer reads the same layout 2.2 ps worse on the same parasitics, so the slack gate of `make ci` allows 3 ps (run 12).
- The clock tree still clocks the capture registers of the request and accept stages, behind clock gates, 45 to 55 ps ahead of their launch registers at SS. A tree with a tighter skew limit and no useful skew came out the same (run 12).
- The place and route tool's own extraction reads hold on the register port's scan inputs up to 11 ps better than OpenROAD's extractor, which sign-off uses (run 10). Only the second repair reads OpenROAD's parasitics. It adds 531 hold buffers (run 12).
- `scan_en` is a constant in every mode, and the flow's timer gives a constant net no slew: only the second repair, which frees it from its case, sees slew on the scan enable's tree (run 10).
- A new run's first iteration does not see the commit of the run before it, so at K = 1 the re-check drops about as many pairs as it keeps in the saturated workload, which still gives 28.7 pairs per slot.
- Two terms of the starvation scanner are redundant with each other (the commit register's claim in the age test of phase 7 and in the mark), which is why two mutants survive.
- A core reset shorter than four `clk` cycles is outside the specification, and the RTL's own assertions of the sub-scheduler were seen to fire after one of one or two cycles.
- At K = 2 the design missed placed timing by 68 ps and is not the build of record (run 01). `make bench_k2` runs three testbench runs at K = 2.
- The kit has no GDS for `fakeram_32x46`, so the SRAMs are empty cells in the merged GDS.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, listed in rtl/files.f |
| tb/ | reference model, SRAM model and the self-checking testbench |
| constraints/ | SDC for the `func`, `bist`, `shift` and `capture` modes |
| flow/ | layout stages from the floorplan to the final views, and their settings |
| tools/ | how each tool is called, the synthesis script, and the tools' versions |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| tests/ | project checks (layout, route, skew, scan shift, reset, slack gate) and the bad inputs on which they fail |
| doc/ | specification, interface, scan, verification and design review |
| runs/ | table and records of the deciding runs |

## Building and testing

The flow needs the tools named in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout's Python module, and the installed sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off. Make `build/` a link to a scratch folder first if the checkout is small.

    make ci            # the test command: sign-off's function checks with coverage, the flow through detailed routing
                       # and its repair, the slack gate, route, layout, skew, scan and reset checks, early sign-off,
                       # equivalence of the final netlist through the placed one, and its failing case
    make signoff       # the flow to GDS and the views, the whole sign-off run, and the project's own checks
    make bench         # every testbench run in Verilator
    make place         # synthesis through placement
    make route eco eco2  # detailed routing, and the two repairs on the routed layout
    make views         # final layout, netlist, GDS, LEF, Liberty and SPEF per corner, SDC
    make check         # floorplan and scan targets of the placed layout
    make route-check   # every net routed and no router marker on the final layout
    make skew          # insertion and skew of both clock trees at each corner
    make scan-check    # every chain shifted whole in a four-state simulation of the placed netlist
    make reset-check   # no control output unknown after reset, four-state (reset-check-netlist: a netlist)
    make equivalence   # the final netlist against the RTL (EQUIVALENCE_NETLIST names another)
    make equivalence-final  # the RTL against the placed netlist, and the placed netlist against the final one

`make signoff` exits with the sign-off command's status, and the command exits 0 on `SIGNOFF OPEN` as well as on `SIGNOFF PASS`: read its verdict line, since only `SIGNOFF PASS` is signed off. The layout stages run with 8 threads (`THREADS`), the count at which the layout of record was built. `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

Each stage reruns only when the content of its inputs changes.
