Oolite-XBS memory BIST
======================

The 32 SRAMs of `xbs` are tested by a March C- built-in self-test, which is started and read over the register port. It is specified in Oolite-XBS specification, BIST, and made by rtl/xbs_bist.sv, rtl/xbs_sram_collar.sv, rtl/xbs_csr.sv and rtl/xbs.sv. The register map is given in Oolite-XBS interface, Registers, and only the fields that BIST uses are named here. Cycles are `clk` cycles of 0.8 ns.

Memories and collars
--------------------

================  =================================================================================================
item              value
================  =================================================================================================
macro             `fakeram_32x46`, single port, 32 words of 46 bits (pins clk, ce_in, we_in, addr_in, wd_in, rd_out)
count             32, one per input port p = 0 to 31, with word o of SRAM p holding VOQ (p, o)
RTL instance      `g_port[p].u_collar.u_sram.u_macro` (collar `xbs_sram_collar`, wrapper `xbs_sram`)
netlist instance  one flat cell `\g_port[p].u_collar.u_sram.u_macro` of master `fakeram_32x46` per port, 32 in all
controller        `u_bist` (`xbs_bist`), one for all 32 SRAMs, with flat cells `\u_bist.*`
collar state      flat cells `\g_port[p].u_collar.fail...` (failure bit) and `\g_port[p].u_collar.expected[1:0]...`
select buffer     `u_collar_select.u_buffer`, BUFx4_ASAP7_75t_R in the RTL and synthesized netlist, BUFx2_ASAP7_75t_R in the final netlist
================  =================================================================================================

Each collar is a single level of 2:1 multiplexers on the SRAM's chip enable, write enable, address (5 bits) and write data (46 bits), which makes 53 inputs per SRAM and 1,696 in all. Select 0 gives these inputs to the scheduler's lane p, and select 1 gives them to the controller. The read data is not multiplexed. `rd_out` goes straight to lane p, to the indirect read path and to the collar's comparator.

The select of all 32 collars is one net, `bist_busy` buffered by `u_collar_select` (`xbs_test_buffer`). A fixed cell is used for the buffer so that the constraints can name its output pin. The constraints hold `u_collar_select.u_buffer/Y` at 0 in mode `func` and at 1 in mode `bist` with `set_case_analysis` (constraints/at_speed.sdc, sourced by constraints/func.sdc and constraints/bist.sdc), with `test_mode` and `scan_en` at 0 in both. The `shift` and `capture` constraints leave it free.

In mission mode the multiplexer lies on the address, control and write-data side of every SRAM access:

