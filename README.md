# Oolite-XBS

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric ASIC. Every 12-cycle slot it computes one packet-mode matching of the 32x32 crossbar by iterative longest-queue-first with round-robin tie breaks and a starvation guard, and presents a grant to each input and a select to each output. It is one flat block, `xbs`, in ASAP7 at 1.25 GHz, with 32 single-port SRAMs (`fakeram_32x46`), an AXI4-Lite register port at 625 MHz, March C- BIST of all SRAMs, and full scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are given in [doc/interface.rst](doc/interface.rst), the scan chains in [doc/scan.rst](doc/scan.rst) and the testbench in [doc/verification.rst](doc/verification.rst).

![Routed layout](runs/final-09.png)

The design is not signed off. The RTL is frozen at commit b58ceaa, and the full flow runs from it to GDS and the views for integration. The whole sign-off run on run 07's layout (`signoff run signoff/xbs.toml --record`, 2 h 46 min at 7 jobs) passed DRC, LVS, routing, static IR drop, equivalence, crossings, gate-level runs, bench, coverage, mutants and the constraint audits, and ended `SIGNOFF FAIL` on setup timing, on hold at FF on a few scan inputs of the register port, on the clock skew of one port register that is clocked early on purpose, on slew, and on the pending row of the IR drop that it had just met. Run 09 repeats only the repair on run 07's routed layout and is the layout of record; sign-off's layout, timing, logic and deck checks on it (`--only`, all but the function checks and the constraint audits) give the same kinds of miss. Every miss stands in [signoff/pending](signoff/pending) and in [runs/07-grid-eco-k1.rst](runs/07-grid-eco-k1.rst) and [runs/09-eco-slew-k1.rst](runs/09-eco-slew-k1.rst). The request stage of the matching iteration misses the 0.8 ns clock by 60 ps at the slow corner after routing.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.8 ns | setup WNS -60.1 ps in `func` and `bist`, 1,680 of 30,178 endpoints, on the request stage; best -50.6 ps (run 06); +26.5 ps placed | run 09 sign-off, run 06 and 07 sign-off |
| hold | 8 ps uncertainty | misses at FF by 2.7 ps in `func` and `bist` (2 endpoints) and 7.1 ps in `shift` and `capture` (13 endpoints), on scan inputs of the register port's read data; met at SS | run 09 sign-off |
| register clock | 1.6 ns, synchronous | `reg_clk` tree 1.9 ps (SS) and 7.4 ps (FF) from the `clk` tree's mean insertion, within the 30 ps of review finding R10 | runs 07 and 09, `make skew` |
| modes | func, shift, bist | four constraint sets (capture added), each timed at SS, TT and FF; shift and capture meet setup and miss hold at FF on 13 scan inputs | run 09 sign-off |
| throughput | one matching per slot | 1.000 matchings per slot, 28.66 pairs per slot (saturated workload) | bench run `workload` |
| iteration, final accept to ports | 4 and 6 cycles | 4 and 6, asserted in the RTL and checked against the model in every cycle | testbench, all runs |
| BIST | all 32 SRAMs within 2,000 cycles | 642 cycles, pass and planted-fault runs | runs `bist_pass`, `bist_fail`, `bist_faults` |
| cells | about 82,000 (estimate) | 122,063 synthesized at one sub-scheduler (178,871 at two) | RTL freeze, runs 01 and 05 |
| outline | 1.6:1, long side south, 60% start | die 224.532 x 140.940 um (31,646 um2), frozen at RTL freeze; 67% placed | run 05, `make check` |
| SLVT share | at most 28% of cells | 25.0% placed | run 07, `make check` |
| scan | 16 chains within 10% | 16 chains of 861 or 862 flip-flops, every chain shifted whole in simulation | `make check`, `make scan-check` |
| port budgets | 360, 320, 440, 640 ps | constrained from the mean clock arrival after the tree; one port register, `port_core_reset`, clocked 64 ps ahead of the port registers' mean at SS against 40 ps | constraints/, run 07 sign-off |
| layers | signals M1 to M7, pins M4 to M7 | no signal wire on M8 or M9, pins on their sides and layers | `make check`, sign-off routing |
| routing | no overflow, no DRC | global route without overflow; no router marker, every net routed; sign-off's routing check passes | runs 07 and 09, `make route-check`, sign-off |
| DRC and LVS | no class of error beyond a stock block's | DRC passes on the 69 of 345 windows that the deck drew, LVS passes with the SRAMs as black boxes | run 07 and run 09 sign-off |
| static IR drop | at most 2.5% per rail | 1.05% on VDD, 0.87% on VSS, with 0.9 mW added to each SRAM's own 3.5 mW (run 07: 1.05% and 0.86%) | run 09 sign-off, run 07 sign-off |
| slew | 0.32 ns at every pin | 73 pins over at SS, worst 0.391 ns; none at TT and FF | run 09 sign-off |
| coverage | 90% of lines and branches | 477 of 477 lines and 191 of 191 branches, two branches excluded with reasons | `signoff run --only coverage`, commit c335103 |

