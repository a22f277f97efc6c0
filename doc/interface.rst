Oolite-XBS interface
====================

This document gives what is seen at the ports and registers of `xbs`, fully enough to verify the block from outside. How the block produces it is described in the specification (doc/plan.rst), whose slot and cycle terms are used here.

Ports
-----

==================  =====  ===  ==========  =============================================================
port                width  dir  clock       meaning
==================  =====  ===  ==========  =============================================================
clk                 1      in               core clock, 1.25 GHz
rst_n               1      in   async       core reset, active low, held low for at least four clk cycles
reg_clk             1      in               register port clock, 625 MHz, rising edges on every other rising edge of clk
reg_rst_n           1      in   async       register port reset, active low, held low for at least two reg_clk cycles
report_data         512    in   clk         report lanes, lane p in bits 16p+15..16p
grant_data          256    out  clk         grant lanes, lane p in bits 8p+7..8p
select_data         192    out  clk         select lanes, lane p in bits 6p+5..6p
slot_start          1      out  clk         high in phase 0 of every slot
sched_ready         1      out  clk         reports are accepted and grants are meaningful
s_axi_*             \      \    reg_clk     AXI4-Lite slave, 12-bit address, 32-bit data (signals below)
scan_in             16     in   clk         scan chain inputs (stitched in layout)
scan_out            16     out  clk         scan chain outputs (low in the RTL)
scan_en             1      in   clk         scan shift enable, also the clock gates' test enable
test_mode           1      in   static      clocks the register domain from clk for scan
==================  =====  ===  ==========  =============================================================

The AXI4-Lite signals are s_axi_awaddr (12), s_axi_awvalid, s_axi_awready, s_axi_wdata (32), s_axi_wstrb (4), s_axi_wvalid, s_axi_wready, s_axi_bresp (2), s_axi_bvalid, s_axi_bready, s_axi_araddr (12), s_axi_arvalid, s_axi_arready, s_axi_rdata (32), s_axi_rresp (2), s_axi_rvalid and s_axi_rready. There are no protection signals.

Lanes
~~~~~

================  ======  ============================================================
lane              bits    field
================  ======  ============================================================
report, 16 bits   15      valid
\                 14:10   output
\                 9:6     queue length, log-quantized (0 means an empty VOQ)
\                 5:0     head-packet length in cells (0 is taken as 1)
grant, 8 bits     7       valid
\                 6       first cell of the packet
\                 5       last cell of the packet
\                 4:0     output
select, 6 bits    5       valid
\                 4:0     input
================  ======  ============================================================

Lane p of each port belongs to fabric port p. An invalid grant or select lane is all zeros.

Slot behaviour
~~~~~~~~~~~~~~

- `slot_start` is high in one cycle of every 12, phase 0. The first phase 0 after the core reset is the first cycle after the reset ends (slot 0).
- Grant and select lanes change only in phase 0 and hold for the slot.
- A report counts for slot t when its valid bit is high, with `sched_ready` high, in a cycle of slot t. Its effect on the matching starts with the runs that read the weight matrix from phase 3 of slot t + 1.
- Only the first report of an input in one slot is taken. Further ones are dropped and counted in REPORTS_DROPPED.
- When a packet's first-cell grant for VOQ (i, o) is shown in slot T, reports for (i, o) presented in slots T - 1 and T are ignored and counted in REPORTS_IGNORED. The neighbor must report that VOQ again after slot T, also when it is empty.
- A pair that is granted stays locked for as many slots as the head-packet length that was last reported for its VOQ when the commit read it. The grant lane of the input shows first in the first slot and last in the last slot (both in a one-cell packet), and the select lane of the output shows the input in every slot of the lock.
- No input is granted two outputs, and no output selects two inputs, in one slot. A VOQ is not granted a new packet until it has been reported non-empty again after its last first-cell grant.
- A single VOQ is granted at most one new packet every four slots.
- The exact grants of every slot follow from the reports, the register writes and the algorithm of the specification, which the reference model implements.

`sched_ready`
~~~~~~~~~~~~~

`sched_ready` falls in the cycle after a core reset begins to act and after a BIST start is accepted. It rises at a phase 0: in slot 3 after a core reset (cycle 36 after the reset ends), and at the first phase 0 after BIST ends. While it is low, reports are ignored without being counted, and grant and select lanes are all zeros. When it rises, every VOQ is empty and unarmed, and the neighbor must abandon any packet in progress and report every non-empty VOQ again.

Port timing
~~~~~~~~~~~

All budgets count from the mean clock arrival at the registers.

========================  ====================================================================
port                      budget
========================  ====================================================================
report_data               input delay 360 ps against clk
grant_data                output delay 320 ps against clk
select_data               output delay 440 ps against clk (the crossbar is across the die)
slot_start, sched_ready   output delay 320 ps against clk
s_axi_*                   input and output delay 640 ps against reg_clk
scan_in, scan_out         2,500 ps against clk at 5 ns (half the shift period), 400 ps in `func` and `bist`
========================  ====================================================================

