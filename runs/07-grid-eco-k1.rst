SRAM power grid, via resistance in extraction, and the routed repair in rounds
==============================================================================

Run 07 answers three misses of run 05's sign-off: static IR drop, slew, and the flow's own view of
routed timing. It is the flow at commit 7e888c7. Its stages ran as the changes landed, each stage
from the first commit whose change reached it: placement and the tree at 193347e, global route at
213b714, detailed route at 282510f and the repair on the routed layout at 7e888c7. The commits in
between change nothing that the earlier stages read, so make rebuilds the same layout from 7e888c7.

Power grid
----------

Run 05 dropped 13.4% on VDD and 12.8% on VSS at SRAM 8. Each SRAM draws about 4.4 mW: its model
charges 2.7 pJ for every clock cycle, and the drop analysis adds 0.9 mW. Its current entered the
core grid through one M6 strap, which carried 5.4 mA over 5 um to the nearest M7 strap, 21.6 um
away. Commit 1feb802 gives every SRAM M6 straps at 2.16 um across its M5 straps and one M7 pair up
to M8, and puts M8 and M9, which carry no signals, at a 5.4 um pitch. The grid analysis of run 05's
layout with its own instance powers read 14.5% with the old grid and 1.6% (VDD) and 1.2% (VSS)
with the new one, worst now in the logic at the east edge, and 0.4% to 0.7% at the SRAMs.

The SRAMs' M7 straps take vertical tracks in the SRAM band. Global route after repair then went
two tracks over M7's reserve of a tenth on two gcell edges, with free tracks under it, and the
stage stopped. Commit 213b714 takes the reserve off M7, and global route then ended without
overflow.

Slew and extraction
-------------------

Run 06's sign-off found 211 pins over the 0.32 ns slew limit at SS, the worst at scan enable
leaves with 0.52 ns, where the flow read 0.34 ns on the same layout. The extractor takes each
cut's resistance from the technology layers, which the LEF leaves at zero, and sign-off sets the
kit's values (17.2 ohm a cut on V1 to V3 down to 6.3 ohm on V8 and V9). Commit 282510f sets them
before every extraction of the flow. Design repair after global route and after the routed repair
keeps a fifth of the limit in hand and buffers nets under case analysis too (commit 1feb802).

Repair on the routed layout
---------------------------

The hand-made round of run 06 (setup, hold and slew repair with the standing cells locked, and an
incremental route of the touched nets) ended at -75.0 ps setup and -7.6 ps hold at FF, into SRAM
19's data inputs. Commit 00ab822 repairs in rounds instead, each routed and extracted again and
kept only if it gains. It inserted 45 hold buffers and resized 31 cells in 195 s.

.. image:: final-07.png

=========================  ========================  ========================
figure                     run 06                    run 07
=========================  ========================  ========================
placed setup WNS, SS       +21.4 ps                  +26.5 ps
tree setup / hold, SS      +2.5 / -45.8 ps           -49.7 / +5.0 ps
global route setup, SS     -68.3 ps                  -93.5 ps, TNS -94.2 ns
global route hold, SS/FF   +5.7 / -4.9 ps            +4.6 / -2.0 ps
routed setup, SS           -53.5 ps, TNS -29.0 ns    -78.9 ps, TNS -60.4 ns
routed hold, SS/FF         -2.1 / -12.0 ps           -3.1 / -4.5 ps
after repair, setup        -57.7 ps, TNS -27.9 ns    -69.1 ps, TNS -60.3 ns
after repair, hold SS/FF   +14.2 / +1.6 ps           +8.5 / +1.4 ps
slew or load over limit    not reported              none
router markers             0                         0
detailed route, repair     375 s, 276 s              242 s, 195 s
=========================  ========================  ========================

Run 07's routed figures use the via resistances and run 06's do not, so the two columns differ by
more than the layouts do after detailed routing.

Setup is worse than in run 06. The tree stage repaired differently from the same kind of
placement: it closed hold (+5.0 ps) and left setup at -49.7 ps, where run 06 met setup and left
hold at -45.8 ps for global route to mend. The failing paths are the same two kinds as before. The
request stage (matched outputs through the claimed and request masks and the largest-key filter
to the candidate registers) has 410 to 530 ps of logic in 16 to 24 gates, 130 to 190 ps of wire,
and its capture registers are clocked 36 to 47 ps ahead of their launch registers, which sit
behind clock gates. The scanner's age test (the starvation limit and the slot number to a lane's
`mark_ready`) has 330 to 490 ps of logic and is clocked 29 to 38 ps early. A useful-skew budget
of 40 ps was given to the tree builder, and run 08 repeated the tree stage with a skew limit of
70 ps instead of 30. Both built the same tree, because the tree builder spends no skew on purpose
where it cannot check hold at clock gates and ports, so run 08 was stopped in the tree stage.

The project's checks pass on this layout: the route check and its case, the layout check and its
case, the skew check (`reg_clk` 1.9 ps from the `clk` tree's mean at SS, 7.4 ps at FF) and its two
cases, the scan shift of all 16 chains and its two cases, the reset check on the final netlist,
and the final netlist's equivalence with the RTL through the placed netlist (43 s and 22 s) with
its failing case (exit 1 in 46 s).
