# Oolite-XBS

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric ASIC. Every 12-cycle slot it computes one packet-mode matching of the 32x32 crossbar by iterative longest-queue-first with round-robin tie breaks and a starvation guard, and gives each input a grant and each output a crossbar select. It is one flat block, `xbs`, in ASAP7 at 1.25 GHz, with 32 SRAMs, an AXI4-Lite register port at 625 MHz, March C- BIST of every SRAM and full scan.

![Units of the final layout](runs/units-12.png)

Release 1.0 is commit 5222319. `make signoff` from a clean checkout of it ended `SIGNOFF PASS` (run 15), and `signoff run signoff/xbs.toml --release` on the same build ended `SIGNOFF PASS` with nothing open, and that commit is signed off. The figures below are from run 15, which rebuilt the layout of record of run 12 byte for byte. The hand-off views are built by `make views` and described in the integration notes.

The commits after 5222319 work towards release 1.1, which is not signed off yet. They register the slot stamp, the age test's slot number and the restamp choice in each lane, give both clock pins a root buffer beside the pin, and have the estimates before routing follow the extraction rules. On that layout (run 16, commit abb7f2c) sign-off's slack check reads +7.5 ps of setup at SS and +5.0 ps of hold at FF, and by the timing of `make views` every path between the two clocks passes with the pins offset by up to 20 ps either way at every corner. The whole sign-off has not been run on it.

| target | required | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.8 ns | setup met in `func` and `bist`, worst +1.5 ps |
| hold | 8 ps uncertainty | met in all four modes at every corner, worst +4.9 ps at FF |
| register clock | 1.6 ns, synchronous | met; `reg_clk` tree 13.7 ps (SS) from the `clk` tree's mean insertion (`make skew`) |
| modes | functional, scan shift, BIST | `func`, `bist`, `shift` and `capture`, each timed at SS, TT and FF |
| throughput | one matching per slot | 1.000 matchings per slot, 28.65 pairs (testbench run `workload`) |
| latencies | 4 cycles an iteration, 6 to the ports | 4 and 6, asserted in the RTL and checked against the model |
| BIST | 32 SRAMs within 2,000 cycles | 642 cycles; testbench run `bist_pass` passes all 32 SRAMs and reads the result over the register port, on the RTL (sign-off's bench) and on the final netlist (sign-off's gatesim), run 15 |
| cells | about 82,000 (estimate) | at one sub-scheduler, 119,775 in synthesis's report (the 32 SRAMs among them) and 119,743 in sign-off's `synth_cells` |
| outline | 1.6:1, 60% at RTL freeze | 224.532 x 140.940 um, 65.3% placed |
| SLVT | at most 28% of cells | 25.7% |
| scan | 16 chains within 10% | 16 chains of 862 or 863 flip-flops, each shifted whole in simulation |
| port budgets | 360, 320, 440 and 640 ps | met, every port register within 8.8 ps (`clk`) and 9.4 ps (`reg_clk`) of its tree's mean arrival at SS |
| layers | signals M1 to M7, pins M4 to M7 | met, no signal wire on M8 or M9 |
| DRC and LVS | no error class beyond a stock block's | pass on the 69 of 345 windows that sign-off's DRC checks, SRAMs as black boxes |
| static IR drop | 2.5% per rail with 0.9 mW per SRAM | 1.69% on VDD, 0.89% on VSS, at 164.2 mW |

The documents are in doc/: the specification, the interface, scan, BIST, verification, the design review, and the integration notes, which describe the hand-off views and list the known limitations. The release notes are in doc/ too, and the runs are recorded in runs/.

## Building

The flow needs the tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout's Python module, ImageMagick, and the installed sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off. Make `build/` a link to a scratch folder first.

    make ci        # the test command: function checks, the flow through routing and its repairs, and the project's checks
    make signoff   # the flow to GDS, the hand-off views, the whole sign-off run and the project's checks
    make views     # the hand-off views in build/xbs/handoff
    make bench     # every testbench run

The layout stages run with 8 threads (`THREADS`), at which the layout of record was built, and each stage reruns only when the content of its inputs changes. `make signoff` exits 0 on `SIGNOFF OPEN` too, so read its verdict line.
