Oolite-XBS specification
========================

Oolite-XBS is the crossbar scheduler of a 32-port chassis fabric. Every slot of 12 core cycles (9.6 ns at 1.25 GHz) it sets the 32x32 crossbar for one 256-byte cell time. Matching is packet-mode iterative longest-queue-first: the queue-length (QL) metric with the iterative search (IS) heuristic and round-robin contention resolution, as described in "A Comparison of Input Queuing Cell Switch Architectures", Section IV (subsections A and B, and Table I for iLQF). Outputs grant the heaviest eligible request, inputs accept the heaviest grant, and round-robin pointers break ties. A matched pair stays locked until the last cell of its packet has crossed. A guard against starvation gives every VOQ that has waited past a set number of slots the top weight, and reserves the input and output of one such VOQ at a time until it is served.

The block is one flat level, `xbs`, in ASAP7. It holds 32 single-port SRAMs (`fakeram_32x46`), one per input, with one 46-bit word per output. Ports and registers are specified in the interface document (doc/interface.rst); this document describes how the block works, cycle by cycle, and how it is built.

Parameters
----------

=================  =======  ===========================================================
name               value    meaning
=================  =======  ===========================================================
`SUBSCHEDULERS`    1 to 3   number of sub-schedulers K; the design is built with K = 1
N                  32       ports (inputs and outputs)
slot               12       core cycles per slot
iterations         3K       iterations of one matching run
=================  =======  ===========================================================

Slot timing
-----------

A phase counter counts 0 to 11 and a 16-bit slot number counts slots, both from zero at the end of the core reset. The cycle in which the phase is 0 is marked by `slot_start`. Grants and selects change only on the clock edge that begins phase 0 and hold for the whole slot.

Every state change below happens at the clock edge that ends the named cycle ("at the end of phase p"). Logic that is said to act in phase p reads state as it stands during that cycle, so it sees a change made at the end of phase p - 1 but not one made at the end of phase p.

Each SRAM has one port, so every slot is divided among its users:

=========================  ==========================================================
phase                      SRAM use
=========================  ==========================================================
0                          ingest read
1                          starvation scan (position 7m + 0)
2                          ingest write
3, 4, 5, 6                 starvation scan (positions 7m + 1 to 7m + 4)
7                          commit read (head-packet length)
8                          idle, so that no scan reads a word between the commit's read and write
9                          commit write (stamp and served count)
10, 11                     starvation scan (positions 7m + 5, 7m + 6)
=========================  ==========================================================

Here m is the slot number modulo 5, kept in its own counter. Position 7m + x scans word 7m + x in every SRAM when it is below 32. Positions 32, 33 and 34 (m = 4, phases 6, 10 and 11) scan nothing and carry indirect register reads instead. Each word is therefore scanned exactly once every five slots, and register traffic never moves the scan.

The two read-modify-writes never overlap, so a commit always reads what an ingest wrote in the same slot.

Report contract
---------------

A report is a snapshot of one VOQ at the link-layer neighbor: a queue length of 0 means that the VOQ is empty. A report presented in slot t (the valid bit high at the port in a cycle of slot t) reflects every grant presented up to slot t - 1. A packet leaves the neighbor's VOQ at its first-cell grant. The neighbor sends at most one report per input per slot.

A report is accepted only while `sched_ready` is high in the cycle in which it is presented. It is held in its lane and ingested at phase 0 of slot t + 1. A second report from one input within one slot is dropped and counted (REPORTS_DROPPED). Of two reports in one slot the first one presented is kept.

After the first-cell grant of a packet on VOQ (i, o) in slot T, reports for (i, o) presented in slots T - 1 and T can still describe that packet. They are ignored and counted (REPORTS_IGNORED). Each input keeps, in flip-flops, the outputs of the first-cell grants that commit made for it in the last two slots, and the ingest of slot c ignores a report whose output equals one of them. The rule uses no slot numbers, so it has no wrap-around. After slot T the neighbor must report the VOQ once more, even when it is empty, and that report arms or clears it.

Reports presented in slot T - 2 or earlier are ingested before the commit in slot T - 1 and only change the weight of a VOQ that is still armed.

Ingest
------