Pin order
~~~~~~~~~

Pins are placed on the south, north and west edges of the die, and the east edge has none. The link-layer neighbor meets the lanes on the south edge, where the pins of each port follow one another from the west in this order:

=====  ======  ===========  ====  ==============================================
order  field   port         bits  pins of lane p, from the west
=====  ======  ===========  ====  ==============================================
1      report  report_data  16    report_data[16p] up to report_data[16p+15]
2      grant   grant_data   8     grant_data[8p] up to grant_data[8p+7]
3      select  select_data  6     select_data[6p] up to select_data[6p+5]
=====  ======  ===========  ====  ==============================================

Port 0 is at the west end and the ports run eastward, with each port's 30 pins in the order of the table and every field running from bit 0 of its lane upward (the lane bits of the Lanes table). East of port 31 come `slot_start` and then `sched_ready`, the last pins of the edge.

The north edge holds the scan pins of chains 0 to 7 from the west, then `test_mode`, `scan_en`, `clk` and `rst_n` in that order in the middle of the edge, and then chains 8 to 15 in the same way. The `scan_in[c]` and `scan_out[c]` of a chain are placed side by side, `scan_in[c]` to the west, above the middle of the c-th sixteenth of the core.

The west edge holds, from the south and in a band above the SRAM rows, `reg_clk`, `reg_rst_n` and then the 106 `s_axi_*` pins. These are sorted as text by their full names, brackets included. The signals therefore come in the order s_axi_araddr, s_axi_arready, s_axi_arvalid, s_axi_awaddr, s_axi_awready, s_axi_awvalid, s_axi_bready, s_axi_bresp, s_axi_bvalid, s_axi_rdata, s_axi_rready, s_axi_rresp, s_axi_rvalid, s_axi_wdata, s_axi_wready, s_axi_wstrb and s_axi_wvalid, and within a bus the bits follow the text order of their numbers, so that s_axi_rdata runs 0, 10 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9.

West pins are on M4 and M6, alternating from the south end of the edge and starting on M6 with `reg_clk`. South pins alternate from the west end of the edge, starting on M7, and the south and north pins are on these layers:

=====  ==============================================================================================
layer  pins
=====  ==============================================================================================
M7     bit b of every lane field when b is even, `slot_start`, every `scan_in`, `scan_en` and `clk`
M5     bit b of every lane field when b is odd, `sched_ready`, every `scan_out`, `test_mode` and `rst_n`
=====  ==============================================================================================

Each pin sits on a track of its layer, so the pitch along an edge is uneven (0.18 um to 0.28 um between the lane pins of the south edge).

A pin-order table for chip integration is written from the final layout by flow/pin_table.tcl. It gives the edge, layer and coordinates of every signal pin, and the port, field and bit of every lane pin. The layout check (tests/check_layout.tcl) holds the layout and that table to the order above.

Registers
---------

The register port has 12-bit byte addresses and 32-bit registers. Address bits 1:0 are ignored. Byte strobes apply to every writable field. Reads of a register return zeros in its unused bits.

=======  =================  ======  ==========================================================
offset   name               access  contents
=======  =================  ======  ==========================================================
0x000    ID                 RO      0x5842_5300 plus SUBSCHEDULERS in bits 1:0
0x004    CTRL               RW      bit 0 ENABLE (reset 1); bit 1 BIST_START (write 1 to start, reads 0)
0x008    STATUS             RO      bit 0 READY, bit 1 DRAINED, bit 2 BIST_BUSY, bit 3 BIST_DONE, bit 4 INIT_BUSY
0x00C    BIST_FAIL          RO      bit m set when SRAM m failed the last BIST
0x010    STARVE_LIMIT       RW      bits 15:0, age in slots past which an armed VOQ is starved (reset 256, 0xFFFF turns the guard off)
0x014    THRESHOLDS_LO      RW      T1 in bits 3:0 to T8 in bits 31:28 (reset 0x8765_4321)
0x018    THRESHOLDS_HI      RW      T9 in bits 3:0 to T15 in bits 27:24 (reset 0x0FED_CBA9)
0x020    PAIRS_COMMITTED    RO      pairs kept by commit (first-cell grants)
0x024    PAIRS_DROPPED      RO      pairs dropped at the commit re-check
0x028    REPORTS_DROPPED    RO      second and later reports of an input in one slot
0x02C    REPORTS_IGNORED    RO      reports inside the ignored window
0x030    STARVED_MARKS      RO      scanner marks that find the entry not yet starved, one each time a VOQ becomes starved
0x040    VOQ_SELECT         RW      input in bits 4:0, output in bits 12:8 (reset 0)
0x044    VOQ_WORD_LO        RO      bits 31:0 of the SRAM word of the selected VOQ
0x048    VOQ_WORD_HI        RO      bits 45:32 of that word in bits 13:0
=======  =================  ======  ==========================================================

STATUS bits:

