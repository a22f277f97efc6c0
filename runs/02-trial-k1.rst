Trial placement with one sub-scheduler
======================================

With `SUBSCHEDULERS` = 1 the design synthesized to 116,206 cells (13,574 flip-flops, 16,527 um2 with the SRAMs). The outline, sized at 60% from that area with every flip-flop counted as its scan twin and 495 um2 of SRAM hold padding, is a core of 220.37 x 137.70 um in a die of 222.53 x 139.86 um, with 15.39 um SRAM channels. After placement, scan swap, stitching and repair the utilization is 65.6%, and SLVT cells are 26.6% of all cells. Run at commit fb6ad94 (`make place`).

.. image:: place-k1.png

=============  ============  ============  ===========
scene          setup WNS      setup TNS     hold WNS
=============  ============  ============  ===========
func, SS       -16.4 ps      -337 ps       -9.6 ps
func, FF       +68.7 ps      0             -11.0 ps
bist, SS       -16.4 ps      -337 ps       -9.6 ps
bist, FF       +68.7 ps      0             -11.0 ps
=============  ============  ============  ===========

Hold is with ideal clocks and is left for the repair after the clock tree. Nineteen registers miss setup, on three kinds of path:

- weight matrix row 3 (`weight_q`) to request candidates of the sub-scheduler (C0), -16.4 ps, 23 cells, of which 143 ps is wire (320 um routed for a 6 um distance);
- the run-start flag to request candidates, -15.7 ps, 29 cells;
- SRAM read data of ports 0, 4 and 5 to the starved flags of the weight matrix (the scanner's mark), -13.3 ps, 21 cells, about 196 um from the south band to the matrix in one cycle.

The worst slack is within 2.1% of the period, inside the 5% that the trial allows. The first two paths are the request filter of the plan's C0 cycle and the third is the scanner's mark in the cycle after its read. Both can take another pipeline stage if routing loses the margin: the C0 filter by registering the requests, and the mark by a cycle of delay, which the specification and the model would then state.

Not run: clock tree, routing, sign-off timing with extracted parasitics.