Each of the 32 ingest lanes owns one SRAM and one row of the weight matrix. The lane registers its report port on every clock edge, with the valid bit masked by `sched_ready` as presented in that cycle. In phases 1 to 11 a registered report moves into the lane's hold register if that is empty, and is dropped otherwise. In phase 0 the ingested report is the one in the hold register if it is valid, and otherwise the one that arrived in the port register (presented in phase 11 of the previous slot); a report in the port register that finds the hold register full is dropped. The hold register is emptied at the end of phase 0.

The lane then runs a read-modify-write of word (i, o), where o is the report's output:

- phase 0: ignore check against the two-slot history, and SRAM read of word o;
- phase 1: the old word is registered;
- phase 2: the new word is written and the weight-matrix entry (i, o) is updated.

With q the reported queue length, w(q) the weight from the threshold table (below) as it stands in phase 2, and "armed" the state of matrix entry (i, o) in phase 2:

=========  ==========================  =====================================================================
case       weight-matrix entry         SRAM word
=========  ==========================  =====================================================================
q = 0      weight 0, starved 0         weight 0, head length and queue length from the report; stamp and served count kept
q > 0      weight w(q); starved kept   weight w(q), head length and queue length from the report; stamp set to the current
           if armed, else 0            slot if the VOQ was not armed (so that idle time never counts as waiting), else kept
=========  ==========================  =====================================================================

The threshold table holds 15 thresholds T1 to T15 of 4 bits. The weight of a non-zero queue length q is the number of thresholds that q reaches or passes (q >= Tk), but at least 1, so that a non-empty VOQ is always armed. The reset table (Tk = k) gives w(q) = q.

SRAM word
---------

Each SRAM word describes VOQ (i, o), at address o of SRAM i.

=========  ======  ==============================================================
bits       field   meaning
=========  ======  ==============================================================
3:0        weight  weight last written by the ingest (0 after a commit)
9:4        head    head-packet length in cells, as last reported (0 is taken as 1)
13:10      queue   queue length code, as last reported
29:14      stamp   slot of the last first-cell grant, or of the arming of an empty VOQ
45:30      served  packets served, wrapping
=========  ======  ==============================================================

After the core reset every word of every SRAM is written with zero before any report is accepted, because the memories power up with random contents. The zero fill writes address a of all 32 SRAMs in cycle a (a = 0 to 31).

Weight matrix
-------------

The matrix has 1,024 entries of a 4-bit weight and a starved flag, in flip-flops, because every iteration reads it whole. Row i is written only by lane i, commit and scanner i. A VOQ is armed while its weight is non-zero.

When several writers meet on one entry at one clock edge, commit's clear wins over the ingest's write, which wins over the scanner's mark.

The arbiters compare a 5-bit key: 31 for a starved VOQ, otherwise the weight. All starved VOQs therefore tie at the top and round-robin chooses among them, so a light starved VOQ is not held off by heavier ones that are starved too.

Matching
--------

Runs
~~~~

Sub-scheduler k (0 to K - 1) starts a run at phase 6 of every slot s with s mod K = k, counted by a modulo-K slot counter from the core reset. The run makes the matching for the target slot s + K + 1. It runs 3K iterations of four cycles, so it ends at phase 5 of slot s + K, and the sub-scheduler starts its next run in the following cycle. At K = 2 two runs are always in flight, and their iterations are aligned, because every run starts at phase 6.

Each run holds its matching as a matched output for each input (valid and 5 bits) and a matched flag for each output. Both are empty when the run starts.

Iteration
~~~~~~~~~

Iteration j of a run occupies the four cycles from 4j after the run's start (C0 to C3). With c the slot in which C0 falls and T the run's target slot, the distance is d = T - c (1 to K + 1).

C0, requests and grant candidates
  Pair (i, o) requests when ENABLE is set, entry (i, o) is armed, input i and output o are not matched in any run's matching (Masks, below), input i and output o are free at the target slot (their residual counters are below d), and the starvation guard reserves either both or neither of input i and output o. For each output the grant candidates are the requesting inputs whose key equals the largest key among its requests. Candidates and that largest key are registered.

C1, grant
  Each output grants the first candidate at or after its grant pointer, in circular order. The grant (valid, input, key) is registered.

