Oolite-XBS integration notes
============================

`xbs` is one flat hard block of 224.532 x 140.940 um in ASAP7, with 32 SRAMs inside, that the chip places once. It runs on two synchronous clocks, `clk` at 1.25 GHz and `reg_clk` at 625 MHz, has its 960 lane pins on the south edge in the link-layer neighbor's order, the register port on the west edge and the test pins on the north edge, and connects to the chip's power mesh on M9. Its behaviour at the ports and registers is given in the Oolite-XBS interface, its scan chains in Oolite-XBS scan, and its BIST in Oolite-XBS BIST.

Every figure below names the run that gave it. Run 17 (runs/17-matching-k1.rst) laid out the block of the current RTL, wrote these views from it and signed it off whole. The views of release 1.0 come from runs 14 and 15, and their figures are in the release notes of 1.0.

Views
-----

`make views` writes every view of the final layout into build/xbs/handoff, with a manifest of SHA-256 sums. Nothing in that folder is committed.

============================  ====================================================================================
file                          contents
============================  ====================================================================================
xbs.gds                       merged layout, with each SRAM as an empty cell named `fakeram_32x46`
xbs.v                         final netlist, without taps and fillers
xbs_lvs.v                     final netlist with VDD and VSS on every cell, taps included, for LVS at the top
xbs.lef                       abstract with pins on their edges and layers, M1 to M8 obstructed, VDD and VSS on M9
xbs_SS.lib, _TT, _FF          timing model of the `func` mode at each corner, each written in its own session
xbs_SS.spef, _TT, _FF         parasitics of the final layout for each corner
xbs_func.sdc and three more   constraints of `func`, `bist`, `shift` and `capture`, as sign-off reads them
xbs_model_SS.sdc, _TT, _FF    the `func` constraints of the ports as a top reads them around the model at each corner
xbs_pins.csv                  pin order, with each pin's edge, layer, x and y, lane and field
xbs_memories.csv              SRAMs with their origin, orientation, collar and BIST_FAIL bit
xbs.scan                      scan chains traced in the final layout
model_check_SS.txt, _TT, _FF  the timing model against the block's own timing at its ports
interface.rst and three more  the interface, these notes, and the scan and BIST descriptions
manifest.txt                  SHA-256 of every other file
============================  ====================================================================================

The kit gives one set of extraction rules, so the three SPEF files are the same extraction, which is also what sign-off reads at every corner. The kit has no layout of `fakeram_32x46`, so the GDS holds an empty cell of that name at each SRAM, to be replaced at the chip's merge, and the block's LVS treats the SRAMs as black boxes.

Clocks
------

`clk` and `reg_clk` come from one source. `reg_clk` has half the frequency, and each of its rising edges is a rising edge of `clk`. Every path between them is timed as a synchronous path, and the register port's requests cross with one register on each side (Oolite-XBS specification, Register port). The scan shift clock is `clk` at 200 MHz, and `test_mode` then clocks the register domain from `clk` as well.

The block's trees run from the two pins to every flip-flop of the core and of the register port. The timing models give their insertion as clock tree path arcs at the clock pins, which the top's tree builder and timer read:

======  ==================  =================
corner  `clk` (min to max)  `reg_clk`
======  ==================  =================
SS      223.5 to 272.3 ps   238.0 to 250.5 ps
TT      165.3 to 203.0 ps   175.4 to 184.3 ps
FF      132.6 to 164.2 ps   138.7 to 145.6 ps
======  ==================  =================

The figures are rising edges at an input transition of 0 ps, with the 5% derate of sign-off in them. Each port budget counts from the mean clock arrival at the block's registers, so the neighbor's registers must be balanced to the block's clock pin plus this insertion, not to the pin.

Both clock pins are constrained as driven by a `BUFx4_ASAP7_75t_R` (constraints/electrical.sdc), and each drives one BUFx16f root beside the pin. With both pins driven ideally and rising at the same instant, every path between the two clocks passes at every corner. The windows below come from the worst path of each pair of clocks in each direction at each corner (run 17, reports/clock_pairs_SS.tsv and the others). The top must bring the two clocks to their pins within them:

======  =================================================  ================================================
corner  `reg_clk` arrival minus `clk` arrival at the pins  limited by
======  =================================================  ================================================
SS      from -90.2 to +35.9 ps                             `reg_clk` to `clk` hold and setup
TT      from -50.3 to +34.6 ps                             `reg_clk` to `clk` hold, `clk` to `reg_clk` hold
FF      from -25.5 to +22.2 ps                             `reg_clk` to `clk` hold, `clk` to `reg_clk` hold
======  =================================================  ================================================

