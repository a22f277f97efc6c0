Oolite-XBS scan
===============

Every flip-flop of `xbs` is a scan flip-flop on one of 16 chains, and the chains shift on `clk`. The ASAP7 scan flip-flops (`SDFHx*`) have a QN output only, so each stage of a chain inverts the bit that it passes on. The chains are stitched in the layout, and a description of them is written from the placed layout for chip integration.

Modes
-----

In both test modes `test_mode` is held at 1, which clocks the register domain from `clk` through the clock multiplexer, and the clock gates pass every edge while `scan_en` is 1. Both values are set by case analysis in the modes' constraints (constraints/shift.sdc and constraints/capture.sdc), and the description repeats them.

=======  =========  =======  ===========  ========================================================
mode     test_mode  scan_en  clock        use
=======  =========  =======  ===========  ========================================================
shift    1          1        clk, 5 ns    every chain moves one position from scan_in to scan_out
capture  1          0        clk          every flip-flop takes its D input once
=======  =========  =======  ===========  ========================================================

Ports
-----

=============  =====  ===  ==================================================================
port           width  dir  meaning
=============  =====  ===  ==================================================================
scan_in        16     in   chain c starts at scan_in[c]
scan_out       16     out  chain c ends at scan_out[c], through the port buffer
scan_en        1      in   shift when 1, capture when 0
test_mode      1      in   1 in both test modes
clk            1      in   shift and capture clock
=============  =====  ===  ==================================================================

The pins of chain c stand side by side on the north edge, above the middle of the c-th sixteenth of the core. `reg_clk` is not used while `test_mode` is 1.

Chains
------

The scan stage (flow/scan.tcl) replaces every `DFFHQNx*` and `DFFLQNx*` with the `SDFHx*` or `SDFLx*` of the same size and threshold flavor, and connects SE to `scan_en`. The placement stage stitches the chains after the first global placement (flow/chains.tcl). The flip-flops are sorted by x and cut into 16 equal shares, so the chain lengths differ by one flip-flop at most, well within the 10% of the mean that the layout check allows. Each share runs down its left half and up its right half, and its chain starts at scan_in[c].

A chain ends on a flip-flop that the core reset holds at a known value, so that `scan_out` is known from the first cycle after reset with `scan_en` at 0. Of those, the one nearest the scan_out[c] pin is moved to the end of the chain, and its QN drives the port buffer of scan_out[c]. Synthesis ties the scan outputs low, and those tie cells are removed when the chains are connected.

The flip-flops that reset holds at a known value are found in the scan stage by a three-valued run of the netlist. Both reset pins, `test_mode` and `scan_en` are held at 0, and every other input and every SRAM output is unknown. Each cell output is evaluated from its Liberty function with an unknown input spreading as in the kit's gate models, a register behind a clock gate keeps its value when the gate is off, and the run stops when no register changes between known and unknown. Only the flip-flops that are known by the cycle in which most registers become known are marked. A register that becomes known later is computed from registers with a reset value, and a short reset can leave it unknown. A flip-flop whose D input comes from a port through buffers is never marked, so no chain ends on a synchronizer's first stage. The result is kept on each flip-flop as the database property `known_in_reset`.

Repair may later put buffers, hold buffers or inverters on a chain. The description is therefore traced from the placed layout and not taken from the stitching order. The stitching order is kept in `scan_chains.tsv` in the build folder.

Description file
----------------

`make scan-description` traces every chain in the placed layout (tests/scan_description.tcl) and writes `xbs.scan` in the build folder. It fails when a chain forks, stops, or ends at another port than its own scan_out. The file is plain text with one item on each line and fields separated by spaces. Lines come in the order of the table, and the flop lines of each chain follow its chain line in shift order.

=========  ======================================================  ==============================================
line       fields                                                  example
=========  ======================================================  ==============================================
design     name of the block                                       `design xbs`
clock      shift clock port and period in ns, from shift.sdc       `clock clk 5.000`
mode       mode, then each test control with its value             `mode shift scan_en 1 test_mode 1`
chain      chain, scan input port, scan output port, length,       `chain 0 scan_in[0] scan_out[0] 853 1`
           inverted
flop       chain, position, inverted, cell, instance               `flop 0 1 1 SDFHx1_ASAP7_75t_R u_sched.u_matrix.g_row[2].weight_q[53]$_SDFFE_PP0P_`
=========  ======================================================  ==============================================

Position 0 is the flip-flop next to scan_in. The instance is the flat name in the placed netlist without Verilog escapes.

A flip-flop's value is the value that it takes from D in capture, which is the complement of its QN. The inverted field of a flop line is 1 when the flip-flop holds the complement of the bit applied at scan_in, and the inverted field of a chain line is 1 when scan_out shows the complement of the bit applied at scan_in. With no inverter on a chain, the flop at position k is inverted when k is odd, and the chain is inverted when its length is odd.

For a chain of length L, counting shift edges from 1:

- After L shift edges the flip-flop at position k holds the bit applied before edge L - k, complemented when its inverted field is 1.
- After a capture, the value of the flip-flop at position k is shown at scan_out after L - 1 - k shift edges, complemented when its inverted field and the chain's differ.

Checks
------

=====================  ============================================================================================
target                 check
=====================  ============================================================================================
scan-description       every chain traced from scan_in[c] to scan_out[c] in the placed layout
scan-check             a shift through all 16 chains of the placed netlist, in four states with the kit's cell models,
                       against the description
scan-check-case        each case in tests/cases/scan moves one scan input in a copy of the netlist and must fail
                       scan-check on that chain alone
check                  every flip-flop on one chain, lengths within 10%, no chain ending on a first stage
reset-check-netlist    every output, `scan_out` included, known from cycle 0 for 480 cycles after reset
=====================  ============================================================================================

The shift check (tests/scan_shift.sv) reads the chains, the shift clock and the shift mode from the description and drives `scan_en` and `test_mode` from it. Each chain is given four segments of the longest length plus 32 bits: an 11-bit maximal-length sequence started at the chain's own phase, its complement, a walking one and a walking zero. Any 11 bits of the sequence in a row give their position away, and no two chains carry the same bits. Every bit must reach scan_out exactly the chain's length later with the chain's inversion, and an unknown bit counts as wrong. Every flip-flop of the description is also read by its name in the netlist after 11 edges in a row of the sequence and of its complement, and must hold the bit that its position and inverted field give. A chain that is shorter, longer, crossed with another one or listed in another order therefore fails. The check reports, for each chain, the length and inversion at which 32 bits of the sequence come out whole, and passes only with the line `16 passed, 0 failed`.

A case file holds the arguments of tests/scan_case.py, which moves the scan input of one flip-flop to the net that feeds another, in a copy of the netlist. `skipped_flop` takes one flip-flop out of chain 5, which shortens it by one flip-flop and reverses its inversion. `crossed_chains` feeds part of chain 9 from chain 10, which keeps its length.

`SCAN_CHECK_NETLIST` points the shift check at another netlist, which must carry the same instance names. It is checked against the description of the build folder in `RESULTS`.