C2, accept candidates
  For each input the accept candidates are the outputs that granted it with the largest key among those grants. They are registered.

C3, accept and mask update
  Each input accepts the first candidate at or after its accept pointer. An accept is dropped when a run with an earlier target slot accepts a pair with the same input or the same output in the same cycle. The kept accepts are written into the run's matching, which masks their inputs and outputs in every run from the next iteration on.

An iteration takes exactly four cycles, from the C0 that reads the matrix to the edge at which its accepts mask the next iteration.

Round-robin pointers
~~~~~~~~~~~~~~~~~~~~

One set of 32 grant pointers (one for each output) and 32 accept pointers (one for each input) serves every sub-scheduler. All are zero after the core reset and are kept through BIST. They move only at the commit: at the end of phase 8, for each kept pair (i, o), the grant pointer of o is set to i + 1 and the accept pointer of i to o + 1 (modulo 32), whichever iteration accepted the pair. C1 and C3 read the pointers as they stand in their cycle.

A pair that the re-check drops therefore moves no pointer, and an input or output that lost a tie only to such a pair keeps its turn.

Ties rotate. Take n VOQs of equal key on one output, each backlogged and alone on its input, or n VOQs of equal key on one input, each alone on its output. Their first-cell grants then follow the circular order of the pointer, one each in every n grants of that output or input, at every K. A pointer can pass over a contender that was matched elsewhere in the same slot. A VOQ that loses that way too often becomes starved and is served by the guard (Starvation guard).

Masks
~~~~~

Every pair that a run has accepted and that is not yet committed masks its input and its output in every run, from the next C0 until its commit. At the first C0 of a run the run's own registers still hold the final matching of the run just ended, whose commit loads the residual counters only at the end of phase 8, so those inputs and outputs stay masked too. In the next iteration the residual counters show them, and an input or output whose packet ends in time can be matched again. Accepts in one cycle are resolved by target slot as above. Overlapping runs therefore never match one VOQ twice, and a run never matches an input or output that an earlier commit will lock. A pair can still be dropped at the re-check when ENABLE was cleared or the VOQ was emptied in the meantime.

Each run registers its open masks in the cycle before C0 from the next state of every run's matching and of the free test, so that the requests start from flip-flops.

A VOQ is claimed while any run's matching holds it, or while the commit register holds it (phases 7 and 8). The starvation scanner does not mark a claimed VOQ.

Commit
------

A run's final matching stands in its matching registers during phase 6 of slot c = s + K. At the end of phase 6 it is copied into the commit register and the run's registers are cleared for the next run.

- Phase 7: for each input i with a pair (i, o), SRAM i reads word o, and the pair is re-checked. It is kept when ENABLE is set, entry (i, o) is still armed, and the residual counters of input i and output o are zero. The result is registered.
- Phase 8: the head length L is taken from the word (0 as 1). At the end of phase 8, for each kept pair, the residual counters of i and o are loaded with L, the lock registers with o and i, the first-cell flags are set, and matrix entry (i, o) is cleared (disarmed, not starved). The two-slot history of every input shifts, taking the kept output or nothing. The round-robin pointers move for the kept pairs. The commit register is cleared, which ends the claims.
- Phase 9: each kept pair's word is written with weight 0, stamp c + 1 (the slot of the first-cell grant) and the served count plus one. At the end of phase 9 PAIRS_COMMITTED counts the kept pairs and PAIRS_DROPPED the others.

Each lane writes the stamp from a register of its own beside its SRAM, which takes the next slot number at the end of phase 8 and so holds c + 1 in phase 9 and the slot number itself in phase 2. A second lane register takes that value when the slot counter steps and serves the scanner's age test, and the ingest's restamp choice is registered at the end of phase 1 for the write of phase 2. None of them changes a word or a mark: each equals the central value in every cycle that uses it, which the lane's assertions hold. They keep the slot counter and the matrix rows, which lie across the die, out of the cycles that end at an SRAM write port or at the age test.
- At the edge that begins phase 0 of slot c + 1 the output registers take the locks (below), six cycles after the final accept was registered.

Locks and ports
---------------

