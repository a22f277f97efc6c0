# Oolite-XBS

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric ASIC. Every 12-cycle slot it computes one packet-mode matching of the 32x32 crossbar by iterative longest-queue-first with round-robin tie breaks and a starvation guard, and presents a grant to each input and a select to each output. It is one flat block, `xbs`, in ASAP7 at 1.25 GHz, with 32 single-port SRAMs (`fakeram_32x46`), an AXI4-Lite register port at 625 MHz, March C- BIST of all SRAMs, and full scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are given in [doc/interface.rst](doc/interface.rst), the scan chains in [doc/scan.rst](doc/scan.rst) and the testbench in [doc/verification.rst](doc/verification.rst).

![Routed layout](runs/final-11.png)

The design is not signed off. The RTL is frozen at commit b58ceaa, and `make signoff` runs the flow from it to GDS and the views, the whole sign-off run and the project's own checks, from a clean checkout: run 10 (commit 36470c3) took 124 minutes. Run 11 adds a second repair on the routed layout (commit 3d87666) and is the layout of record. Its whole sign-off run (`signoff run signoff/xbs.toml -j 7 --record`, 86 minutes at 7 jobs) passed DRC, LVS, routing, static IR drop, slew, hold in all four modes, equivalence, crossings, gate-level runs, bench, coverage, mutants and the constraint audits, and ended `SIGNOFF OPEN`: setup at SS misses by 60.1 ps on the request stage of the matching iteration, and one port register that is clocked early on purpose fails the port skew check. Both stand in [signoff/pending](signoff/pending) with their causes and attempts, and in [runs/11-eco2-k1.rst](runs/11-eco2-k1.rst) and [runs/10-clean-signoff.rst](runs/10-clean-signoff.rst).

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.8 ns | setup WNS -60.1 ps in `func` and `bist`, 1,685 of 30,178 endpoints, on the request stage; best -50.6 ps (run 06); +26.5 ps placed | run 11 sign-off, runs 06 and 10 sign-off |
| hold | 8 ps uncertainty | met in all four modes at every corner, worst +1.7 ps at FF (run 10 before the second repair: -7.1 ps in `shift` and `capture`, -2.7 ps in `func`) | run 11 sign-off |
| register clock | 1.6 ns, synchronous | `reg_clk` tree 1.9 ps (SS) and 7.4 ps (FF) from the `clk` tree's mean insertion, within the 30 ps of review finding R10 | runs 10 and 11, `make skew` |
| modes | func, shift, bist | four constraint sets (capture added), each timed at SS, TT and FF; all four meet hold, and shift and capture meet setup | run 11 sign-off |
| throughput | one matching per slot | 1.000 matchings per slot, 28.66 pairs per slot (saturated workload) | bench run `workload` |
| iteration, final accept to ports | 4 and 6 cycles | 4 and 6, asserted in the RTL and checked against the model in every cycle | testbench, all runs |
| BIST | all 32 SRAMs within 2,000 cycles | 642 cycles, pass and planted-fault runs | runs `bist_pass`, `bist_fail`, `bist_faults` |
| cells | about 82,000 (estimate) | 122,063 synthesized at one sub-scheduler (178,871 at two) | RTL freeze, runs 01 and 05 |
| outline | 1.6:1, long side south, 60% start | die 224.532 x 140.940 um (31,646 um2), frozen at RTL freeze; 67% placed | run 05, `make check` |
| SLVT share | at most 28% of cells | 25.0% placed | run 07, `make check` |
| scan | 16 chains within 10% | 16 chains of 861 or 862 flip-flops, every chain shifted whole in simulation | `make check`, `make scan-check` |
| port budgets | 360, 320, 440, 640 ps | constrained from the mean clock arrival after the tree; one port register, `port_core_reset`, clocked 64 ps ahead of the port registers' mean at SS against 40 ps | constraints/, runs 10 and 11 sign-off |
| layers | signals M1 to M7, pins M4 to M7 | no signal wire on M8 or M9, pins on their sides and layers | `make check`, sign-off routing |
| routing | no overflow, no DRC | global route without overflow; no router marker, every net routed; sign-off's routing check passes | runs 10 and 11, `make route-check`, sign-off |
| DRC and LVS | no class of error beyond a stock block's | DRC passes on the 69 of 345 windows that the deck drew, LVS passes with the SRAMs as black boxes | runs 10 and 11 sign-off |
| static IR drop | at most 2.5% per rail | 1.05% on VDD, 0.87% on VSS, with 0.9 mW added to each SRAM's own 3.5 mW | run 11 sign-off |
| slew | 0.32 ns at every pin | none over at any corner (run 10 before the second repair: 73 pins over at SS, worst 0.391 ns) | run 11 sign-off |
| coverage | 90% of lines and branches | 477 of 477 lines and 191 of 191 branches, two branches excluded with reasons | `signoff run --only coverage`, commit c335103 |

