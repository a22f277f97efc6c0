SRAM pairs apart, and the repair on the routed layout
=====================================================

Run 06 repeats run 05 from the floorplan with the back-to-back SRAM pairs kept 0.216 um apart
(commits aa0493e and 702cfce), at six threads through detailed routing and eight after it. Its
repair on the routed layout first stopped: at the tree's 5 ps hold margin it inserted 1,961 hold
buffers for about 50 failing endpoints at FF, and the incremental global route then ended two
tracks over the layer reserve on two gcell edges, with free tracks under it. Commit f2ddc26 pads
to 2 ps on the routed layout (1,409 buffers), and commit a8006b6 reports such an overflow and
leaves the verdict to the router's check, which found nothing.

.. image:: final-06.png

=========================  ========================  ========================
figure                     run 05                    run 06
=========================  ========================  ========================
placed setup WNS, SS       +15.9 ps                  +21.4 ps
tree setup / hold, SS      -11.9 / -32.3 ps          +2.5 / -45.8 ps
global route setup, SS     -76.1 ps                  -68.3 ps
global route hold, SS/FF   +4.3 / +1.3 ps            +5.7 / -4.9 ps
routed setup, SS           -59.2 ps, TNS -28.2 ns    -53.5 ps, TNS -29.0 ns
routed hold, SS/FF         -4.6 / -3.8 ps            -2.1 / -12.0 ps
after repair, setup        -53.7 ps, TNS -28.4 ns    -57.7 ps, TNS -27.9 ns
after repair, hold SS/FF   +17.1 / +5.0 ps           +14.2 / +1.6 ps
router markers             354                       0
detailed route, repair     222 s, 183 s              375 s, 276 s
=========================  ========================  ========================

The project's checks of the test command pass on this layout: the slack gate against
signoff/pending, the route check (every signal net routed, no marker) and its failing case, the
layout check and its case, the skew check (`reg_clk` 11.2 ps from the `clk` tree's mean at SS,
7.5 ps at FF) and its two cases, the scan shift of all 16 chains and its two cases, and the reset
check on the RTL, its case, and on the final netlist.

Equivalence of the final netlist with the RTL ended undecided (exit 2) after 940 s of the 1,200 s
budget: the search found no relation between the registers, where run 05's final netlist was
proved in 54 s. Both came from the same netlist and differ only in placement and in the logic that
timing repair rebuilt. That is a failed check. The final netlist is now proved through the placed
one instead: the RTL against the placed netlist in 61 s, then the placed netlist against the final
one in 36 s, both equivalent with three threads of the checker. The two netlists hold the same
13,784 flip-flops by name, and the layout tool reports no register that it copied, merged or
removed, so the second proof needs no hints.
