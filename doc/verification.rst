Oolite-XBS verification
=======================

The block is verified in simulation by one self-checking testbench, `xbs_tb` (tb/xbs_tb.sv), against a reference model written from the specification (tb/xbs_model.sv). The model is given the pins at every `clk` edge and predicts `slot_start`, `sched_ready`, every grant and select lane and every AXI response, with its data and the edge from which it is valid. A difference fails the run in the cycle in which it is seen. The testbench also acts as the link-layer neighbor of the report contract. It keeps the VOQs, reports them, and fails a run on a first-cell grant to an empty VOQ, a wrong first or last flag, or a select that does not match its grant.

The AXI readies are checked against the core's reset in every `clk` cycle. An assertion in the testbench fails the run when awready, wready or arready is high in a cycle in which the model has the core in reset. Each ready must also hold its value through a `reg_clk` cycle and be low in every `reg_clk` cycle that contains a cycle of core reset, and the model fails a run on a handshake in such a `reg_clk` cycle. The assertion's pass action counts its checks, so a build with assertions turned off fails every run.

The RTL is simulated as the design is built, with one sub-scheduler. The model reads K from the ID register before any traffic, and the testbench takes K for its bounds from the same read. `scan_en`, `scan_in` and `test_mode` are held at 0 in every run, so scan shift and capture are not simulated here.

Runs
----

Each run is one line of plusargs in design.json. Sign-off allows twelve runs, whose time together must stay within 40 seconds. In Verilator the twelve take about 13 seconds, of which `starved_voq` takes six.

==================  ==========================================================================================
run                 contents
==================  ==========================================================================================
`workload`          uniform traffic at full load with packets of 1 to 6 cells, second reports in a slot and stale echoes inside the ignored window; prints the pairs and matchings per slot
`one_cell`          one-cell VOQs accepted by two runs in one cycle, an input masked by the matching awaiting commit, hot one-cell VOQs, then a permutation of one-cell packets, which must give between 7.9 and 8 pairs per slot
`ignored_window`    reports in the slot of a first-cell grant and the slot before, then random traffic with stale echoes; REPORTS_IGNORED must equal the neighbor's count
`starvation`        a light VOQ behind 12 heavy starved ones, VOQs armed after a long idle time, VOQs stale only while a run or the commit holds them, the age test and mark with the entry emptied, armed or accepted between them, an age test in phase 0 just after the slot number changes, a STARVE_LIMIT write that takes effect between two age tests of one slot, and VOQs on every input left waiting with STARVE_LIMIT 0xFFFF, which must not be marked
`ties`              VOQs of equal key on output 30 (inputs 2 and 11, then 2, 11, 19 and 27, with 6-cell packets, at STARVE_LIMIT 0xFFFF and 256, and inputs 3, 8 and 13 with 2-cell packets) and on input 7 (outputs 3 and 20, then 3, 12, 20 and 29, at both limits), each case after a core reset. Every n consecutive first-cell grants of the port must serve each of its n contenders once, one packet length apart
`starved_voq`       VOQ (5,9) with one one-cell packet at a time and queue code 1, behind backlogged VOQs from input 5 to the 31 other outputs and from the 31 other inputs to output 9 (queue codes 7 to 9), at STARVE_LIMIT 256 with packets of 1 to 32 cells and at 0 with 1 to 8 cells. Every wait of (5,9), the last one still open included, must stay within the starvation bound below
`unbalanced`        60% of each input's traffic to its own output
`core_reset`        core resets in traffic that begin on a `reg_clk` edge and between two: transfers taken at the edge at which the readies fall and one `reg_clk` cycle earlier, transfers presented while the readies are low and in the first `reg_clk` cycle after the reset, the edges at which the readies fall and rise for either parity of the reset's first and last edge, an indirect read across the reset, and resets mid-slot and at a slot start with an access in the first cycle after one, then register-port resets with a read in flight and while idle
`bist_pass`         BIST after traffic, a STATUS read in the last busy cycle, and traffic after the test
`bist_fail`         starts refused while ENABLE is set or a lock is held, CTRL writes refused during BIST, and a stuck-at bit in SRAM 5
`bist_faults`       a stuck-at cell in every SRAM but SRAM 30, each at its own address and bit and of either value, and a read-disturbed cell in SRAM 30
`registers`         every register and response case of the interface, strobes, split and simultaneous writes and reads, stalled responses, own thresholds, and indirect reads during initialization, traffic and idle
==================  ==========================================================================================