The design is flat, so flat timing across a hierarchy does not apply. The equivalence checker proved run 05's final netlist equal to the RTL with `scan_en` and `test_mode` held at 0 (`make equivalence`, 54 s), but left run 06's final netlist undecided after 940 s. The final netlist is therefore proved through the placed one (`make equivalence-final`): the RTL against the placed netlist, then the placed netlist against the final one, and both proofs must pass. On run 11 they took 23 s and 10 s, on run 10 25 s and 10 s, on run 09 63 s and 24 s, on run 07 43 s and 22 s, on run 06 61 s and 36 s, and on run 05 48 s and 25 s. A copy of run 06's final netlist with one AND at a register's data pin made an OR failed the second proof with a difference at `grant_data[0]`. A four-state simulation of the final netlist shows no control output unknown after either reset (`make reset-check-netlist`). Mutants: 27 of 30 caught over all modules (2 of them by hanging the run), 20 of 20 in control logic (`signoff run --only lock,design,bench,mutants`, commit 9d05fc1); the three survivors and why no simulation can see them are given in doc/verification.rst.

Known weaknesses, each listed where it is measured:

- The request stage of the iteration (claimed mask, request mask and the two steps of the largest-key filter over a matrix column) is 410 to 530 ps of logic in 16 to 24 gates plus 130 to 190 ps of wire, and misses by 60 ps after repair (runs 09 to 11). Its capture registers are clocked 36 to 47 ps ahead of their sources, which sit behind clock gates, and the tree builder spends no useful skew on them (runs 07 and 08).
- The place and route tool's own extraction reads hold on the register port's scan inputs up to 11 ps better than OpenROAD's extractor, which sign-off uses, because it spreads a long wire's capacitance along it (run 10). Only the second repair reads OpenROAD's parasitics, so the hold figures of the stages before it are optimistic. It buffers 1,405 scan links of the shift mode that sit within its 2 ps margin (run 11).
- `scan_en` is a constant in every mode, and the flow's timer gives a constant net no slew: only the second repair, which frees it from its case, sees slew on the scan enable's tree (run 10). After routing the flow reads one pin 8 ps over the limit there, a clock gate's test enable, where sign-off reads none (run 11).
- `port_core_reset` is clocked two buffers up the tree, because its path to the register port's readies has only about 130 ps, and sign-off's port skew check fails it by 24 ps at SS (runs 07, 10 and 11).
- The RTL's own assertions are not disabled before the core reset has passed its synchronizer, so an RTL simulation from a random or all-ones start fails one of them (in the sub-scheduler) at 2 ns. The netlists hold no assertions, and the RTL runs of sign-off start from zeros.
- A new run's first iteration does not see the commit of the run before it, so at K = 1 the re-check drops about as many pairs as it keeps in the saturated workload, which still gives 28.7 pairs per slot.
- Two terms of the starvation scanner are redundant with each other (the commit register's claim in the age test of phase 7 and in the mark), which is why two mutants survive.
- At K = 2 the design missed placed timing by 68 ps and is not the build of record (run 01).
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

`make signoff` exits with the sign-off command's status, and the command exits 0 on `SIGNOFF OPEN` as well as on `SIGNOFF PASS`: read its verdict line, since only `SIGNOFF PASS` is signed off. `SIGNOFF_ARGS=--record` renews runs/signoff.csv.

Each stage reruns only when the content of its inputs changes.
