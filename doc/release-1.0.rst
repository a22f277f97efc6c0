Oolite-XBS release 1.0
======================

Release 1.0 of `xbs` is commit 5222319. It holds the RTL at one sub-scheduler (SUBSCHEDULERS = 1), its testbench, the constraints of the four modes, the flow from synthesis to GDS with its two repairs on the routed layout, the hand-off views that `make views` writes, and the documents that chip integration needs.

Sign-off
--------

`make signoff` from a clean checkout of the release commit ended `SIGNOFF PASS` with 28 checks passed, and the project's own checks passed (run 15, runs/15-release.rst). `signoff run signoff/xbs.toml --release` on the same build ended `SIGNOFF PASS` with 29 checks passed and nothing open, its record check agreeing with runs/signoff.csv.

===============================  ==============================================================  =========
figure                           value                                                           run
===============================  ==============================================================  =========
setup at SS, 0.8 ns              +1.456 ps in `func`, +3.091 ps in `bist`                        15
hold                             +4.892 ps at FF                                                 15
port skew at SS                  8.8 ps on `clk`, 9.4 ps on `reg_clk`                            15
static IR drop                   1.69% on VDD, 0.89% on VSS                                      15
power of the workload            164.2 mW                                                        15
cell area                        19,301 um2                                                      15
coverage                         506 of 506 lines, 207 of 207 branches                           15
mutants caught                   27 of 30, and 20 of 20 in control logic                         15
throughput                       1.000 matchings and 28.65 pairs per slot                        15
BIST                             642 cycles, all 32 SRAMs pass on the RTL and the final netlist  15
timing models against the block  at most 4.6 ps optimistic, at the report inputs at SS           14 and 15
===============================  ==============================================================  =========

What the release holds
----------------------

===========  ===================================================================================================================================
part         contents
===========  ===================================================================================================================================
RTL          19 modules, the 32 SRAMs behind their collars, March C- BIST and the AXI4-Lite register port
testbench    12 runs against the reference model, with planted SRAM faults for BIST
constraints  `func`, `bist`, `shift` and `capture`, and the views' `func` without a driving cell
flow         synthesis, floorplan, pins, power grid, scan, placement, clock trees, routing and two repairs
views        GDS, netlists, LEF, Liberty, SPEF and model constraints for SS, TT and FF, SDC of every mode, pin and SRAM tables, scan description
documents    specification, interface, scan, BIST, verification, design review and integration notes
own checks   layout, route, skew, scan shift, reset, equivalence through the placed netlist, model comparison
===========  ===================================================================================================================================

Open items
----------

Nothing is listed as pending in signoff/pending. The integration notes list the limitations that the chip must allow for, of which these matter most:

- Setup at SS is met by 1.5 ps.
- The chip must bring `reg_clk` to its pin between 10.8 and 102.9 ps ahead of `clk` at SS, and no more than 9.9 ps behind it at FF. Balancing each pin by the model's insertion does so.
- The timing model is up to 4.6 ps optimistic at the report inputs, and its reset arcs leave out the insertion.
- The SRAMs have a typical view only, so figures that rest on them are estimates.