A residual counter (6 bits, one for each input and one for each output) holds the number of cells still to be granted from the next slot on. At the edge that begins each phase 0, for each input i with a non-zero counter, grant port i shows (valid, first, last, output) with "first" from the first-cell flag and "last" when the counter is 1, and the counter counts down. Select port o shows (valid, input) alike. Ports without a lock show all zeros. The first-cell flags are cleared at the same edge.

The free test of an iteration at distance d (counter below d) and of the re-check (counter zero) follow from this meaning of the counter.

Throughput
~~~~~~~~~~

One matching of up to 32 pairs is committed every slot at any K. A single backlogged VOQ with one-cell packets can be served at most once every four slots: first-cell grant in slot T, report in slot T + 1, ingest write at phase 2 of slot T + 2, and the first C0 after it that can still request belongs to the run for slot T + 4. Permutation traffic of one-cell packets therefore gives eight pairs per slot at K = 1 to 3, and longer packets fill the slots between.

Starvation guard
----------------

Scanner i reads word 7m + x of SRAM i at the scan positions above. In the next cycle it compares the age (the current slot number minus the stamp, modulo 2^16) with STARVE_LIMIT and registers the result, and in the cycle after that it marks entry (i, o) starved. The mark is made when the age exceeds STARVE_LIMIT and, in both of these cycles, the entry is armed and the VOQ is not claimed. The test is split over two cycles because the SRAM's read data arrives too late in its cycle for the matrix update. The bound of the age test is registered from the next slot number and the next STARVE_LIMIT, so the compare uses the values of its own cycle and starts from flip-flops. Marks therefore fall in phases 3, 5, 6, 7, 8, 0 and 1, never together with an ingest write, and a mark in phase 8 never meets a commit's clear, because the commit register claims its VOQ. A mark stays until the VOQ is disarmed.

A starved VOQ takes the top key and ties with every other starved VOQ. The key alone cannot serve it in packet mode, because a pair requests only when its input and its output are free at the same target slot, and each of them is matched again as soon as it is free. The guard therefore also reserves, for one starved VOQ at a time, its input and its output.

The reservation is a register (valid, input i*, output o*). While it is valid, a pair whose input is i* or whose output is o*, but not both, does not request. Input i* and output o* then finish the packets already committed or matched on them, stay free, and (i*, o*) is the only request that either of them sees, so it is granted and accepted in the first iteration that finds both free. Every other pair, starved or not, is matched as usual.

The reservation passes among the starved VOQs in a fixed circular order, output-major: VOQ (i, o) comes after (i - 1, o), and (0, o + 1) after (31, o). While the register is empty, a search looks at one output o in each cycle, as the starved flags stand in that cycle. It takes the first starved entry (i, o) with i at or above its start input, and the register holds that VOQ from the next edge. If there is none, the search moves on to output o + 1 with start input 0. The holder releases the reservation at the edge that ends the first cycle in which its entry is no longer starved (served, emptied by a report, or cleared by BIST), and the search goes on from (i* + 1, o*). The core reset empties the register and starts the search at (0, 0).

Bounds, with L the longest packet (head length) that the neighbor sends, at most 63 cells:

- A VOQ that takes the reservation in slot S gets its first-cell grant by slot S + L + 2K + 3. Its input and output each finish at most the packet in progress and one committed by a run already in flight when the reservation is taken, and the first run that finds both free matches the pair.
- A VOQ that is starved takes the reservation before the search passes its place again. Before it, the VOQ that holds the reservation at its mark and at most each other VOQ starved in the meantime take it once. With S such other VOQs, each holding it for at most L + 2K + 3 slots and the search taking at most three slots between holders, the VOQ is served within (S + 2)(L + 2K + 7) slots of its mark.
- A VOQ is marked within STARVE_LIMIT + 6 slots of its stamp (the slot of its last first-cell grant or of its arming), so an armed VOQ gets a first-cell grant within STARVE_LIMIT + 6 + (S + 2)(L + 2K + 7) slots of its stamp.

These bounds hold for STARVE_LIMIT from 0 to 0xFFFA. Each word is tested every five slots, so with a limit from 0xFFFB to 0xFFFE the test can pass over the one to four slots in which the age exceeds the limit before it wraps, and the mark can come up to 2^16 slots later. STARVE_LIMIT 0xFFFF turns the guard off. Once made, a mark stays until the VOQ is disarmed, however long it then waits.