In `ties` and `starved_voq` the neighbor keeps every VOQ of the case backlogged and reports it once when the case starts and again in the slot after each of its first-cell grants, one report per input and slot. Its queue code is set by the case rather than counted from the queue (9 for every tie, 1 for VOQ (5,9), and drawn from 7 to 9 for each packet of the heavy VOQs). A wait of VOQ (5,9) runs from its stamp, the slot after the report that arms it, to its next first-cell grant. The bound is the specification's, STARVE_LIMIT + 6 + (S + 2)(L + 2K + 7), with S = 62 other VOQs that can starve and L the longest packet sent. At K = 1 it is 2,886 slots at STARVE_LIMIT 256 (L = 32) and 1,094 at STARVE_LIMIT 0 (L = 8). The first case runs for the bound plus 50 slots after (5,9) is first armed and the second for twice the bound plus 50, so a design that never serves (5,9) fails the first, and one that serves it only every 1,900 slots or more fails the second.

`make bench_ones` runs the RTL from an all-ones start of every flip-flop in Verilator (``--x-initial unique`` and ``+verilator+rand+reset+1``). The SRAM model fills its words at random in any start. The RTL's own assertions are disabled until the first core reset has acted, which from all ones is the first edge, because the reset register powers up set.

Sign-off also runs every run on the synthesized and the final netlist, each from four start states of the flip-flops: all ones and three random draws. Outputs of a clock domain are judged only from the edge at which its reset has acted. The core outputs are judged from the cycle in which the model sees the core reset leave its synchronizer, and the register port's responses from the cycle in which the register port's own reset has acted, which from the all-ones start is one `clk` edge later. Before that a flip-flop at one can raise `s_axi_bvalid` or `s_axi_rvalid` with no access in flight, which the testbench flagged in every run from the all-ones start until it waited for that reset.

The faults of the BIST runs are planted in the SRAM model (tb/fakeram_32x46.sv) by the `sram_fault_*` and `sram_disturb_*` plusargs, which the model reads as well.

Commands
--------

===================  ====================================================================================
target               what it runs
===================  ====================================================================================
`make bench`         every run in Verilator, as sign-off runs them (build folder build/tb)
`make bench_sim`     every run in the four-state simulator
`make bench_ones`    every run in Verilator from an all-ones start (build folder build/tb/ones)
`make bench_model`   the model alone, against cases worked out by hand (tb/xbs_model_tb.sv)
`make bench_wrap`    a VOQ reported after the slot number wraps, about 790,000 cycles, so not one of the twelve
`make bench_k2`      runs `one_cell`, `workload`, `starvation`, `ties` and `starved_voq` in Verilator at K = 2 (build folder build/tb/k2)
`make bench_k3`      the same runs at K = 3 (build folder build/tb/k3)
===================  ====================================================================================

Coverage and mutants
--------------------

Sign-off measures line and branch coverage of the RTL over all runs, and draws mutants of the RTL that the runs must catch.

================  ==================  =====  ===================================================================
figure            result              bar    run
================  ==================  =====  ===================================================================
lines             568 of 568, 100%    90%    sign-off's function checks of run 17, commit a483532
branches          229 of 229, 100%    90%    same run
mutants, all      28 of 30            26     same run
mutants, control  20 of 20            14     same run
================  ==================  =====  ===================================================================

Two branches are excluded in signoff/xbs.toml, because one sub-scheduler never takes them: the count-up of the slot counter modulo K, and the unreduced run offset of the sub-scheduler. Without the exclusions these two are the only branches left uncovered.

Two mutants survive, and no test can catch them in simulation:

- The clock of the request register of one output inverted. Its inputs are registers that hold through the whole cycle, so it captures the same value half a cycle early.
- The commit register's claim removed from the age test in phase 7. The mark in phase 8 checks the same claim, because the commit register holds its value through both phases.

The whole sign-off of run 17 (commit bc12757) drew the same mutants and left a third alive: the guard's disable (STARVE_LIMIT 0xFFFF) stuck off in the age test of lane 1. Run `starvation` now arms a VOQ on every input with the limit at 0xFFFF and ENABLE cleared, and fails if STARVED_MARKS moves in 12 slots, which catches it (commit a483532).
