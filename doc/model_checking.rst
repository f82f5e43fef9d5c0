Model checking
==============

The coherence protocol on the mesh port and the bank pipeline that reads a tag row and writes it later are each described by a small Murphi model in ``model/murphi/``. The models are checked by exhaustive search at the smallest size at which requests collide, so they find races that a testbench reaches only by chance. Each model checks ownership, data, order and deadlock, and treats a message that a state does not expect as an error.

Running the models
------------------

You run both models from the repository's root with::

    make model

The target comes from ``model/model.mk``. For each model it generates a C verifier with rumur (Debian package ``rumur``), compiles it with ``-O2 -mcx16`` and runs it with two threads and a limit of 300 s. Every field that a state does not use is left undefined (``undefine``), so idle buffers and messages do not multiply the states. A model fails on any violated invariant, assertion or error statement, on a deadlock (a state with no rule enabled), on a violated liveness property, on a crash and on the time limit. Logs go to ``build/model/``. The target is not run in CI.

You check that the models can fail with::

    make model-mutants

This runs ``model/plant_bugs.sh``, which plants each known bug of the table in `Planted bugs`_ into a copy of a model under ``build/model/mutants/``, runs the copy and fails unless the verifier reports the expected error. The copies run with one thread, so that each finds the same first counterexample in every run.

Mesh messages
-------------

``mesh_messages.m`` holds two caching agents (this L2 and one other agent, which follow the same rules) and the home. Each agent has a core that reads and writes, one set of one way, line buffers and a write-back table with one entry per line buffer. The home keeps a directory, the memory and a bounded request buffer. Every message class of the mesh port has its own channel in each direction: REQ, ACK, WB and SRSP toward the home, FILL, WBACK and SNP from it. A channel holds at most one message, which stands for one credit of its class, and no order is assumed between or within classes. A two-flit message (a fill, a write-back or a snoop response with data) is one message.

.. list-table:: Size of the mesh-message model
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Caching agents
     - 2, each with one set of one way
   * - Lines, data values
     - 2 lines, 2 values
   * - Line buffers, write-back entries
     - 2 per agent, 2 per agent
   * - Home request buffer
     - 2 entries
   * - Credits
     - 1 message per class in each direction

The model follows the rules of the specification's mesh-port section: ReadShared for a read miss and ReadUnique for a store to a line in I or S, a fill with data for every ReadUnique (also for an upgrade from S), clean victims dropped without a message, a dirty victim written back before the read of its line buffer leaves, SnpRespWb for a snoop that matches the write-back table, CompAck in a class of its own, no snoop from the home for a line before its CompAck, and no request to a line in the write-back table before its WbAck.

It checks these properties:

- Single writer: a line held in E or M by one agent is held by no other.
- Data: every valid copy holds the value of the last store to its line, and every read returns it. Each store writes a new value, so a lost store always shows.
- Unexpected messages: a fill without a waiting line buffer, FillS for a ReadUnique, a WbAck without a write-back, a snoop before the line's CompAck has left, a snoop response without a snoop or of the wrong kind, data from an agent that cannot own the line, a write-back from an agent that is not the owner, and a CompAck without a transaction are errors.
- Deadlock: no state without an enabled rule, and from every state a state with no transaction anywhere is reachable (a rumur liveness property). The second catches a hang in which the other agent still runs.

The model leaves out the link bring-up and reset handshake, configuration packets, poison and ECC, ``core_inv``, probes, the flit level (order of the two flits of a message and per-flit credits), and more than one set or way.

Bank pipeline
-------------

``bank_pipeline.m`` follows one bank cycle by cycle through the edges of the pipeline table in the specification. A rule is one clock edge, and its parameters are the arbiter's choice (a core request, a snoop, a fill or nothing) and the victim way of a miss. The model holds the tag macro, its pending-row register, the lookup register, the data array, the stages from the pick (edge 2) to the merged write of a partial store (edge 8), the request queue, the snoop input, the line buffer, the write-back table, the home's memory and a scoreboard of the expected data and capability tags of every beat.

.. list-table:: Size of the bank-pipeline model
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Sets, ways
     - 1 set, 2 ways in one tag row
   * - Lines
     - 2
   * - Beats
     - 2 per line, each one data bit and one capability tag
   * - Line buffers, write-back entries
     - 1, 1
   * - Request queue
     - 2 entries
   * - Traffic
     - at most 4 core requests (READ, full-beat WRITE, partial WRITE) and 1 snoop per run

The tag port does one access per edge: a lookup reads the row at its pick, and the pending row is written at an edge without a lookup. The lookup register takes the pending row while it is unwritten, else the macro's output. The model contains only the stalls and bypasses of the specification:

- No lookup of a set is picked on the edge after a lookup of that set.
- Two full-beat stores to one line on consecutive edges share one lookup. The second does no lookup, and both are committed into one new row.
- A request to a line with a partial store waits from the partial store's pick until its merged write at edge 8.
- The victim of a miss is any way that no line buffer holds and whose line has no partial store in flight.
- A fill reads its row again and installs into that row.
- A request that cannot go on at its lookup (no free line buffer, its line held by a line buffer or the write-back table, no free write-back entry for a dirty victim) is replayed from the head of the queue, together with the younger requests already picked.

A full-beat store sets its words' capability tag and a partial store clears it. A partial store's merged beat depends on the beat it read, so a merge into old data shows. The model checks that every READ returns the expected data and tags, that every fill brings the expected line, that requests commit in the order they were accepted, that no line is held in two ways, and, whenever the pipeline and the line buffers are idle, that every beat and tag is where the scoreboard expects it (in the row and the array for a cached line, and also in memory unless the line is in M). Deadlock is checked as in the mesh model.

The model leaves out the scheduling of the data macros (two data accesses to one macro pair at one edge are not flagged), the PLRU state, ECC and tag-error replays, probes, the return queue and its credits, the grants toward the mesh, more than one set (the set compare of the forwarding), more than one line buffer, a request queue deeper than 2 entries, and runs longer than 4 requests and 1 snoop.

Results
-------

Both models pass. The figures are from one run of ``make model`` on 2026-12-20 with two threads, on a build machine shared with other jobs. The whole target, including generating and compiling both verifiers, took 6 min 23 s.

.. list-table:: Model-checking runs
   :header-rows: 1
   :widths: 28 24 24 24

   * - Model
     - States
     - Rules fired
     - Time
   * - ``mesh_messages``
     - 6,304,597
     - 28,090,804
     - 219 s
   * - ``bank_pipeline``
     - 3,716,420
     - 13,897,747
     - 139 s

About half of each time is spent on the liveness property after the search. With one line buffer per agent the mesh model has 626,522 states and takes 21 s.

Findings
--------

The mesh rules of the specification held in every state. Writing the model settled these points, which the specification states:

- A line buffer and its transaction number stay reserved until the line's CompAck has left, so a transaction number is never reused while a CompAck for it is owed.
- A request to a line held by a line buffer waits, like a request to a line in the write-back table.
- The home may answer ReadShared with FillE when no other agent holds the line.
- A write-back may reach the home before or after the SnpRespWb that names it, and the home uses its data in both cases.

The bank-pipeline model found two rules that were not enough, each with a lost store:

- The same-line interlock did not keep a line with a partial store from being evicted. A partial store to line A hits at edge 2 and writes its merged beat at edge 8. A read of line B in the same set is picked at edge 4, misses and takes A's way as victim, so the write-back reads A at edges 6 and 7 without the partial store, and the merged write at edge 8 lands in the way that B's fill will overwrite. The victim choice now excludes every way whose line has a partial store in flight.
- A hold of one edge after stores only was not enough, because a fill install, a snoop and a read that misses also write the row. A fill installs line A in M two edges after its pick. A read of A picked one edge after the fill takes the old row, misses and asks the home for A again, and the second fill would overwrite the only copy of the store. A shorter form needs no store: two reads of A, where the second misses on the old row and A ends up in both ways. The hold now follows every lookup. Only the second store of a merged pair skips it, because it is committed with the first.

Planted bugs
------------

Each bug below was planted in a copy of its model, and each copy failed with the error shown.

.. list-table:: Planted bugs
   :header-rows: 1
   :widths: 24 16 36 24

   * - Name
     - Model
     - Change
     - Error found
   * - ``ack_in_request_class``
     - mesh
     - CompAck sent on the REQ channel and its credits
     - deadlock
   * - ``miss_ignores_write_back``
     - mesh
     - a miss does not wait for the write-back table
     - write-back from an agent that does not own the line
   * - ``snoop_before_comp_ack``
     - mesh
     - the home snoops a line before its CompAck
     - snoop before the line's CompAck
   * - ``dirty_victim_dropped``
     - mesh
     - a dirty victim is dropped without a write-back
     - read returns a stale value
   * - ``home_ignores_snp_resp_wb``
     - mesh
     - the home fills from memory after SnpRespWb
     - write-back from an agent that does not own the line
   * - ``no_pending_row_forwarding``
     - pipeline
     - the lookup register always takes the macro's output
     - a line is held in one way at most
   * - ``no_hold_after_lookup``
     - pipeline
     - no hold after a lookup
     - read returns a stale capability tag
   * - ``hold_after_stores_only``
     - pipeline
     - the hold follows stores only
     - a line is held in one way at most
   * - ``interlock_from_data_read``
     - pipeline
     - the interlock starts at the partial store's data read
     - read returns a stale value
   * - ``fill_from_miss_copy``
     - pipeline
     - a fill installs into the row copied at its miss
     - no update is lost
   * - ``victim_with_partial_store``
     - pipeline
     - the victim choice ignores partial stores in flight
     - no update is lost
