Purlin-L2 design review
=======================

The plan was reviewed before any design work, independently of its writing, from the requirements and the plan alone. Each finding below comes with the case that fails, and each was fixed in the plan before the specification was written. A second review of the plan, also by reading only, gave six further cases, and the model checking of the protocol gave its own findings. The last column names the test or run that covers each row. Bench runs are named by their ``+test`` name. Besides its own cases, every bench run checks the data and tags of every READ against the reference model, the credits of every class, the valid/ready rules, the order of each invalidation before its line's write-back or snoop response, and that no read of a line leaves between its WriteBack and its WbAck.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 14 30 7 28 16

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tag rows written from stale copies
     - A store to way 1 of set 5 reads the row at edge 2 and writes it later. A store to way 2 of set 5 reads the row before that write and writes back way 1's old state and capability tags, so the first store is lost and a cleared tag can come back. A fill that installs from its miss's copy undoes every change to the other three ways.
     - high
     - A pending-row register per tag macro, forwarded to every lookup of the same set. A fill reads its row again just before it installs.
     - bench ``store_races`` (stores to two ways of one set on consecutive edges, to both beats of one line, and to a set while a fill to it installs, with the fill's arrival swept over 12 offsets) and ``partial_stores``; bank-pipeline model, planted bugs ``no_pending_row_forwarding`` and ``fill_from_miss_copy``
   * - R2
     - Partial stores without a same-line interlock
     - A partial store reads its beat at edge 4 and writes the merged beat at edge 8. A read of the same beat one slot later returns the beat without the store's bytes. A second partial store merges into old data, a full-beat store is overwritten, and a SnpInvalid hands old data to the home.
     - high
     - From the edge at which a partial store wins the arbiter (case 4 of the second review), the data slots that it reserves keep every operation that may touch data from being picked until its merged write is safe.
     - bench ``partial_stores`` (a partial store followed at the next edge by a READ, a partial store, a full store, a READ of the other beat, and SnpShared or SnpInvalid 0 to 2 edges after it)
   * - R3
     - Return path without flow control
     - Hits in banks 0 and 1 accepted on consecutive edges meet at the half-station multiplexer. The loser's output register is overwritten at the next edge, because holding it would need a round trip across the partition edge. ``core_rsp_ready`` low loses beats the same way.
     - high
     - A bank reserves a return-queue entry when it reads data and sends a beat only against a credit for its own 3-entry queue at the half station. Arbitration 4:1 into a register, then 2:1 into the core-port output register. Hit latency becomes 10. Snoop and write-back data use the path toward the mesh. The half-station queue was later made four entries deep, the length of the credit loop, so that one bank can send a beat every cycle (``RSP_CREDITS`` = 4).
     - bench ``return_path`` (hits from all eight banks on consecutive edges, ``core_rsp_ready`` random at 50% and 85%), ``latency``, ``workload``
   * - R4
     - Write-backs sharing the miss queue with fills
     - With ``LINE_BUFFERS`` = 2 and every victim dirty, 16 read misses take all 16 miss-queue entries. The dirty victim of the first fill finds no entry for its write-back, and entries free only after installs, so every bank stops.
     - high
     - A dirty victim is read into the line buffer and written back before the read leaves. Write-backs are kept in a write-back table of one entry per line buffer in the bank, which snoops and requests match.
     - bench ``dirty_misses`` (eight dirty lines in one set of every bank, then misses to every bank at once so that every victim is dirty); message model with dirty victims
   * - R5
     - Stores below one beat per cycle
     - Each beat stored to a line in E takes a tag read and a tag write, four tag cycles for two beats, so a bank stores 0.5 beats per cycle.
     - medium
     - Two stores to the same line, back to back, share one lookup and one row write.
     - bench ``workload``, figure ``store_beats_per_cycle``
   * - R6
     - Fills and snoops behind core-request credits
     - At ``LINE_BUFFERS`` = 1, read A misses in bank 3 and takes its buffer. Reads B, C and D to bank 3 use up the request credits. Fill A cannot enter the bank, and no credit returns until B moves, which needs A's buffer. A snoop to bank 3 is stuck the same way.
     - high
     - Fills and snoops have their own input registers and credits in each bank, which core requests never use.
     - bench ``dirty_misses`` (more outstanding misses to each bank than it has line buffers, a dozen to bank 3, with fills and snoops arriving), at ``LINE_BUFFERS`` = 1, the chosen size
   * - R7
     - Reset in mid-traffic leaves the mesh link inconsistent
     - Bank 3 has ReadShared A out as transaction 5 and the mesh holds snoop credits when ``rst_n`` is asserted. A snoop sent on a held credit is dropped and the home waits forever. After reset the L2 grants its credits again and the intake can overrun. Fill A arrives late and is written as the line that transaction 5 now names.
     - high
     - Link-active signals each way. While the link is not up the L2 ignores ``mesh_rx_valid``, sends nothing and returns no credit. The mesh stop clears this L2's state when ``mesh_tx_active`` falls, and the L2 raises ``mesh_tx_active`` again only after ``mesh_rx_active`` has been seen low (case 6 of the second review). The specification states what a reset of the L2 alone does.
     - bench ``reset`` (four resets with misses, fills and snoops outstanding, one while the link comes up, old flits driven while the link is down, and a request held valid from the first cycle after reset)
   * - R8
     - Double-bit errors replayed forever, poison lost
     - A double-bit error in way 1 of set 9 makes every lookup of the set unusable, and a correct-and-replay loops. A partial store over a lane with a double-bit error re-encodes it with a clean code, and a dirty write-back sends it unmarked.
     - high
     - A single-bit tag error is replayed once. A double-bit tag error is answered with ``core_rsp_err``, the ways are written invalid and the set and way logged. A bad data lane stays poisoned through a merge, and mesh data flits carry a poison bit.
     - bench ``ecc`` (in each of the eight banks: a single-bit tag error with a second read that must count nothing, double-bit tag errors met by a READ, a probe, a store to another line of the set and a snoop, single- and double-bit data errors at random lanes and positions, a partial store over the poisoned lane, a dirty write-back of it and its refill; then 48 single-bit data and 32 single-bit tag errors at random positions)
   * - R9
     - Half-station cycle does not fit
     - From a bank output register with a 45% budget (400 ps), across up to 165 um, through a round-robin arbiter, the grant fanout over 265 multiplexer bits and the multiplexer into a register, the path adds to about 1,060 ps against 889 ps at SS.
     - medium
     - The half-station queue is written without a multiplexer and arbitration takes its own stage. Bank outputs leave within 30% of the period.
     - placed timing of the top (run record "Top placement at the slow corner"); flat timing across both levels, with every bank output against its 30% budget (run record "Project checks on the routed bank")
   * - R10
     - Bank outline misses 54%, M6 third inexact
     - Macros cover 15,752 um2 and cells about 3,600 um2, so 54% needs about 35,800 um2, while 215 by 180 um gives 50%. On a height that is only a multiple of 8.64 um, 6 or 7 bands in 19 or 20 units reserve 30% to 37% of M6.
     - medium
     - Height 181.44 um (7 x 25.92 um), so seven symmetric bands reserve exactly a third. Width set for 54% from the synthesized netlist, and the die derived from it. The placed netlist needs more cell area than planned, so the bank is 219.456 um wide and the die 926.208 by 453.6 um.
     - floorplan check in CI (utilization, band share, pin sides, macro orientation); reserved M6 band check on the routed layouts
   * - R11
     - SRAM hold buffers not budgeted
     - Every macro input needs 50 ps of hold, and an RVT scan flop gives about 42 ps at FF against 58 ps with uncertainty. A bank has about 1,800 macro signal inputs, and up to five buffers on each would add thousands of cells to the bank's estimate and crowd the macros' M4 pin edges.
     - medium
     - Each SRAM clock pin driven by a buffer of its own from the ungated register tree, about 25 ps ahead of the mean register arrival. The remaining hold buffers are counted in the bank's cells and in the 54% sizing (a reserve of two BUFx2 per macro input), with a free strip of 3.24 um at each macro's pin edge.
     - hold at FF in the bank's sign-off (run record "Whole sign-off of the rerouted bank"); hold cells counted by endpoint class (run record "Hold cells")

At the first sign-off checks of both levels (run record "First sign-off checks of both levels"), all twelve bench runs passed at both levels, with a hit latency of 10, a probe latency of 14 and 1.001 read beats per cycle. The store throughput was 0.998 beats per cycle against 1.0, because the first two stores of a stream were not merged. A full-beat store that arrives one edge behind a lone store to the same line now joins its lookup. The bench of the top on a clean export of commit 21743ce (the sign-off command with ``--only bench``, one thread) passed 15 of 15 items, with 1.001 read beats and 1.002 store beats per cycle, a hit latency of 10 and a probe latency of 14.

Second review
-------------

Every case below held for the plan. The specification now states the rule in each case.

.. list-table::
   :header-rows: 1
   :widths: 5 18 32 7 22 16

   * - Case
     - Finding
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - 1
     - A line read again while its own write-back is in flight
     - Dirty line A is evicted and both write-back flits leave. The core loads A, which misses, and ReadShared A overtakes the write-back in the mesh, since the classes are not ordered. The home returns old memory data and the core's store is lost.
     - high
     - A read or write to a line that matches an open write-back waits in the bank until its WbAck arrives.
     - bench ``snoop_races`` (dirty lines evicted and read again at once, with write-backs 30 to 160 edges in the mesh against 1 to 3 for requests), and the check in every run; message model
   * - 2
     - A snoop answer for a write-back in flight looks like one for a clean line
     - Line X is modified silently from E and evicted, and its write-back is delayed. SnpShared X is answered without data and arrives first. The home cannot tell this from a clean line, so it either uses stale memory or waits after every clean answer.
     - high
     - A new response SnpRespWb. The home waits for the write-back with the same line address, and every other answer without data lets it use its copy.
     - bench ``snoop_races`` and ``dirty_misses`` (snoops sent as a victim's invalidation appears, and to lines being evicted, with the home waiting for the write-back's data); message model
   * - 3
     - CompAck in the request class deadlocks two L2s
     - L2 A owes CompAck X and L2 B owes CompAck Y. A sends ReadUnique Y and B sends ReadUnique X on the last request credits. The home may snoop neither before the CompAcks arrive, so no request credit returns and neither CompAck can leave.
     - high
     - CompAck has a class of its own (ACK) with its own credits and its own request from the bank, and the home always accepts it.
     - message model with two agents at one credit per class; bench ``dirty_misses`` (one REQ credit, returned only when no CompAck is owed) and some seeds of ``random``
   * - 4
     - A request one edge behind a store escapes the pending row and the interlock
     - Lines A and B share a tag row. A store to A is picked at edge 2 and a store to B at edge 3, which takes the old row from the macro and later returns A to E with its old tags. A load picked one edge behind a partial store is not held and reads old data.
     - high
     - Both checks start when the store wins the arbiter. A lookup of the same set one edge behind a store is held one edge where the new row is not ready, and requests to a partially stored line wait until its data write lands.
     - bench ``partial_stores`` and ``store_races``; bank-pipeline model, planted bug ``interlock_from_data_read``
   * - 5
     - The L1 keeps stale lines
     - Core A holds flag X in its L1. Core B stores to X and the home invalidates X in A's L2, but nothing reaches A's L1, so A reads the old value for ever. The same happens after an eviction.
     - high
     - The core port has an invalidate output (``core_inv_valid``, ``core_inv_addr``) without ready, sent on every eviction and every SnpInvalid that finds the line, before the write-back or snoop response is requested. The core must not keep READ data whose line was invalidated while the READ was outstanding.
     - every bench run (the core model's L1 drops a line on ``core_inv``, and a WriteBack or SnpInvalid response that leaves while the L1 holds the line, or less than 4 edges after its invalidation, fails); ``snoop_races`` adds another agent's stores after SnpInvalid
   * - 6
     - A generation bit cannot separate transactions across a reset
     - A fill for transaction 5 is delayed in the mesh and the L2 alone is reset. A generation bit cleared by reset accepts the old fill for a new transaction 5. A bit left out of reset is unknown at power-up, and two resets in succession bring it back.
     - high
     - The generation bit is dropped. ``mesh_tx_active`` stays low after reset until ``mesh_rx_active`` has been seen low, and the mesh stop lowers ``mesh_rx_active`` only when none of this L2's old transactions remain.
     - bench ``reset`` (``mesh_rx_active`` held high after reset while old flits are driven; no credit, flit or response from before the reset may be accepted); four-state simulation after reset

Model checking
--------------

The bank-pipeline model found two rules of the plan too weak. Each counterexample is kept as a planted bug that the model must catch, and as a bench case in the ``store_races`` run (its model cases, in every bank).

.. list-table::
   :header-rows: 1
   :widths: 5 18 32 7 22 16

   * - ID
     - Finding
     - Failing case
     - Severity
     - What was done
     - Covered by
   * - M1
     - A partial store does not protect its line from eviction
     - Partial store P to line A (in M, way 0) reads its beat two edges after its pick and writes the merged beat later. A read of line B in the same set is not interlocked, misses and takes way 0 as its victim. A is written back without P's bytes, and P's merged write lands in the way reserved for B, whose fill then overwrites it. P is lost.
     - high
     - The data slots that a partial store reserves at its pick keep every operation that may touch data, every miss of the set included, from being picked until the merged write lands. The model excludes the stored line from the victim choice.
     - bank-pipeline model, planted bug ``victim_with_partial_store``; bench ``store_races`` (a line in M made least recently used, a partial store to it, then misses to eight new lines of its set, the first on the next edge or two edges later; the victim's WriteBack data and tags and a later READ are checked)
   * - M2
     - The one-edge hold after a store is not enough
     - A partial store to A misses. Its fill installs A in M, and a read of A picked one edge after the install takes the old row, misses again and fetches memory's copy without the store.
     - high
     - No lookup of a set is picked on the edge after any lookup of that set. Only the second of two merged full-beat stores, which does no lookup of its own, is exempt.
     - bank-pipeline model, planted bugs ``hold_after_stores_only`` and ``no_hold_after_lookup``; bench ``store_races`` (a store that misses, its fill held at the home, then four READs of the line from the edge the fill arrives; a second request for the line fails the run)

The other planted bugs check that the models catch the faults of the review rows: ``fill_from_miss_copy`` and ``no_pending_row_forwarding`` (R1), ``interlock_from_data_read`` (R2 and case 4), ``dirty_victim_dropped`` (R4), ``miss_ignores_write_back`` (case 1), ``home_ignores_snp_resp_wb`` (case 2), ``ack_in_request_class`` (case 3) and ``snoop_before_comp_ack``. Every planted bug also has a bench case, in ``store_races``, ``partial_stores``, ``dirty_misses`` or ``snoop_races``, or as a check in every run. Both models pass, with 6,304,597 states in 219 s for the mesh messages and 3,716,420 states in 139 s for the bank pipeline (one run of the model target with two threads). Their sizes, and what each leaves out, are in the model-checking document.

Covering runs
-------------

The bench runs named above passed 15 of 15 on the top's RTL in its whole sign-off run (run record "First whole sign-off of the routed top") and in every CI run on a clean clone, and both models pass. Three rows rest on layout checks.

* R9 is not yet shown to hold. The flat timing across both routed levels fails, with 77 bank ports late at SS, the worst ``u_bank5/rsp_data[159]``, a return output toward its half station, by 56.6 ps (run record "Project checks on the routed bank", section "Both levels routed").
* R10 holds. The floorplan check passes in CI, and the reserved M6 band check passes on both routed layouts (same record and section).
* R11 holds at sign-off, with the bank's hold at FF met by 11.8 ps. Its SRAM inputs took 368 hold cells, well within the reserve, but the bank holds 8,944 hold cells in all, 6,327 of them on scan inputs, which the review did not foresee (run record "Hold cells"). Data macro 7 is clocked 24 ps behind the mean register arrival instead of ahead of it (run record "Bank sign-off fixes").

Later changes
-------------

The run records show no change of the architecture after the reviews, so no part of the design was reviewed again. The half-station queues became four entries deep by the first synthesis (row R3), and a full-beat store that arrives one edge behind a lone store to the same line now joins its lookup (row R5). Neither adds a unit, a port or a pipeline station. On the layout side the top's clock structure was kept after an H-tree was tried and dropped, the half-station queues were not held in placement regions of their own, and the top's ECO stage works on the routed database only (run record "Top closure: clock balance, ECO and DRC"). Reordering the bank's scan chains by clock tree node, which is not yet in the signed-off bank, is a layout step as well (run record "Hold cells").