The registers nearest each tree's mean arrival are clocked 260.8 ps (`clk`) and 262.0 ps (`reg_clk`) after their pins at SS, 194.4 and 192.8 ps at TT, and 156.6 and 152.1 ps at FF, late arrivals with ideal pins (run 17, reports/ports_SS_clocks.tsv and the others). A top that balances each pin by this insertion, as a tree builder does that reads the model's clock tree path arcs, brings the two clocks within 5 ps of each other at every corner, well inside each window.

Resets
------

`rst_n` and `reg_rst_n` are asynchronous and active low. Each feeds only the two-stage synchronizer of its own domain, and the wire from the pin to the first stage is bounded to 800 ps with no hold check (constraints/resets.sdc). `rst_n` must stay low for at least four `clk` cycles, and `reg_rst_n` must be held low for at least two `reg_clk` cycles, because the register port samples it only at `reg_clk` edges. The core reset acts at the fifth `clk` edge after `rst_n` falls, and `sched_ready` rises in cycle 36 after it ends.

Either reset may be asserted alone, in traffic, and the outcome of each is given in the Oolite-XBS interface, Resets. Both resets act through their synchronizers, so at power-up each must be held low while its clock runs, for at least four `clk` cycles, and they may then be released in either order. No port takes a transfer while the logic behind it is in reset.

Test pins and modes
-------------------

=================  ============  ===================================================================
pins               in the chip   use
=================  ============  ===================================================================
test_mode          0 in mission  1 in shift and capture, where `clk` also clocks the register domain
scan_en            0 in mission  1 shifts the 16 chains, and also opens every clock gate
scan_in, scan_out  16 each       chains of 939 flip-flops, inverting at each stage
=================  ============  ===================================================================

The four constraint sets are `func` and `bist` at 1.25 GHz, and `shift` and `capture` at 200 MHz. The timing models are written in `func`. The `bist` set differs from it only in the collar select, and sign-off times `bist` at the ports with the same budgets (run 17 sign-off). BIST runs from the register port and needs no test pin (Oolite-XBS BIST).

Power
-----

The block has its own grid up to M9: rails on M1 and M2, straps on M5 and M6 at 10.8 um, M7 at 21.6 um, and M8 and M9 straps 1.6 um wide at a 5.4 um pitch (flow/pdn.tcl). The LEF gives VDD and VSS as the M9 straps, which run the whole height of the block, and obstructs M1 to M8 over the whole area. The top's M9 mesh meets the block on these pins, so its straps over the block must have the same pitch and offset, and its M8 stops at the block's edge.

The block's own static drop is 2.06% on VDD (14.4 mV of the 0.7 V supply) and 0.95% on VSS (6.6 mV), fed at its M9 pins, at the workload's 165.2 mW with 0.9 mW added for each SRAM (run 17 sign-off). The drops of the levels add, so the top's mesh may drop at most 0.44% on VDD (3.1 mV) and 1.55% on VSS (10.9 mV) on the way to the block's pins.

Ports and budgets
-----------------

The budgets are the block's constraints, counted from the mean clock arrival at the block's registers. The neighbor must meet the rest of the cycle.

=================  ================  =====================================================================
port               block's budget    what the neighbor must meet
=================  ================  =====================================================================
report_data        input 360 ps      launch and wire within 360 ps of the clock edge, held past the edge
grant_data         output 320 ps     capture within 320 ps of the edge, wire and setup included
select_data        output 440 ps     capture within 440 ps, since the crossbar is across the die
slot_start         output 320 ps     as the grants
sched_ready        output 320 ps     as the grants
s_axi_*            640 ps both ways  launch within 640 ps of the `reg_clk` edge, and capture within 640 ps
scan_in, scan_out  2,500 ps          half the 5 ns shift period, in the test modes
=================  ================  =====================================================================

The block's worst slack at its ports under these budgets, on the final layout with ideal drivers, is given for each corner in model_check_SS.txt and the others. The least is hold at the report inputs, 3.4 ps at SS, 1.1 ps at TT and -2.5 ps at FF, and the least setup is 9.9 ps at the select outputs at SS (run 17). With an ideal driver the report inputs therefore miss hold at FF by 2.5 ps. Sign-off's ports drive every input through a BUFx4, which adds to these hold figures, and pass, so the neighbor must drive the report inputs no faster than a BUFx4 or hold its data 2.5 ps longer.

