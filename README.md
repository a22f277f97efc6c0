# Oolite-XBS

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric ASIC. Every 12-cycle slot it computes one packet-mode matching of the 32x32 crossbar by iterative longest-queue-first with round-robin tie breaks and a starvation guard, and presents a grant to each input and a select to each output. It is one flat block, `xbs`, in ASAP7 at 1.25 GHz, with 32 single-port SRAMs (`fakeram_32x46`), an AXI4-Lite register port at 625 MHz, March C- BIST of all SRAMs, and full scan. The specification is [doc/plan.rst](doc/plan.rst) and the ports and registers are given in [doc/interface.rst](doc/interface.rst).

![Placed layout](runs/place-k1.png)

The design is not signed off. It has been taken through placement, a first clock tree and global routing; detailed routing, GDS and the full sign-off run are the next stage of work.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.8 ns | placed setup WNS -16.4 ps in `func` and `bist` (2.1% of the period, estimated parasitics); -89.7 ps after the clock tree and -160.0 ps at global route | runs 02-trial-k1 (fb6ad94) and 03-tree-groute-k1 (9f02105) |
| register clock | 1.6 ns, synchronous | timed with the core clock in the same runs | run 02-trial-k1 |
| modes | func, shift, bist | four constraint sets (capture added), sign-off's early check passes lock, sdc, constrained and exceptions in all | `make early` on run 02's DEF |
| throughput | one matching per slot | 1.000 matchings per slot, 28.66 pairs per slot (saturated workload) | `signoff run --only bench`, commit b8b0c76 |
| iteration, final accept to ports | 4 and 6 cycles | 4 and 6 by construction, asserted in the RTL and checked against the model in every cycle | testbench, all runs |
| BIST | all 32 SRAMs within 2,000 cycles | 642 cycles, pass and planted-fault runs | testbench runs `bist_pass`, `bist_fail` |
| cells | about 82,000 (estimate) | 116,206 at one sub-scheduler, 178,871 at two | runs 01 and 02 |
| outline | 1.6:1, long side south, 60% start | die 222.53 x 139.86 um, 60% start, 65.6% placed | run 02-trial-k1 |
| SLVT share | at most 28% of cells | 26.6% | run 02-trial-k1 |
| scan | 16 chains within 10% | 16 chains of 848 or 849 flip-flops (stitched, not yet simulated) | run 02-trial-k1 |
| port budgets | 360, 320, 440, 640 ps | constrained from the mean clock arrival; met at placement (no failing port path) | run 02-trial-k1 |
| layers | signals M1 to M7, pins M4 to M7 | pins placed on the stated sides and layers; not routed | `make check` |
| clock trees | reg_clk within 30 ps of the clk tree's mean | 20.7 ps (SS) and 20.1 ps (FF), estimated wires | run 03-tree-groute-k1, `make skew` |
| routing | no overflow, no DRC | 12 tracks of overflow at global route; not routed in detail | run 03-tree-groute-k1 |
| static IR drop | at most 2.5% per rail | not measured: no routed layout | |

The placed netlist with scan is proved equal to the RTL (`make equivalence`, scan_en and test_mode held at 0). Mutants are caught within the sign-off bars: 27 caught and 2 hung of 30 drawn over all modules, and 20 of 20 in control logic (`signoff run --only lock,design,bench,mutants`, commit 2ed3511). The one survivor inverts the clock of one clock gate whose register is read only a full cycle later, so no port shows it while `scan_en` is 0.

Known weaknesses, each listed where it is measured:

- The run-start flag of the sub-scheduler fans out to all 32 request filters and sets the clock after the tree; the scanner's mark from the SRAM read data into the matrix is the next path (run 03).
- The placed layout keeps a tie cell and a buffer on each of the 16 scan outputs, left by port buffering before the chains were stitched; they drive nothing.
- On the placed netlist `scan_out[3]` is unknown for three cycles after reset, because its chain ends on a register without reset. The reset check passes on the RTL and the synthesized netlist, where the scan outputs are still tied low.
- At K = 2 the design misses placed timing by 68 ps and is not the build of record (run 01).
- A new run's first iteration does not yet see the commit of the run before it, so at K = 1 the re-check drops about as many pairs as it keeps in the saturated workload, which still gives 28.7 pairs per slot. Coverage, gate-level simulation, equivalence of the routed netlist, timing with extracted parasitics, power, IR drop, DRC and LVS have not been run. Open items stand in [signoff/pending](signoff/pending).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, listed in rtl/files.f |
| tb/ | reference model, SRAM model and the self-checking testbench |
| constraints/ | SDC for the `func`, `bist`, `shift` and `capture` modes |
| flow/ | layout stages (floorplan, macros, pins, power grid, scan, placement) and their settings |
| tools/ | how each tool is called, the synthesis script, and the tools' versions |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| tests/ | project checks (layout targets, slack gate) and the bad inputs on which they fail |
| doc/ | specification, interface and design review |
| runs/ | table and records of the deciding runs |

## Building and testing

The flow needs the tools named in [tools/README.rst](tools/README.rst), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, and the installed sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off. Make `build/` a link to a scratch folder first if the checkout is small.

    make ci          # the test command: sign-off's function checks, synthesis, placement, early sign-off, layout checks, equivalence
    make bench       # every testbench run in Verilator
    make place       # synthesis through placement
    make early       # sign-off's constraint checks on the placed layout
    make check       # floorplan and scan targets of the placed layout
    make reset-check # no control output unknown after reset, four-state, on the RTL (reset-check-netlist: synthesized netlist)
    make cts groute  # clock trees and global route (run 03; not yet part of the test command)

Each stage reruns only when the content of its inputs changes.
