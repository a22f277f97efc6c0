First clock tree and global route
=================================

The placed design of run 02 was taken through the clock tree (`make cts`) and global routing (`make groute`) at commit 9f02105. The 32 SRAM clock pins were taken off the clock for the tree build and each was then given its own buffer from the net above its nearest register leaf, because hung straight on a leaf each pin loaded it like about 50 flip-flops and arrived at 401 ps against about 300 ps for the registers. The tree builder routed the register-domain flip-flops through the test side of the clock multiplexer, which left their real insertion through `reg_clk` at about 112 ps, so seven buffers between the `reg_clk` pin and the multiplexer bring it to the mean of the `clk` tree.

.. image:: groute-k1.png

Clock figures from the project's skew script (`make skew`, which passes), mean insertion at the registers:

======  ====================  =================  ====================  ==========
corner  clk mean / skew        SRAM pins          reg_clk mean / skew    difference
======  ====================  =================  ====================  ==========
SS      263.2 / 49.3 ps        277.5 / 12.1 ps    242.5 / 1.3 ps         20.7 ps
FF      156.4 / 42.2 ps        163.1 / 12.3 ps    136.3 / 1.5 ps         20.1 ps
======  ====================  =================  ====================  ==========

The difference between the two trees is within the 30 ps of review finding R10, though the tree stage's own estimate gave 5 to 9 ps and the two wire estimates differ by about 18 ps, so the figure needs extracted parasitics to be trusted.

=================  =====================  =====================
stage, scene       setup WNS / TNS         hold WNS / TNS
=================  =====================  =====================
tree, SS           -89.7 ps / -70.6 ns     +15.2 ps / 0
tree, FF           +31.2 ps / 0            +0.8 ps / 0
global route, SS   -160.0 ps / -174.2 ns   +1.7 ps / 0
global route, FF   +21.6 ps / 0            -16.4 ps / -0.96 ns
=================  =====================  =====================

`func` and `bist` gave the same worst slack. Global routing left an overflow of 12 tracks on single grid cells of M2, M4 and M6 with M3, M5 and M7 about half used, after the layer adjustments were moved from 0.25 everywhere (5,993 tracks over) to 0.20, 0.25, 0.05 and 0.10 on M2 to M7. Detailed routing was not started.

The failing paths are of two kinds:

- the run-start flag of the sub-scheduler to the request filters of C0 (`run_start` to `g_request[20].max_key_q`, -160 ps at global route): 476 ps of logic, 202 ps of wire over 314 um of route for 137 um of distance, and -41 ps of skew. The one flag fans out to all 32 filters across the matrix.
- the scanner's mark: SRAM 7's read data to the starved flags of matrix row 7 and to that row's clock-gate enable (-89.7 ps after the tree). The gate is clocked early by the tree and the SRAM late, and the gate's enable setup is 78 ps.

The fixes belong in the RTL: one copy of the run-start flag beside each request filter, and the scanner's mark one cycle after the read data is registered, which the specification and the model must then state. Repair at global route was left out of this run. The routed netlist's equivalence, extracted timing and capture-mode timing were not run.