The design is flat, so flat timing across a hierarchy does not apply. The equivalence checker proved run 05's final netlist equal to the RTL with `scan_en` and `test_mode` held at 0 (`make equivalence`, 54 s), but left run 06's final netlist undecided after 940 s. The final netlist is therefore proved through the placed one (`make equivalence-final`): the RTL against the placed netlist, then the placed netlist against the final one, and both proofs must pass. On run 09 they took 63 s and 24 s, on run 07 43 s and 22 s, on run 06 61 s and 36 s, and on run 05 48 s and 25 s. A copy of run 06's final netlist with one AND at a register's data pin made an OR failed the second proof with a difference at `grant_data[0]`. A four-state simulation of the final netlist shows no control output unknown after either reset (`make reset-check-netlist`). Mutants: 27 of 30 caught over all modules (2 of them by hanging the run), 20 of 20 in control logic (`signoff run --only lock,design,bench,mutants`, commit 9d05fc1); the three survivors and why no simulation can see them are given in doc/verification.rst.

Known weaknesses, each listed where it is measured:

- The request stage of the iteration (claimed mask, request mask and the two steps of the largest-key filter over a matrix column) is 410 to 530 ps of logic in 16 to 24 gates plus 130 to 190 ps of wire, and misses by 60 ps after repair (run 09). Its capture registers are clocked 36 to 47 ps ahead of their sources, which sit behind clock gates, and the tree builder spends no useful skew on them (runs 07 and 08).
- Slew at SS exceeds the 0.32 ns limit on 73 pins, scan enable leaves and repair buffers, worst 0.391 ns (run 09 sign-off). The flow's timer reads these nets about 40% faster than sign-off's, with either extraction.
- `port_core_reset` is clocked two buffers up the tree, because its path to the register port's readies has only about 130 ps, and sign-off's port skew check fails it by 24 ps at SS (run 07).
- Hold misses at FF by up to 7.1 ps on scan inputs of the register port's read data (run 09 sign-off), in the shift and capture modes, which the flow does not time, and by 2.7 ps in func.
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
    make route eco     # detailed routing, and repair on the routed layout
    make views         # final layout, netlist, GDS, LEF, Liberty and SPEF per corner, SDC
    make check         # floorplan and scan targets of the placed layout
    make route-check   # every net routed and no router marker on the final layout
    make skew          # insertion and skew of both clock trees at each corner
    make scan-check    # every chain shifted whole in a four-state simulation of the placed netlist
    make reset-check   # no control output unknown after reset, four-state (reset-check-netlist: a netlist)
    make equivalence   # the final netlist against the RTL (EQUIVALENCE_NETLIST names another)
    make equivalence-final  # the RTL against the placed netlist, and the placed netlist against the final one

Each stage reruns only when the content of its inputs changes.
