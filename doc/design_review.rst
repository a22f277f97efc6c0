Oolite-XBS design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan, each working concrete cases through it. A second reading of the plan added cases S1 to S5. Every case below held for the plan as it then stood, and the plan was changed. The last column names the testbench run (tb/xbs_tb.sv, by its plusarg) or the flow measurement that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - At K = 2 two overlapping runs both accept VOQ (3,7) with one one-cell packet. Weights were cleared only at the first run's commit, so the second run committed the packet again.
     - Every accept claims its VOQ, and every other run masks claimed VOQs from the next iteration on until the claim is committed or dropped.
     - run `one_cell`; the model counts double service as an error
   * - R2
     - high
     - Commit disarmed the VOQ and only the end of the lock re-armed it, so a backlogged VOQ of one-cell packets cost L + K + 2 slots a packet (6.4 pairs per slot at K = 2).
     - A report presented after the first-cell slot re-arms the VOQ while the pair is still locked. The specification states the bound: one packet every four slots on one VOQ.
     - runs `one_cell` (its permutation part) and `workload` (pairs per slot)
   * - R3
     - high
     - A report presented in the last slot of a lock, or in the commit slot, still showed the packet in service, and armed an empty VOQ after the lock.
     - The packet leaves the neighbor's VOQ at its first-cell grant. Reports presented in that slot and the one before are ignored, and the neighbor reports the VOQ once more after it.
     - run `ignored_window`
   * - R4
     - high
     - The scanner flagged a VOQ just served (its word still said queued, or a scan read the stamp between the commit's read and write), and a VOQ idle for thousands of slots as soon as it was armed.
     - The scanner marks only armed, unclaimed VOQs. Phase 8 is idle. The ingest restarts the stamp when it arms an empty VOQ. Each word is scanned every five slots.
     - run `starvation`
   * - R5
     - high
     - A core reset in mid-packet cleared the locks without telling the neighbor, which never saw the last-cell grant. An indirect read taken during the core reset never answered.
     - `sched_ready` is low through the core reset, the zero fill and BIST, and the neighbor re-reports when it rises. The register port takes no transfer while the core is in reset.
     - run `core_reset`
   * - R6
     - high
     - BIST started after a disable wiped a 63-cell lock in mid-packet. ENABLE written during BIST let commit read a March background as a head length.
     - BIST starts only with ENABLE at 0 and every lock drained (STATUS.DRAINED), and is refused with SLVERR otherwise. CTRL writes are refused during BIST.
     - runs `bist_fail` (refused cases) and `bist_pass`
   * - R7
     - high
     - A start bit left at 1 fired BIST after a reset of one domain alone, and a one-cycle core event was lost between `reg_clk` edges.
     - Configuration, counters and BIST control live in the core domain. Accesses cross by a four-phase handshake of levels, and each side waits to see the other idle after its own reset.
     - run `core_reset` (core resets, then register-port resets)
   * - R8
     - high
     - A row of 16 facing pairs with 12 um channels is 193.3 um wide, wider than a 60% core at 1.6:1.
     - The channel is derived from the frozen outline as (W - 97.3 - margins) / 8. Only pin escapes, collar multiplexers and hold padding sit in it.
     - floorplan check script and the placed picture
   * - R9
     - medium
     - Sizing the outline from the synthesized netlist left out the scan swap (about 1,170 um2) and the SRAM hold padding (about 490 um2), so placement started near 67%.
     - The outline counts every flip-flop as its scan twin and budgets the hold padding.
     - floorplan check script (utilization)
   * - R10
     - medium
     - The `clk` tree (about 300 ps) and the short `reg_clk` tree (about 100 ps) differ by 200 ps, which the synchronous crossings lose.
     - The `reg_clk` tree is built to the mean insertion delay of the `clk` tree within 30 ps.
     - clock skew script after the clock tree
   * - S1
     - high
     - All runs accept in the same cycle, since every run starts at phase 6. At K = 2 the runs for slots 12 and 13 both accept VOQ (3,7), holding one one-cell packet, in phase 9. The claim masks only from the next cycle, so both commit and the second grant goes to an empty VOQ.
     - An accept is dropped when a run with an earlier target slot accepts the same VOQ in the same cycle. The commit re-check also drops a pair whose VOQ is no longer armed.
     - run `one_cell` (same-cycle case) at K = 2 in `make bench_k2`; at K = 1, the build of record, runs never overlap
   * - S2
     - high
     - The ignore window compared 16-bit slot stamps. A VOQ served in slot 100 and idle for 65,534 slots was reported in slot 98 after the wrap, and the report was taken as stale, so the packet waited.
     - The window uses no slot numbers. Each input keeps the outputs of its first-cell grants of the last two slots, and only a report for one of those outputs is ignored.
     - long run `stamp_wrap` (make target, outside the sign-off runs because of its length)
   * - S3
     - high
     - Heavy VOQs that are starved too always beat a light starved VOQ, because the arbiters compared the starved flag and then the weight, so the light VOQ was never served.
     - Every starved VOQ takes the same top key (31), and round-robin chooses among them.
     - run `starvation` (light VOQ behind heavy starved ones)
   * - S4
     - high
     - A core reset during an AXI read left the front end's request high and the core waiting to see it low, so the port hung. An access arriving during the core reset was accepted.
     - The front end holds its ready outputs low while the core is in reset. After its reset the core answers a request that is already high with SLVERR, without executing it.
     - run `core_reset` (read in flight, access during reset)
   * - S5
     - high
     - Scan capture (`test_mode` 1, `scan_en` 0) was timed in no mode, although the register domain is then clocked from the `clk` pin through the multiplexer, so a short handshake path could break hold only in capture.
     - A fourth constraint set, `capture`, times capture at 5 ns at the slow and fast corners.
     - `capture` mode of the timing sign-off; its constraints pass the early sign-off, and its slack is closed after the clock tree

Third reading
-------------

The sections changed since the second reading (the claim registers in Claims, the look-ahead register in Resets with the readies of the interface's Transfers, and the registered bound of the Starvation guard) were read by a reviewer who had only the requirements and the specification. Edges of `clk` are numbered, `reg_clk` edges fall on the even ones, and cycle n begins at edge n. T2 and T5 did not hold as the sections were written and T6 was ambiguous. The specification was changed for all three, as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - none
     - Core reset with E1 on a `reg_clk` edge. `rst_n` falls between edges 8 and 9, the synchronizer's stages are set at 9 and 10, the look-ahead register at 11 and the reset register at 12, so E1 = 12 and the reset acts at 13. At edge 12 the look-ahead register shows cycle 12 in reset and the readies fall. A read taken at 12 is raised, the core's request register is reset at 13, and the read is answered with SLVERR after the reset. Holds.
     - None needed.
     - run `core_reset` (read at the fall, E1 on a `reg_clk` edge)
   * - T2
     - medium
     - Core reset with E1 between `reg_clk` edges. `rst_n` falls between edges 9 and 10, so E1 = 13 and the interface requires the readies to fall at 12. At edge 12 the look-ahead register holds the reset of cycle 12 alone, which is clear, and only the synchronizer's second stage (set at 11) shows cycle 13 in reset. A front end built as Resets describes it keeps the readies high in cycles 12 and 13 and takes a transfer at edge 14, inside the reset. Does not hold as written in the plan. The interface is right. A transfer taken at 12 is executed in cycle 13, undone by the reset at 14 and answered with SLVERR after it, as the Responses table gives, but the Transfers bullet names only a transfer taken at E1.
     - Resets now has the front end read the look-ahead register and the synchronizer's output at each `reg_clk` edge, one for each `clk` cycle of the `reg_clk` cycle that begins, as the RTL does. The Transfers bullet names the transfer taken one `clk` cycle before E1.
     - run `core_reset` (write at the fall, E1 between `reg_clk` edges)
   * - T3
     - none
     - Write whose handshakes straddle the reset, E1 = 13. The address is taken at edge 10 and the data is held back, the readies are low from 12, and after an eight-cycle reset (E2 = 21) they rise at 22. The data is taken at 24 and the request is raised then with the address that the register domain kept. The request is not stale, so the write takes effect at 26 and is answered with OKAY. Holds.
     - None needed.
     - not covered by a run
   * - T4
     - none
     - Access in the first `reg_clk` cycle after the reset. With E2 = 21 or 22 the readies rise at 22, and an access presented in cycle 22 is taken at 24 and registered by the core at 25, after the cycle in which the core looks for a stale request. It is executed normally. A read returns the reset value and a write takes effect at 26. Holds.
     - None needed.
     - run `core_reset` (read after the reset with E1 on a `reg_clk` edge, write after it with E1 between)
   * - T5
     - medium
     - Read in flight across the reset. A read is taken at edge 10, registered by the core at 11 and acknowledged with its data at 12. The front end samples the acknowledge at 14 and responds from 16. With E1 = 13 or 14 the reset clears the acknowledge after it was sampled and clears the core's response registers before 16. The plan then gives a response at 16, inside the reset, with data 0 and a response code that it does not state. The interface (Responses and Resets) gives SLVERR for every access raised before the reset, and run `core_reset` expects OKAY with the value from before the reset. A write in flight gets a response in the same way for a write that the reset has undone. With E1 of 12 or less the acknowledge is cleared before it is sampled and the read ends in SLVERR as stated. Does not hold.
     - Resets and Transfers now state that the core's response registers have no reset, that a transfer whose acknowledge the front end sampled before the reset cleared it ends with the core's own response (OKAY, and for a write although the reset undoes it), and that SLVERR answers every other transfer raised before the reset.
     - run `core_reset` (read before the fall, E1 between `reg_clk` edges, E1 = 13 and seven reset cycles), which checks for OKAY, an outcome that the specification does not give
   * - T6
     - low
     - One-cycle core reset. `rst_n` is low across edge 10 alone, so the second stage is set at 11, the look-ahead register at 12 and the reset register at 13. E1 = 13 and E2 = 14, every core register takes its reset value at 14, and cycle 0 begins there. The readies are low in cycles 12 and 13 only, which needs the second stage as in T2. Low across edge 9 alone, `rst_n` gives E1 = 12, E2 = 13 and readies low from 12 to 14. A read taken at 10 meets T5 and also a stale answer from the core, registered at 15 or 16 as "waits one cycle" is read, so the response that the front end takes at 16 can be either. Holds for the readies once T2 is fixed, and is ambiguous for that read.
     - `rst_n` must now stay low for at least four `clk` cycles (the port table of the interface and Resets in the plan), so a one-cycle reset lies outside the specification. The RTL's own assertions of the sub-scheduler were seen to fire after a one- and a two-cycle reset.
     - not covered by a run (the shortest reset of run `core_reset` is four cycles)
   * - T7
     - none
     - K = 1. The run of slot 10 (target 12) has its C0s in phases 6 and 10 of slot 10 and phase 2 of slot 11, and accepts (3,7) at the end of phase 5 of slot 11. In phase 6 the next run (target 13) decodes its registers in place and masks (3,7), while input 3 and output 7 stay open because the new run's matching is empty. The commit register claims (3,7) in phases 7 and 8, no C0 falls there, and the entry is disarmed at the end of phase 8 before the C0 of phase 10. One first-cell grant in slot 12. Holds.
     - None needed.
     - run `one_cell` (the matching awaiting commit at phase 6 of slot 25, and hot one-cell VOQs)
   * - T8
     - none
     - K = 2. Sub-scheduler 1 starts at phase 6 of slot 9 (target 12) and sub-scheduler 0 at phase 6 of slot 10 (target 13), and both accept (3,7) at the end of phase 5 of slot 11, in the final iteration of one and the third of the other. The accept for slot 13 is dropped. At the C0 of phase 6 sub-scheduler 0 sees (3,7) in the register loaded at the end of phase 5 with the next state of the other matching, and the new run of sub-scheduler 1 (target 14) decodes its own registers. The commit register takes (3,7) at the end of phase 6 and it is disarmed at the end of phase 8. One grant in slot 12. At K = 3 the third run is masked alike. Holds.
     - None needed.
     - run `one_cell` at K = 2 in `make bench_k2`, in which both runs accept (3,7) in phase 9 of slot 10 and the run for slot 13 drops it
   * - T9
     - none
     - STARVE_LIMIT write in the cycle before an age test. The write is taken at edge 100, registered at 101 and executed in cycle 101, and the limit changes at 102. The bound is loaded at 102 from the next limit, so the age test of cycle 102 uses the new limit and that of cycle 101 the old one. Holds.
     - None needed.
     - run `starvation` (STARVE_LIMIT from 2 to 3 between two age tests at age 3)
   * - T10
     - none
     - Slot change before an age test. In phase 11 of slot 41 (m = 1) the scanner reads word 13, and the test in phase 0 of slot 42 uses the bound loaded at the end of phase 11 from the next slot number, 42. With stamp 37 and STARVE_LIMIT 4 the age is 5, and the entry is marked in phase 1 when it is armed and unclaimed in phases 0 and 1. Holds.
     - None needed.
     - run `starvation` (stamp a, STARVE_LIMIT 4, tested in phase 0 of slot a + 5)

Fourth reading
--------------

Two faults of the matching were found with legal traffic at SUBSCHEDULERS = 1 and 3, and the reference model had them too (U1, U2). The specification changed in Matching (Masks, Round-robin pointers) and in the Starvation guard, and the changed sections were read by a reviewer who had only the requirements and the specification and who worked U1 and U2 through them before hunting for new faults. U3 to U5 are that reviewer's findings, and the specification was changed for each. The masks of U3 replace the claim masks that T7 and T8 describe.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - high
     - K = 1, STARVE_LIMIT 0xFFFF. Inputs 2 and 11 each keep a backlog of 6-cell packets for output 30. Input 2 wins in slot 6, and in slot 5 the run for slot 7 reads the residual counters before that commit loads them, accepts (11,30), moves the grant pointer of 30 to 12 and is dropped at the re-check. From pointer 12 input 2 wins again in slot 12, and so on, so input 11 is never served. One input with equal VOQs to two idle outputs serves one of them alike.
     - One set of pointers serves every sub-scheduler, and it moves only at the commit, one past each kept pair.
     - run `ties` (two and four inputs on one output, one input to two and four outputs, at STARVE_LIMIT 0xFFFF and 256), at K = 1 and in `make bench_k2` and `make bench_k3`
   * - U2
     - high
     - STARVE_LIMIT 256. VOQ (5,9) holds a one-cell packet at a time, input 5 has backlogged VOQs to the 31 other outputs, every other input one to output 9, with packets of 1 to 32 cells. (5,9) is marked starved and keeps key 31, but input 5 and output 9 come free in different slots and each is matched again at once, so (5,9) is served 0 to 2 times in 10,000 slots.
     - The guard reserves the input and output of one starved VOQ at a time, passed in a fixed circular order, and the specification states the bounds.
     - run `starved_voq` (STARVE_LIMIT 256 with 1 to 32 cells, STARVE_LIMIT 0 with 1 to 8 cells), at K = 1 and in `make bench_k2` and `make bench_k3`
   * - U3
     - high
     - K = 1, STARVE_LIMIT 0xFFFF, inputs 3, 8 and 13 with 2-cell packets on output 30. The run for slot 7 accepts (8,30) at its first C0, reading the counters before the commit of (3,30) for slot 6, and the pair is dropped in slot 6. At phase 6 of slot 6 the next run still sees (8,30) claimed, so 13 wins. Grants run 3, 13, 3, 13 and input 8 is never served although the pointers move only at the commit. At K = 2 and 3 two of four inputs with 3-cell packets are never served.
     - Every uncommitted pair masks its input and output in every run, the final matching awaiting commit included, and accepts of one cycle are resolved by target slot per input and per output. The re-check then drops a pair only when ENABLE was cleared or the VOQ was emptied.
     - run `ties` (three inputs with 2-cell packets on one output, and the grant-order check of the other cases at K = 1 to 3)
   * - U4
     - low
     - A VOQ marked while another holds the reservation waits for that holder first. (19,9) is marked in slot 5321 while (18,9) holds it, and is granted in slot 5364, 43 slots after the mark with no other starved VOQ, against a stated (S + 1)(L + 2K + 7) = 41.
     - The bound counts the holder at the mark: (S + 2)(L + 2K + 7).
     - run `starved_voq` (checks every wait against the bound)
   * - U5
     - low
     - STARVE_LIMIT 0xFFFE. Each word is tested every five slots, so the one to four slots in which the age exceeds a limit above 0xFFFA can all be passed over, and the mark comes up to 2^16 slots later than stated.
     - The bounds are stated for STARVE_LIMIT up to 0xFFFA, and the specification says what happens above.
     - not covered by a run