- READY equals `sched_ready`.
- DRAINED is set when every residual counter is zero, no pair waits between the re-check and the load of the counters, and no grant is shown in the current slot.
- BIST_BUSY is set from the accepted start to the end of the test.
- BIST_DONE is set at the end of a test and cleared by the next accepted start and by the core reset.
- INIT_BUSY is set during the zero fill after a core reset.

The five counters are 32 bits wide, wrap, and are cleared only by the core reset. Each counts an event at the `clk` edge after the one at which the event takes effect. Writes to read-only registers are ignored and answered OKAY.

Each read of VOQ_WORD_LO or VOQ_WORD_HI makes its own SRAM read at the next free scan position, within five slots. The SRAM word layout is given in the specification. A read of a VOQ whose word changes in the same slot returns the word before or after the change; which one is free.

Responses
~~~~~~~~~

===================================================================================================================================  ========
access                                                                                                                               response
===================================================================================================================================  ========
any mapped register, in the cases not listed below                                                                                   OKAY
an unmapped address (read data 0, nothing written)                                                                                   SLVERR
a write to CTRL while BIST_BUSY is set (nothing written)                                                                             SLVERR
a write of BIST_START = 1 unless ENABLE is already 0, DRAINED and READY are set, and the write leaves ENABLE at 0 (nothing written)  SLVERR
a read of VOQ_WORD_LO or VOQ_WORD_HI while READY is 0 (read data 0)                                                                  SLVERR
an access that was raised to the core before a core reset (read data 0)                                                              SLVERR
===================================================================================================================================  ========

A write of CTRL whose byte 0 strobe is low changes nothing and is answered OKAY.

Transfers
~~~~~~~~~

- The front end accepts one transfer at a time. While idle it holds awready, wready and arready high, and the three handshakes can complete in the same cycle or apart. Once either half of a write has been taken, arready is low until that write has ended. A write is executed once both its address and its data have been taken.
- When a read is taken in the same `reg_clk` cycle as a write or as either half of one, the write is executed first and the read returns the value after the write. The read of such a pair is raised to the core when the write has ended, at the edge at which a next transfer could be taken. A read and a write on one address otherwise take effect in the order of their handshakes.
- A write takes effect at the second `clk` edge after the `reg_clk` edge at which the front end has both its address and its data, except after a register port reset (Resets). The response follows at least four `clk` cycles after that edge. The next transfer is taken once the response has been accepted and the core has dropped its acknowledge.
- awready, wready and arready are registered on `reg_clk`. They are low while the register port is in reset or waiting after it, and in every `reg_clk` cycle that contains a `clk` cycle in which the core is in reset. Around a core reset whose first cycle begins at `clk` edge E1 and whose last cycle ends at `clk` edge E2, the readies are low from the `reg_clk` edge at E1, or from the `reg_clk` edge one `clk` cycle before E1 when E1 falls between two `reg_clk` edges, up to the first `reg_clk` edge at or after E2. No transfer is therefore taken while the core is in reset. A transfer whose acknowledge the front end sampled before the core reset cleared it ends with the core's own response (a read returns its data with OKAY, and a write is answered OKAY although the reset then undoes it). Any other transfer raised before the reset, such as one taken at the `reg_clk` edge at E1 or one `clk` cycle before it, is answered with SLVERR after the reset without being executed.

Resets
~~~~~~

==============================  ====================================================================================
event                           outcome
==============================  ====================================================================================
`rst_n` alone, in traffic       every lock, VOQ and counter is cleared, configuration returns to its reset values,
                                the SRAMs are zero-filled, `sched_ready` is low until slot 3; the AXI port stalls while
                                the core is in reset, and an access raised before the reset ends with SLVERR
`reg_rst_n` alone, in traffic   the AXI port forgets a read or half a write in progress. A write whose address and data
                                were both taken before the reset acts is still executed, without a response. The port
                                takes no transfer until the core has dropped its acknowledge. An indirect read that the
                                reset cut still waits for its scan position, and a transfer taken meanwhile is executed
                                after it, up to five slots later. Configuration, counters and scheduling are not
                                disturbed.
an access in the first cycle    taken by the handshake as soon as its ready is high, with the usual response
after either reset ends
==============================  ====================================================================================

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  =======================================================================
case                                                outcome
==================================================  =======================================================================
two reports of one input in one slot                the first presented is kept, the other dropped and counted
a report and a commit on one SRAM word              the ingest's read-modify-write (phases 0 to 2) comes first, the commit's
                                                    (phases 7 to 9) second, in every slot
a report and the scanner on one matrix entry        the report's write wins in that cycle; the scan marks it five slots later
a report that empties a VOQ that a run has claimed  the VOQ is disarmed and the pair is dropped at the re-check
a register write and read on one address            in the order of their handshakes, the write first when taken together
a BIST start during traffic                         refused with SLVERR unless ENABLE is 0 and every lock has drained
a write of ENABLE during BIST                       refused with SLVERR
an indirect read during initialization or BIST      SLVERR
accesses during either reset                        not taken (ready outputs low)
==================================================  =======================================================================