=========================  ===================================================  ====================================================
access                     through the multiplexer                              from `rd_out` without the collar
=========================  ===================================================  ====================================================
ingest read-modify-write   phase 0 read (address from the report's output) and  old word into the lane's word register at the end
                           phase 2 write of the new word                        of phase 1
commit                     phase 7 read and phase 9 write                       head length (bits 9:4) in phase 8
=========================  ===================================================  ====================================================

The zero fill, the starvation scan and the indirect VOQ reads use the same scheduler leg.

Algorithm
---------

The controller runs March C- on all 32 SRAMs in parallel, one operation a cycle, with the same address and data broadcast to every collar. It runs first with background B1 and then with B2. Ascending is address 0 to 31, and descending is 31 to 0. The specification allows any order for M0 and M5, and the RTL runs both ascending.

=======  ==========  ============  ===================
element  order       per word      cycles a background
=======  ==========  ============  ===================
M0       ascending   w B           32
M1       ascending   r B, w ~B     64
M2       ascending   r ~B, w B     64
M3       descending  r B, w ~B     64
M4       descending  r ~B, w B     64
M5       ascending   r B           32
=======  ==========  ============  ===================

==========  ================  ================  ======================================================================
background  B                 ~B                purpose
==========  ================  ================  ======================================================================
B1          0x2AAA_AAAA_AAAA  0x1555_5555_5555  alternate bits (odd bits set in B), so that neighbouring bits of a word hold opposite values
B2          0x0000_0000_0000  0x3FFF_FFFF_FFFF  solid, run last so that every word ends at zero, the state that the zero fill gives
==========  ================  ================  ======================================================================

Each word sees 10 operations a background (5 writes and 5 reads), 20 in the test. Both backgrounds are a 2-bit pattern repeated 23 times, and the controller sends each collar only the 2 pattern bits. Each collar registers the pattern of a read in its own copy (`expected`) and compares all 46 bits of `rd_out` with it in the cycle after the read. The copy is kept in the collar to avoid a controller register that fans out to 32 comparators in the read-data cycle. A mismatch sets the collar's sticky `fail` bit, which is cleared only by the first cycle of the next test and by the core reset. No address, bit or element is recorded.

In the table below, E0 is the `clk` edge that ends the cycle in which the start is executed.

==============  =============================================================================================
cycle after E0  event
==============  =============================================================================================
1               BIST_BUSY set from E0, with the failure bits cleared and `sched_ready` falling at the end of the cycle
2 to 641        640 SRAM operations, one a cycle
642             compare of the last M5 read, with BIST_DONE set and BIST_BUSY cleared at the end (edge E0 + 642)
==============  =============================================================================================

BIST takes 642 cycles (513.6 ns) against the requirement of 2,000 cycles. In the RTL each background takes 320 sequencer steps (32 + 4 x 64 + 32), and one cycle to clear and one last compare are added. The testbench checks the count. Its reference model holds BIST_CYCLES = 642 and predicts every STATUS read and `sched_ready` cycle by cycle, and every BIST run reads STATUS in the last of the 642 busy cycles and requires BIST_BUSY 1 and BIST_DONE 0 there.

Register sequence
-----------------

1. After a core reset, wait until STATUS (0x008) bit 0 READY is 1 (cycle 36, after the zero fill).
2. Write CTRL (0x004) = 0x0000_0000 with the byte 0 strobe set, which clears ENABLE. No new first-cell grant is made, and locks in progress run out.
3. Poll STATUS until bits 1:0 read 0b11, that is, until DRAINED and READY are both 1. DRAINED means that every residual counter is zero, no pair waits for its counters and no grant is shown.
4. Write CTRL = 0x0000_0002 with the byte 0 strobe set, which sets BIST_START and leaves ENABLE at 0. An OKAY response means that BIST has started. The write is answered SLVERR, and nothing is written, if BIST_BUSY is set, ENABLE is 1, DRAINED or READY is 0, or bit 0 of the write is 1. With the byte 0 strobe low the write does nothing and is answered OKAY, or SLVERR while BIST_BUSY is set.
5. Poll STATUS until bits 3:2 read 0b10 (BIST_BUSY 0 and BIST_DONE 1), which happens 642 cycles after the start. While BIST_BUSY is set, every CTRL write and every VOQ_WORD_LO or VOQ_WORD_HI read is answered SLVERR, and other reads are answered OKAY.
6. Read BIST_FAIL (0x00C). Bit m is set when SRAM m (`g_port[m]`) failed, and 0x0000_0000 is a pass. Read it only after BIST_DONE, because the bits are live during the test.
7. Poll STATUS until READY is 1. `sched_ready` rises at the first phase 0 after BIST_BUSY falls, 1 to 12 cycles later.
8. Write CTRL = 0x0000_0001 to resume scheduling. The neighbor must report every non-empty VOQ again.

The scheduler behaves as follows around the test.

======  =========================================================================================================
when    scheduler
======  =========================================================================================================
before  ENABLE 0 stops new matches, and DRAINED rises when the last lock has run out. `sched_ready` stays high.
during  `sched_ready` is low from edge E0 + 1. Reports are ignored, grants and selects are zero, and no scan is made. Whether the counters count the events of the cycle in which the start is executed and of the next is free. The weight matrix, the lanes and the two-slot histories are held cleared. Grant and accept pointers, configuration and counters are kept, and the slot count runs on.
after   Every word of a passing SRAM is zero. BIST_DONE stays set until the next accepted start or a core reset, and ENABLE stays 0 until it is written.
======  =========================================================================================================

Results and coverage
--------------------

BIST_FAIL bit m set means that at least one read of SRAM m returned a word that differed from the expected background in at least one bit. It points to SRAM m or to its BIST path (the collar's BIST leg, its read data, its comparator). The words of a failed SRAM are not known to be zero after the test. All bits are 0 after a core reset.

BIST does not cover the following.

============================  ==============================================================================================
not covered                   detail
============================  ==============================================================================================
collar mission leg            the scheduler's enable, write, address and write data into the multiplexer, and the select at 0
mission use of the read data  lane word register, head length, scanner stamp and indirect read path, beyond the macro's `rd_out`
other faults                  faults outside the March C- operations and the two backgrounds, such as retention faults (no pause is made) or coupling that needs other data in a word
BIST logic                    controller, comparators and `fail` bits, whose flip-flops are scan flip-flops left to scan test (Oolite-XBS scan)
mission timing                covered by static timing in mode `func` instead
============================  ==============================================================================================

Simulations
-----------

The SRAM model in simulation is tb/fakeram_32x46.sv, which is also sign-off's model of the macro. It powers up with random contents and finds its port from the instance path, in the RTL and in the flat netlists alike. Faults are planted with the `sram_fault_*` and `sram_disturb_*` plusargs, which the reference model reads too. The runs below are in the testbench (tb/xbs_tb.sv).

=============  ===========  ======================================================================================
run            BIST_FAIL    planted faults
=============  ===========  ======================================================================================
`bist_pass`    0x0000_0000  none
`bist_fail`    0x0000_0020  a cell stuck at 1 in SRAM 5, address 7, bit 3
`bist_faults`  0xFFFF_FFFF  a stuck-at cell in every SRAM m but 30, at address (20 + m) mod 32, bit (2 + m) mod 46, stuck at m mod 2, and a read-disturbed cell in SRAM 30, address 9, bit 40
=============  ===========  ======================================================================================

`bist_pass` runs BIST after traffic and requires at least 100 packets granted in 120 slots after the test. Before its checked BIST, `bist_fail` requires a start to be refused with ENABLE set, with a write that sets ENABLE and with locks held, and then starts a BIST once drained and requires CTRL writes to be refused while it runs. Each checked BIST follows steps 2 to 6 (polling DRAINED) and compares BIST_FAIL with the planted faults, then waits for READY and writes ENABLE 1.

In the sign-off of run 13 the bench check ran these three runs on the RTL, and 16 of 16 items passed. The gatesim check ran them on the synthesized and the final netlist, each from all ones and from three random start states, and 24 of 24 items passed, each reading "passes from seed1, seed2, seed3, ones".
