Registered request masks, through global route
===============================================

Run 03 failed on two RTL paths: the sub-scheduler's run-start flag fanned out to all 1,024
requests inside the request cycle, and the scanner's mark went from the SRAM read data straight into
the matrix row and its clock-gate enable. Commit 3f749a8 registers the open masks of the request
stage from the next state of the matching (the same value in every cycle), splits the scanner's test
over two cycles (the specification now states that the mark falls a cycle later), registers the
indirect VOQ word beside the SRAMs, and runs the matrix row clock on the pending mark. Commit 6bd5466
clocks the register port's copy of the core reset two buffers up the tree, because its path to the
`reg_clk` readies has only half a `reg_clk` period less the 640 ps output delay. The run was made at
6bd5466 with four threads, through `make groute`, with the routing settings of run 03.

.. image:: groute-04.png

=====================  =======================  =======================
figure                 run 03 (9f02105)         run 04 (6bd5466)
=====================  =======================  =======================
synthesized cells      116,206                  122,646
placed setup WNS, SS   -16.4 ps                 +22.7 ps, TNS 0
tree setup WNS, SS     -89.7 ps, TNS -70.6 ns   -16.4 ps, TNS -0.28 ns
tree hold WNS, SS/FF   +15.2 / +0.8 ps          -14.6 / -14.3 ps
global route setup     -160.0 ps, TNS -174 ns   -81.6 ps, TNS -53.7 ns
global route hold      +1.7 / -16.4 ps          -28.2 / -26.6 ps
overflow               12 tracks                68 tracks
SLVT share (placed)    26.6%                    24.5%
=====================  =======================  =======================

Placement now meets the clock, with the register port's readies as the closest paths (+22.7 ps).
After the tree the worst paths are the scanner's age test (SRAM 8's read data to `mark_ready`,
-16.4 ps), whose SRAM is clocked 40 ps after the mean of the registers, and the request filters
(-8.7 ps). The global route report then shows three paths that the RTL can shorten:

::

  Startpoint: u_sched.indirect_lane[2]$_DFFE_PP_
  Endpoint: u_sched.indirect_word[32]$_DFF_P_
     47   85.06  625.65 ^ rebuffer8016/Y (BUFx3_ASAP7_75t_L)
     34   78.74  704.39 ^ rebuffer8013/Y (BUFx3_ASAP7_75t_L)
      1  157.17  861.56 ^ _176626_/Y (AO32x1_ASAP7_75t_R)
                -81.61   slack (VIOLATED)

  -66.5  u_csr.g_voq_select[0].value[1]$_SDFF_PP0_/QN  ->  g_port[31].u_collar.u_sram.u_macro/ce_in
  -61.2  u_bist.expected_even$_DFF_P_/QN               ->  g_port[29].u_collar.fail$_SDFFE_PP0P_/D

The lane select of the indirect read drives 1,472 multiplexer inputs across the die, the VOQ
selection of the register block reaches every SRAM enable in one cycle, and one expected-value
register of the BIST controller reaches all 32 comparators in the cycle of the read data. Commit
b58ceaa decodes and registers the selection a cycle ahead and lets each collar keep its own copy
of the pattern; the ports see no change. The rest of the list is the request and grant stages of
the iteration (-63 to -54 ps), left to repair after routing.

The overflow rose from 12 to 68 tracks with the same layer settings; the global route stage has
since been given new ones (see run 05). Hold misses after the tree are on the report inputs
(`report_data` to `port_report`), where the placer reported 522 hold fixes that want room in rows
already full beside the SRAMs. Detailed routing, extracted timing and sign-off were not run on this
layout.
