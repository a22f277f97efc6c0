Second repair: slew with scan_en free, and hold on OpenROAD's parasitics
=========================================================================

Run 11 is run 10's layout (commit 36470c3) taken through the second repair of commit 3d87666
(flow/eco2.tcl), then the views, the whole sign-off run and the project's own checks. The stages up
to the first routed repair are run 10's; make rebuilds the same layout from 3d87666, and the second
repair gave the same database byte for byte at 4 and at 6 threads.

Run 10's probes (see runs/10-clean-signoff.rst) showed that the flow's timer gave the scan enable's
nets no slew, because `scan_en` is under case analysis in every mode, and that its own extraction
read hold on the register port's scan inputs about 11 ps better than OpenROAD's extractor, which
sign-off uses. The second repair reads OpenROAD's parasitics of the repaired layout for each scene
by name, adds the shift and capture modes at FF, frees `scan_en` from its case for design repair
with 5% of the slew limit in hand, puts the case back, and repairs hold with 2 ps in hand; then it
legalizes the new cells alone, routes the touched nets and checks the route.

.. image:: final-11.png

=================================  ===========================  ===========================
figure                             run 10                       run 11
=================================  ===========================  ===========================
slew violations the flow reads     0 (scan_en held)             73 before repair, 6 nets
slew repair                        none                         6 cells resized, 4 buffers
hold misses found on open RC       11, worst -7.1 ps (shift)    repaired, 2 ps in hand
hold buffers / resized cells       none                         1,405 / 225
router markers                     0                            0
repair time                        261 s (first repair)         159 s, and 125 s extraction
sign-off setup, SS                 -60.071 ps, 1,680 endpoints  -60.111 ps, 1,685 endpoints
sign-off hold, FF                  -7.111 ps (shift), 13 ends   +1.72 ps
sign-off slew at SS                73 pins, worst 0.391 ns      none over
cell area (sign-off)               19,412 um2                   19,493 um2
power (sign-off)                   163.3 mW                     163.3 mW
=================================  ===========================  ===========================

The flow's own summary after the second repair (its own parasitics, each scene reading them)::

    slow       setup WNS    -68.8 ps  TNS   -60361.4 ps  hold WNS    16.6 ps  TNS       0.0 ps
    fast       setup WNS     61.4 ps  TNS        0.0 ps  hold WNS     1.2 ps  TNS       0.0 ps
    shift_fast setup WNS    726.0 ps  TNS        0.0 ps  hold WNS     1.2 ps  TNS       0.0 ps
    capture_fast setup WNS  726.0 ps  TNS        0.0 ps  hold WNS     1.2 ps  TNS       0.0 ps

(bist as func). On its own parasitics after routing the flow still reads one slew miss, 0.328 ns at
the test enable of `u_sched.u_commit.u_lock_gate.u_icg`, where sign-off reads none.

Sign-off, `make signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record` on the built layout (90
minutes; the command's last checks ended after 5,151 s), the lines that are not plain passes,
shortened::

    PASS  electrical   25 of 25 items passed, 1832 s
    OPEN  slack        70 of 72 items passed, 1838 s
            fail setup/func/SS: -0.060111 ns (at least 0), ...matched[9]... to ...g_request[20].candidate_q[30]$_DFF_P_/D; 1685 of 30178 endpoints miss, by 43.63 ns in all
            fail setup/bist/SS: -0.060111 ns; 1678 of 30178 endpoints miss, by 43.54 ns in all
    PASS  ir           2 of 2 items passed, 1889 s     (1.048% on VDD, 0.866% on VSS)
    PASS  routing      5 of 5 items passed, 3837 s
    OPEN  clocks       22 of 26 items passed, 5150 s
            fail port_skew/func/SS/clk: 0.064256 ns (at most 0.04), port_core_reset$_DFF_P_/CLK at 0.1917, mean 0.256; 1 of 996 port registers over
            fail port_skew/func/TT/clk: 0.044365 ns (at most 0.04)   (the same in bist)
    figures: ... cell_area_um2=19493 wire_length_um=1.4868e+06 power_mw=163.34 period_ns=0.8 setup_slack_ns=-0.060111 hold_slack_ns=0.00172 ...
    SIGNOFF OPEN xbs (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, DRC (on the deck's 69 of 345 windows) and LVS among them. `--record`
renewed runs/signoff.csv. The project's own checks passed on the same build: route check, layout
check, skew (`reg_clk` 1.9 ps from the `clk` tree's mean insertion at SS and 7.4 ps at FF, as in
run 10: the second repair leaves the trees alone), the scan shift of all 16 chains, the reset check
on the RTL and on the final netlist, and the equivalence of the final netlist with the RTL through
the placed netlist (23 s and 10 s). Their failing cases (route, skew, equivalence) were run on this
build and failed as they must.

What is left: setup at SS (the request stage of the iteration, unchanged by this repair) and the
port skew of `port_core_reset`, both in signoff/pending. The hold repair's 1,405 buffers sit on
scan links of the shift mode that OpenROAD's parasitics put within 2 ps of the hold limit.