`sched_ready` and initialization
--------------------------------

`sched_ready` is low through the core reset, the zero fill and BIST. It rises at the edge that begins the first phase 0 after the zero fill or BIST has ended: after a core reset that is phase 0 of slot 3 (cycle 36). While it is low, reports are not accepted, the lanes hold nothing, the scanners do not run, and grants and selects are invalid. When it rises, the neighbor abandons any packet in progress and reports every non-empty VOQ again.

BIST
----

One controller tests all 32 SRAMs in parallel with March C- and two data backgrounds: first 0x2AAA_AAAA_AAAA (alternate bits), then all zeros, so that every word ends at zero. Each background runs the six elements {any(w B); up(r B, w ~B); up(r ~B, w B); down(r B, w ~B); down(r ~B, w B); any(r B)}, one SRAM operation a cycle, 320 cycles a background and 640 for the test. Each collar compares its SRAM's read data with the expected word in the cycle after the read and sets its failure bit on a mismatch.

BIST takes exactly 642 cycles: `bist_busy` rises at the edge at which the start is executed, stays high for 642 cycles (one to clear the failure bits, 640 SRAM operations and one last compare), and `sched_ready` falls one edge after `bist_busy` rises.

BIST is started by a register write, which is accepted only while ENABLE is already 0, every lock has drained (STATUS.DRAINED), and `sched_ready` is high. Otherwise the write is refused with SLVERR and changes nothing. Writes to CTRL are refused while BIST runs. While BIST runs, the collars give the SRAM ports to the controller, `sched_ready` is low, and the weight matrix, the lanes and the two-slot histories are held cleared. At the end, STATUS.BIST_DONE is set and BIST_FAIL holds one bit for each SRAM that failed. Grant and accept pointers are kept.

The functional path through each collar is a single multiplexer level, selected by one buffered select net.

Register block
--------------

The AXI4-Lite front end runs on `reg_clk` (625 MHz). Every configuration register, counter and BIST control lives in the core domain. An access crosses by a four-phase handshake of levels: the front end raises a request with the address, write flag, data and strobes held; the core executes the access and raises an acknowledge with the read data and response held; the front end completes the AXI response and drops the request; the core drops the acknowledge. The clocks are synchronous, so each level is sampled by one register on the other side.

Timing of an access:

- the front end raises the request at the `reg_clk` edge at which it has both the address and the data of a write, or the address of a read;
- the core registers the request at the next `clk` edge and executes the access in the cycle after it, so that a register write takes effect at the second `clk` edge after the handshake;
- an indirect VOQ read waits for the next free scan position, registers its data in the cycle after it, and is answered in the cycle after that;
- the response is valid from the second `reg_clk` edge after the core's acknowledge.

Resets
------

Each domain has its own reset (`rst_n` for the core, `reg_rst_n` for the register port), asynchronous at the pin and active low. Each passes a two-stage synchronizer clocked in its own domain and is then used synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. In the register domain the synchronizer's output is the reset. In the core domain it passes two more registers, the look-ahead register and the reset register, and the reset register is distributed. The core is in reset in every cycle in which the reset register is set, and every core register takes its reset value at the edge that ends such a cycle. The first cycle after it clears is cycle 0, phase 0 of slot 0. `slot_start` is the registered phase-0 flag gated by the reset register, so it is high in cycle 0 and low throughout the reset. An assertion of `rst_n` therefore acts at the fifth `clk` edge after it, when `sched_ready` and the lanes are cleared, and the core leaves reset four edges after `rst_n` is released.

Before each `clk` edge the look-ahead register holds the core's reset for the cycle that the edge begins, and the synchronizer's output holds it for the cycle after. At each `reg_clk` edge the front end reads both, which cover the two `clk` cycles of the `reg_clk` cycle that begins, and clears its ready registers if either is set. The readies are therefore low in every `reg_clk` cycle that contains a `clk` cycle in which the core is in reset, and they are registers of the register domain, with no logic of the core domain behind them.