Pin order
---------

The pin order is given in the Oolite-XBS interface, Pin order, and xbs_pins.csv lists every signal pin with its edge, layer and position. The south edge carries, from port 0 at the west end to port 31, each port's 16 report, 8 grant and 6 select pins, on M5 and M7, followed by `slot_start` and `sched_ready`. The layout check reads the order from the interface document and holds the layout and the table to it.

How the views were made and checked
-----------------------------------

================  ===============================================================  =============================================================
view              made by                                                          checked by
================  ===============================================================  =============================================================
GDS               flow/gds.py, the final DEF merged with the kit's cell layouts    sign-off's DRC and LVS (run 17), passing on the 69 of 345 windows that the DRC checks, SRAMs as black boxes
netlists          flow/finish.tcl                                                  equivalence with the RTL through the placed netlist
LEF               flow/finish.tcl, OpenROAD's abstract writer                      not checked by the project or by sign-off
timing models     flow/model.tcl, one corner a session, from constraints/view.sdc  flow/model_check.tcl and flow/model_views.py
SPEF              OpenROAD's extractor, as sign-off                                sign-off's parasitics check (run 17)
SDC               flow/finish.tcl, each mode as sign-off reads it                  sign-off's sdc and constrained checks
pin table         flow/pin_table.tcl                                               the layout check, against the interface document
memories table    flow/memories.tcl                                                32 SRAMs or the stage fails
scan description  tests/scan_description.tcl on the final layout                   byte for byte the placed layout's on run 14, not compared on run 17, whose placed chains `make scan-check` shifts
================  ===============================================================  =============================================================

The models were checked by timing each of them under a top of the block's own ports with xbs_model_SS.sdc and the others, which have propagated clocks, the top's 5% derate and the block's budgets moved by its clock arrival at that corner, and comparing every port's setup and hold slack with the block's own timing at the same corner. A model that loses a port fails the comparison. On run 17 the differences were:

======  ==============================================================  ======================================
corner  model slack above the block's (optimistic)                      model slack below the block's
======  ==============================================================  ======================================
SS      up to 5.1 ps hold at report_data and scan_in                    up to 36.1 ps at the `reg_clk` outputs
TT      up to 0.8 ps hold at s_axi inputs                               up to 26.2 ps at the `reg_clk` outputs
FF      up to 2.2 ps hold at report_data and scan_in                    up to 20.3 ps at the `reg_clk` outputs
======  ==============================================================  ======================================

The top should keep 5 ps of margin at the report and register inputs for the optimistic part. The `rst_n` and `reg_rst_n` arcs read 133 to 227 ps more slack in the model, because their bound ignores clock latency and the model has folded the insertion into them. The bound is met by 586 ps inside the block (SS, run 17 sign-off), so this only matters if the top's own bound on these wires is tight.

Known limitations
-----------------

- With ideal drivers the report inputs miss hold by 2.5 ps at FF (run 17, model_check_FF.txt). Sign-off drives them through a BUFx4 and passes, so the neighbor must drive them no faster than that or hold its data 2.5 ps longer.
- The block's static drop on VDD leaves the top only 0.44% of the 2.5% budget (run 17 sign-off).
- The relative arrival of the two clocks at the pins is bounded as given under Clocks. The model holds no register path inside the block, so the top's timer cannot see a miss there. The window must be held by the top's clock constraints.
- The tree clocks the capture registers of the request and accept stages, behind clock gates, 45 to 55 ps ahead of their launch registers at SS (run 12). A tree with a tighter skew limit and no useful skew came out the same.
- The SRAMs have a typical view only. They are timed with it at every corner, with twice the cells' derate, so every figure that rests on an SRAM path is an estimate.
- The BIST controller was placed at the east end of the SRAM rows, where the placer put it, and not at the west edge as the specification plans. It has no placement constraint, and its paths meet timing there.
- At K = 2 the design missed placed timing by 68 ps and is not the build of record (run 01).
- A core reset shorter than four `clk` cycles is outside the specification, and the RTL's own assertions of the sub-scheduler fire after one of one or two cycles.
- Two terms of the starvation scanner are redundant with each other, which is why two mutants survive (Oolite-XBS verification).
- The starvation guard reserves the input and output of one starved VOQ at a time. Its bound in the specification grows with the number of VOQs starved at once, to about 78,000 slots with all 1,024 starved, 63-cell packets and K = 3. With STARVE_LIMIT from 0xFFFB to 0xFFFE a VOQ can be marked up to 2^16 slots late.
