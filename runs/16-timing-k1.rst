Run 16: setup margin at its causes, clock pins alike
=====================================================

Run 16 is a series of builds of the whole flow, each from the netlist to the second repair on the
routed layout, that took release 1.0's setup margin (+1.456 ps at SS, run 15) apart path class by path
class. The build of record is w5: the RTL of commit cf3c2eb and the flow of commit 4bbe277, at 8
threads, rebuilt from the second repair on with the flow of commit abb7f2c. Sign-off's slack and electrical checks and every own check ran on it, not yet the whole
sign-off.

.. image:: final-16.png

Changes
-------

The RTL changes come from sign-off's and the flow's slack reports, one class of paths at a time. The
function and the words and marks of every cycle stay as in release 1.0, which the lane's new assertions
and the locked testbench hold.

- The slot stamp of the SRAM word was run 15's worst path (`u_sched.u_timer.slot[1]` to
  `g_port[25]` `wd_in[25]`, +1.5 ps). Each lane now writes it from a register of its own, loaded with
  the next slot number at the end of phase 8 (commit 89f8f73).
- With the stamp mended, the age test's slot number and the restamp choice came next at global route
  (`slot[14]` to `g_lane[19].mark_ready`, -28.0 ps; `g_row[0].weight_q[114]` to `g_port[0]`
  `wd_in[28]`, -19.7 ps). The lane keeps a copy of the slot number, and the restamp choice is
  registered in phase 1 (commit c0b8801).
- Then the SRAM read into the age test stood out (`g_port[13]` `rd_out[16]` to
  `g_lane[13].mark_ready`, -20.2 ps after the first routed repair of w3): a ripple compare of eight
  OA332 stages followed the SRAM's 240 ps read. The two compares are now trees of bit groups
  (commit cf3c2eb).

The flow changes (commits 72ae5d0 and 4bbe277):

- Both clock pins drive one BUFx16f root within 10 um of the pin, and the register tree's delay chain
  sits behind `reg_clk`'s root. Its last cell is picked so that the worse of the slow and fast corners'
  differences of mean insertion is smallest (w5: +5.6 ps at SS, -2.0 ps at FF).
- Estimates before routing take the extraction rules. On the platform's wire values alone, setup fell
  by 40 ps from the tree to global route (m1); with the rules, the tree and global route read alike.
- The SRAMs' own leaf buffers are BUFx12f, since they were clocked 16.9 ps after the registers' mean
  at SS behind a BUFx6f (run 15). In w5 they lie 12.1 ps after it.
- The first routed repair keeps 12 ps of setup in hand.

Stages
------

Setup WNS and TNS at SS in ps, from the flow's own reports. m1 is commit 89f8f73 on the flow of release
1.0; w1 adds the clock roots at the pins; w3 adds the lane's slot copy and restamp register, the
estimates from the extraction rules, the SRAM leaf buffers and the routed margin; w5 adds the compare
trees.

=================================  ==================  =================  ==================  =================
stage                              run 12 (release)    m1                 w3                  w5
=================================  ==================  =================  ==================  =================
cells, synthesized                 119,775             122,629            123,492             124,528
placed, utilization                +43.1, 65.3%        +25.4, 67.2%       +8.4, 69.5%         +21.0, 69.4%
tree                               +12.2               -12.3              -49.1               -17.9
global route, before repair        not recorded        -52.8 / -23,096    -36.2 / -2,754      -16.8 / -528
global route                       -27.3               -37.9 / -17,590    -38.3 / -2,143      -12.6 / -142
detailed route                     -26.6               -32.5 / -7,084     -40.5 / -374        -33.7 / -65
first routed repair                -5.2                -24.5 / -4,368     -20.2 / -130        +3.3 / 0
second repair                      -11.8               -24.9 / -4,626     -20.2 / -140        +3.2 / 0
second repair, OpenROAD's RC       -0.7                -14.5 / -1,023     -13.0 / -48         +7.4 / 0
sign-off, SS                       +1.456              not run            not run             +7.5
=================================  ==================  =================  ==================  =================

The cell counts are synthesis's own, with the 32 SRAMs among them. w1, on m1's placement, reached
-5.9 ps after the second repair. Two more builds of w3's first routed repair, one with six rounds and
one at high effort, ended at the same -20.1 ps, because no round could shorten the ripple compare.

Sign-off's slack check on w5 (`--only slack,electrical`)::

    func SS setup  +7.5 ps   matched_output[49] -> g_request[29].candidate_q[30]
    func FF hold   +5.0 ps   bist FF hold +5.0 ps
    func TT setup  +158.9 ps, hold +15.3 ps

The flow's timer read +7.4 ps on the same layout, 0.1 ps from sign-off.

The electrical check failed on that layout: 31 pins of the collar select's tree read 375 ps of slew
at SS against the limit of 320 ps (`_179028_/A1`, behind `rebuffer14379`, an INVx1 that setup repair
put in at the tree stage). The collar select is held by case analysis in `func` and `bist`, so the
flow's timer gave its tree no slew at any stage. The second repair now frees it from its case with
`scan_en` (commit abb7f2c), and read the 31 pins before its design repair and none after it.
Rebuilt from the second repair on, w5 keeps +7.4 ps of setup and reads +4.4 ps of hold at FF in the
flow. Sign-off's slack and electrical checks on it (`--only slack,electrical`)::

    PASS  electrical   25 of 25 items passed, 1256 s
    PASS  slack        72 of 72 items passed, 1258 s
    figures: period_ns=0.8 setup_slack_ns=0.007525 hold_slack_ns=0.004969

