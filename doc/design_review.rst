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
     - runs `permutation` and `workload` (pairs per slot)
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
     - runs `reg_reset` and `core_reset`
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
     - run `one_cell` (same-cycle case) at K = 2; at K = 1, the build of record, runs never overlap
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