- A core reset alone returns every configuration register and counter to its default, clears all scheduling state, runs the zero fill and holds `sched_ready` low. The front end holds its AXI ready outputs low in every `reg_clk` cycle that overlaps the core's reset. A request that the core has not acknowledged when its reset acts is answered with SLVERR once the core is out of reset, without being executed: after its reset the core waits one cycle and treats a request that it then sees high as stale. The core's response registers (read data and error flag) have no reset, so a request whose acknowledge the front end sampled before the reset cleared it ends with the core's own response. `rst_n` must stay low for at least four `clk` cycles.
- A register-domain reset alone leaves the configuration as it was. The front end drops its request and, after its reset, waits to see the acknowledge low before it accepts a transfer.

Either reset therefore creates no event and loses no response, and no port accepts a transfer while the logic behind it is in reset.

Test
----

In test mode (`test_mode` = 1) the register domain is clocked from `clk` through a clock multiplexer wrapper, so every scan flip-flop shifts on one clock. Scan replaces every flip-flop with an `SDFHx*` cell after the floorplan and stitches 16 chains by location after the first global placement, each within 10% of the mean length. The shift clock is 200 MHz. Clock gates are the kit's `ICGx*` cells behind a wrapper, with their test enable on `scan_en`. Scan capture (`test_mode` 1, `scan_en` 0) is timed as a mode of its own, because the register domain is then clocked from the `clk` pin through the multiplexer rather than from its balanced `reg_clk` tree.

Floorplan and power
-------------------

The outline is a rectangle of aspect 1.6:1 with the long side on the south, fixed at RTL freeze at 60% starting utilization from the synthesized area, with every flip-flop counted as its scan twin and about five delay cells of hold padding budgeted on each of the 1,696 SRAM inputs. The plan's first estimate was about 82,000 cells at K = 2. The trial synthesis gave 178,871 cells at K = 2 and 116,206 at K = 1, so the block is built at K = 1, the count nearest the estimate.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit b58ceaa. Its synthesis at K = 1 gives the outline below, which the floorplan stage keeps from then on (514 rows of 4,118 sites) whatever later netlists give. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit.

=================================================  ===================================
item (K = 1, commit b58ceaa)                       value
=================================================  ===================================
cells, of which flip-flops                         122,063, 13,784
standard-cell area with scan twins                 15,872 um2
hold padding (5 cells on 1,696 SRAM inputs)        495 um2
SRAMs (32 x 6.08 x 11.2 um)                        2,179 um2
core at 60%, aspect 1.6                            222.372 x 138.780 um (30,861 um2)
die                                                224.532 x 140.940 um (31,646 um2)
SRAM channel, (W - 97.3 - margins) / 8             15.64 um
=================================================  ===================================

The data flow runs from the south edge upward and back. The south band holds the pins, the 32 ingest and commit lanes, each under its own port, and the SRAMs in two rows of 16. Ports 4g to 4g + 3 (g = 0 to 7) are served by one facing pair of SRAMs in each row. A facing pair has one SRAM mirrored so that their pins, all on one edge, face a shared channel, and pairs stand back to back. A row of 16 takes 97.3 um of macro width, so the channel width is (W - 97.3 - margins) / 8. The channel carries the pin escapes, the collar multiplexers and the hold padding only. The weight matrix and the sub-schedulers fill the rest of the core, with column o above output port o and row i at its own height, so that a grant arbiter runs up its column and an accept arbiter along its row. The register block sits at the west edge beside the AXI pins. The BIST controller has no placement constraint, and the placer puts it above the east end of the SRAM rows, where its 102 cells met timing in run 12.

The power grid has M1 and M2 rails, sparse M5 and M6 straps (10.8 um pitch) to carry the rails up, an M7 mesh at 21.6 um, and M8 and M9 straps at 5.4 um. Signals route on M2 to M7, so M8 and M9 can be dense. Static IR drop is held to 2.5% per rail with 0.9 mW in each SRAM on top of its own clock power.

Each SRAM draws about 4.4 mW (6.3 mA at 0.7 V): its model charges 2.7 pJ for every clock cycle (3.4 mW at 1.25 GHz), and the drop analysis adds the 0.9 mW. Its supply pins are fourteen M4 stripes a rail, so every SRAM has a grid of its own: M5 straps at 1.2 um across the stripes, M6 straps at 2.16 um across those, and one M7 pair up to the M8 straps above it. Fed only through the core's M6 straps, the SRAMs dropped 13.4% (run 05).