`make views` on that layout wrote 27 files, and the LEF abstract passed the layout check. The SS
model gives `clk` a minimum period of 792.6 ps (release 1.0: 800.8 ps). Each clock pin now loads
one BUFx16f: 2.586 fF on `clk` and 2.416 fF on `reg_clk` in the SS model. Against the block at SS
the model reads at most 0.8 ps optimistic (`report_data` hold), and the reset arcs 214 ps.

Clock pins
----------

The window of `reg_clk` arrival minus `clk` arrival at the pins over which every path between the two
clocks passes, from the worst path of each pair of clocks with both pins ideal (reports/clock_pairs_SS.tsv
and the others of `make views`):

======  ==========================  ===========================  ==========================
corner  release 1.0 (run 14)        w3                           w5
======  ==========================  ===========================  ==========================
SS      -102.9 to -10.8 ps          -85.3 to +8.8 ps             -67.5 to +23.9 ps
TT      -60.0 to +17.8 ps           -50.2 to +33.6 ps            -38.4 to +33.1 ps
FF      -35.3 to +9.9 ps            -24.8 to +23.7 ps            -20.1 to +22.3 ps
======  ==========================  ===========================  ==========================

In w5 each window holds 0 ps with at least 20.1 ps on each side, so pins balanced to one arrival need no
offset. The hold of the report inputs with ideal drivers is +0.8 ps at FF (`report_data[238]`), against
+4.1 ps in run 14.

The tree
--------

Six trees were built on m1's placement before any repair, with the pre-repair setup WNS at SS and the
mean of capture minus launch latency plus the reconvergence credit over the 400 worst paths:

======================================================  ===============  ============  =================
tree                                                    insertion, SS    WNS (ps)      skew seen (ps)
======================================================  ===============  ============  =================
release 1.0's                                           265.6            -108.5        -37.4
roots at the pins                                       242.7            -106.2        -39.3
with BUFx16f and BUFx24 in the list                     253.4            -75.3         -36.6
with leaves at 55 ps of slew and 64 sinks               257.7            -42.0         -36.3
with 60 um between buffers                              290.6            -53.3         -37.6
with non-default rules on every level                   242.7            -106.2        -37.1
======================================================  ===============  ============  =================

No setting of the tree builder moved the skew that the paths see. `make skew` now lists, beside the late
launch and early capture latency, the reconvergence credit, the skew that the path sees and the skew
of the two clock pins with the derates taken out. On run 15's tree the request and accept stages read::

     slack   launch  capture   credit     skew underived  start -> end
       7.5    335.6    286.3     10.3    -39.0     -1.5  g_offer[16].candidate_q[3] -> output_open[9]
       8.0    335.3    280.6     10.3    -44.5     -9.2  accept_pointer[87] -> input_open[17]
       8.3    335.1    289.4     10.3    -35.5      1.8  g_row[6].weight_q[2] -> g_request[0].candidate_q[26]

So the gated capture registers were clocked within -9.2 to +1.8 ps of their launch registers. The 45 to
55 ps that run 12 reported is the 5% derate on each side of the branches below the root, with the
libraries' smaller early pin capacitance, which the reconvergence credit covers only down to the root
buffer, because launch and capture registers of these stages lie up to 120 um apart. On w5's tree
the same stages read::

      0.8    281.8    219.5      9.8    -52.5    -22.1  accept_pointer[109] -> output_open[9]
      3.2    281.1    224.7      9.8    -46.5    -14.4  accept_pointer[157] -> output_open[18]
      3.9    270.6    216.6     15.5    -38.5    -16.2  grant_pointer[61] -> grant_valid[12]

w5's tree has 37.1 ps of register skew at SS against 23.2 ps in run 15, and the accept stage's capture
registers are clocked 14 to 22 ps ahead of their launch registers without derates.

Own checks on w5
----------------

The route check, the layout check with the pin table and the LEF abstract (1,106 signal pins), every
failing case of both, the skew check (`clk` 246.6 ps and `reg_clk` 253.8 ps of mean insertion at SS,
150.2 and 144.8 ps at FF), the scan shift of all 16 chains (928 or 929 flip-flops), the reset check on
the RTL and on the final netlist, the final netlist's equivalence with the RTL through the placed
netlist (27 s and 13 s) with its failing case, and sign-off's `--early` checks passed.

Open
----

- Setup at SS is +7.5 ps, short of the 10 ps of release 1.1. The worst paths are the request stage's
  (`matched_output` to `g_request[*].candidate_q`). The first routed repair gained about 8 ps a
  round and ended when its three rounds were spent. Given five rounds on w5's routed layout (w7), it
  undid the fourth and fifth for too little gain and kept the third's +3.3 ps, so more rounds alone
  do not close it.
- The SS model's minimum period of `clk` follows the flow's +7.4 ps and is not yet under 790 ps.
- The gated stages' skew is not within 15 ps: the request and accept stages read -38 to -53 ps of
  skew with derates and credit, and w5's tree clocks the accept stage's capture registers up to 22 ps
  early without them.
- The whole sign-off has not been run on w5 as one run. Sign-off's function checks ran on commit
  cf3c2eb (`--only lock,design,bench,mutants,coverage`): all passed, with 1.000 matchings and 28.653
  pairs per slot, mutants 27 of 30 and 19 of 20 in control logic. The new survivor, the starvation
  guard's disable stuck off in one lane's age test, needs a testbench run that the locked testbench
  does not have (Oolite-XBS verification, Coverage and mutants).
