First routed layout and whole sign-off
======================================

Run 05 is the frozen RTL (commit b58ceaa) taken through every stage to GDS: `make route`, `make eco`
and `make views` at commit b58ceaa with six threads (eight for the repair stage), with the routing
settings and stages of commits 678da68 to 6d62536. It is the first layout routed in detail, and the
one on which the whole sign-off was run.

.. image:: final-05.png

=========================  ========================  ==================
figure                     run 04 (global route)     run 05
=========================  ========================  ==================
synthesized cells          122,646                   122,063
placed setup WNS, SS       +22.7 ps                  +15.9 ps
tree setup / hold, SS      -16.4 / -14.6 ps          -11.9 / -32.3 ps
global route setup, SS     -81.6 ps, TNS -53.7 ns    -76.1 ps, TNS -51.9 ns
global route hold, SS/FF   -28.2 / -26.6 ps          +4.3 / +1.3 ps
global route overflow      68 tracks                 1 track
routed setup, SS           not routed                -59.2 ps, TNS -28.2 ns
routed hold, SS/FF         not routed                -4.6 / -3.8 ps
after repair, setup        not routed                -53.7 ps, TNS -28.4 ns
after repair, hold SS/FF   not routed                +17.1 / +5.0 ps
router markers             not routed                354
=========================  ========================  ==================

Routed timing is from parasitics that the detailed route stage extracts with the kit's rules.
The stage took 222 s and the repair stage 183 s. The 354 markers of the router's check are all M4
spacing between SRAMs that stand back to back, 22 nm apart, where snapping to the site grid put
three of the eight pairs:

::

  violation type: Metal Spacing
          srcs: inst:g_port\[3\].u_collar.u_sram.u_macro inst:g_port\[4\].u_collar.u_sram.u_macro
          bbox = (28.8680, 6.4800) - (28.8900, 17.6800) on Layer M4

The other five pairs stood 76 nm apart and were clean. Commit aa0493e keeps 0.216 um between
back-to-back pairs and the layout check now fails on this layout (run 06).

The worst setup paths after repair are the request filters of the sub-scheduler, from the matched
flags and matched outputs of the run to the candidate registers of one output:

::

  -53.7  u_sched.g_run[0].u_subscheduler.matched_output[4]$_DFFE_PP_/QN
         -> u_sched.g_run[0].u_subscheduler.g_request[7].candidate_q[23]$_DFF_P_/D
         skew -38.1 ps, logic 447.0 ps in 18 gates, buffers 122.0 ps, wire 125.2 ps over 259 um for 139 um

These are the iteration's request stage itself: the claimed mask, the request mask and the two
steps of the largest-key filter across a column of the weight matrix. The capture registers sit
behind the request cycle's clock gate and are clocked 30 to 38 ps ahead of their sources, and the
route runs twice the distance. Repair on the routed layout changed ten cells and gained 5.5 ps.

Sign-off
--------

`signoff run signoff/xbs.toml -j 3 --record` was run whole on this layout (files.def and files.gds of
the views stage), from the checkout at b58ceaa with the configuration of commit 832ed1e. Its lines,
as far as they had come when this record was written:

::

  PASS  lock, design, size, placement, grid, equiv, crossings, bench, rtl, lvs, macros, power,
        coverage, parasitics, corners, routing, drc
  FAIL  structure    4 of 6 items passed
          fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
          fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 13.431 % (at most 2.5), 94 mV at g_port[8].u_collar.u_sram.u_macro
          fail drop/VSS: 12.772 % (at most 2.5), 89.4 mV at g_port[8].u_collar.u_sram.u_macro
  FAIL  electrical   17 of 25 items passed
          fail slew/func/SS: 152 pins over; worst rebuffer12942/A 0.509 ns (at most 0.32)
  FAIL  slack        70 of 73 items passed
          fail pending/hold/*: nothing fails under the pending row xbs:slack:hold/*: remove the row
          fail setup/func/SS: -0.053154 ns (at least 0), u_sched.g_run[0].u_subscheduler.matched[11]$_SDFF_PP0_/QN
               to u_sched.g_run[0].u_subscheduler.g_request[5].candidate_q[22]$_DFF_P_/D; 1128 of 30199 endpoints miss

  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from ones: BENCH FAIL test=workload: cycle 0 slot 0 phase 0:
               write response with no access in flight

Every run of the gate-level simulation passes from three random starts on both netlists and fails
only from the all-ones start, at 3 ns, before either reset has acted. Hold met in every mode and corner, so the pending row for it was removed. The six register-port
bits are fixed by the interface (responses OKAY or SLVERR only, word addresses) and are now listed
under [[allow]] with their reasons. The IR drop and slew misses are new and stand in
signoff/pending. The routing check passed: it leaves out markers between the macros' own shapes, which the
project's route check counts. The DRC deck ran on 69 of the die's 345 windows, ending 9,697 s into the
run at three jobs, and its 44,181 markers lie in 16 rules that stock blocks break too.
