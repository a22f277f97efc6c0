# Oolite-XBS

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric ASIC. Every 12-cycle slot it computes one packet-mode matching of the 32x32 crossbar by iterative longest-queue-first with round-robin tie breaks and a starvation guard, and gives each input a grant and each output a crossbar select. It is one flat block, `xbs`, in ASAP7 at 1.25 GHz, with 32 SRAMs, an AXI4-Lite register port at 625 MHz, March C- BIST of every SRAM and full scan.

![Units of the final layout](runs/units-17.png)

Release 1.0 is commit 5222319. `make signoff` from a clean checkout of it ended `SIGNOFF PASS` (run 15), and `signoff run signoff/xbs.toml --release` on the same build ended `SIGNOFF PASS` with nothing open, and that commit is signed off. Its figures are in doc/release-1.0.rst.

The commits after it repair the matching. Ties among VOQs of equal key now rotate at every K, and the starvation guard reserves the input and output of one starved VOQ at a time, so that a starved VOQ is served within the bound that the specification states. The block was laid out again from this RTL (run 17), together with the timing work of run 16, and the whole sign-off run on that layout at commit bc12757 (`signoff run signoff/xbs.toml --record`) ended `SIGNOFF PASS`. The figures below are from run 17. No release has been made of it.

| target | required | measured |
|---|---|---|
| core clock at SS, 0.63 V, 100 C | 0.8 ns | setup met in `func` and `bist`, worst +18.6 ps; the SS timing model gives `clk` a minimum period of 781.4 ps |
| hold | 8 ps uncertainty | met in all four modes at every corner, worst +2.0 ps (`shift` and `capture` at FF) and +3.3 ps in `func` at FF |
| register clock | 1.6 ns, synchronous | met; `reg_clk` tree 7.0 ps (SS) from the `clk` tree's mean insertion (`make skew`) |
| modes | functional, scan shift, BIST | `func`, `bist`, `shift` and `capture`, each timed at SS, TT and FF |
| throughput | one matching per slot | 1.000 matchings per slot, 31.61 pairs (testbench run `workload`, sign-off) |
| round robin and starvation guard | ties rotate, a starved VOQ is served | ties rotate on outputs and inputs, and VOQ (5,9) behind 62 backlogged VOQs waits at most 1,064 slots, against the specification's bound of 2,886 to 3,142 (runs `ties` and `starved_voq`, K = 1 to 3) |
| latencies | 4 cycles an iteration, 6 to the ports | 4 and 6, asserted in the RTL and checked against the model |
| BIST | 32 SRAMs within 2,000 cycles | 642 cycles; testbench run `bist_pass` passes all 32 SRAMs and reads the result over the register port, on the RTL (sign-off's bench) and on the final netlist (sign-off's gatesim) |
| cells | about 82,000 (estimate) | at one sub-scheduler, 126,216 in synthesis's report (the 32 SRAMs among them) and 126,184 in sign-off's `synth_cells` |
| outline | 1.6:1, 60% at RTL freeze | 224.532 x 140.940 um, 66.2% placed |
| SLVT | at most 28% of cells | 27.0% of the placed cells |
| scan | 16 chains within 10% | 16 chains of 939 flip-flops, each shifted whole in simulation |
| port budgets | 360, 320, 440 and 640 ps | met, every port register within 17.5 ps (`clk`) and 0.9 ps (`reg_clk`) of its tree's mean arrival at SS |
| layers | signals M1 to M7, pins M4 to M7 | met, no signal wire on M8 or M9 |
| DRC and LVS | no error class beyond a stock block's | pass on the 69 of 345 windows that sign-off's DRC checks, SRAMs as black boxes |
| static IR drop | 2.5% per rail with 0.9 mW per SRAM | 2.06% on VDD, 0.95% on VSS, at 165.2 mW |

The documents are in doc/: the specification, the interface, scan, BIST, verification, the design review, and the integration notes, which describe the hand-off views and list the known limitations. The release notes are in doc/ too, and the runs are recorded in runs/.

## Building

The flow needs the tools named in tools/README.rst, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout's Python module, ImageMagick, and the installed sign-off command `signoff`, whose `SIGNOFF PASS` alone counts as signed off. Make `build/` a link to a scratch folder first.

    make ci        # the test command: function checks, the flow through routing and its repairs, and the project's checks
    make signoff   # the flow to GDS, the hand-off views, the whole sign-off run and the project's checks
    make views     # the hand-off views in build/xbs/handoff
    make bench     # every testbench run

The layout stages run with 8 threads (`THREADS`), at which the layout of record was built, and each stage reruns only when the content of its inputs changes. `make signoff` exits 0 on `SIGNOFF OPEN` too, so read its verdict line.
