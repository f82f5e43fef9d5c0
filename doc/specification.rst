Purlin-L2 specification
=======================

Purlin-L2 is the private level-two cache of one server core. Each of the 48 cores of the SoC has its own copy. It holds 256 KB in 4,096 lines of 64 bytes, eight ways, in eight banks interleaved by line, and it is built in ASAP7 for one clock of 1.125 GHz (889 ps at the slow corner). Every 128-bit word of a line carries one capability tag, which travels with the data through hits, fills, evictions and snoops.

The design has two levels. The partition ``l2_bank`` is hardened once and placed eight times (``u_bank0`` to ``u_bank7``). The top ``purlin_l2`` holds the core port on the south edge, the mesh port on the north edge and the logic between them in a spine between the two rows of banks. The core sends reads, writes and page probes on the core port. The mesh port connects the L2 to the home node of the coherent mesh through credit links, and configuration packets reach the L2 through it as well.

The lookup is serial: a bank compares all eight tags of a set first and then reads only the data of the way that hit. The tags are protected by ECC and the replacement state is kept in flops beside the tag arrays, following "Checking Out Zen 4's Die Photo" (Chips and Cheese), section "L2 Cache SRAM".

Every port, message format and configuration register is listed in the interface specification, which also states what you see at the ports when requests meet on one line or resource. This document describes how the block works and derives its sizes.

Address map
-----------

Addresses are 48-bit physical addresses (PA). The core port and the banks use the following fields.

=============  ===========  ================================================================
Field          Bits         Use
=============  ===========  ================================================================
byte           PA[5:0]      PA[5] selects the 256-bit beat, PA[4] the 128-bit word in it
bank           PA[8:6]      bank b serves every line with PA[8:6] = b
set            PA[14:9]     64 sets per bank
tag            PA[47:15]    33 bits
line address   PA[47:6]     42 bits, used on the mesh port and on ``core_inv_addr``
page           PA[47:12]    4 KB page named by a probe
=============  ===========  ================================================================

Consecutive lines go to consecutive banks, so a 4 KB page (64 lines) holds eight lines in each bank. Line i of a page (i = PA[11:6]) lies in bank i[2:0], set {PA[14:12], i[5:3]}.

Storage
-------

A way entry is 46 bits wide.

===========  =============================================================================
Bits         Content
===========  =============================================================================
[32:0]       tag, PA[47:15]
[34:33]      MESI state: 0 I, 1 S, 2 E, 3 M
[38:35]      capability tags, bit k for 128-bit word k of the line (word k is in beat k/2)
[45:39]      SEC-DED check bits over [38:0], Hsiao (46,39)
===========  =============================================================================

Each bank contains 14 macros. None of them has a write mask, so a tag update rewrites the whole row of four ways, and a data write that does not cover all 32 bytes of a beat is a read-modify-write. The check row covers the whole beat, which is why even a byte store must read the beat first. A data lane is 64 bits wide and has its own 8-bit Hsiao (72,64) code.

========  =================  =========  ===================  ==============================================================
Macro     Kit cell           Size       Row address          Content
========  =================  =========  ===================  ==============================================================
tag 0     fakeram7_64x256    64 x 256   set                  ways 0 to 3, way w in bits [46w+45:46w], bits [255:184] zero
tag 1     fakeram7_64x256    64 x 256   set                  ways 4 to 7, way w in bits [46(w-4)+45:46(w-4)], bits [255:184] zero
data 0    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [127:0] of the beats of ways 0 and 4
data 1    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [255:128] of the beats of ways 0 and 4
data 2    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [127:0] of the beats of ways 1 and 5
data 3    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [255:128] of the beats of ways 1 and 5
data 4    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [127:0] of the beats of ways 2 and 6
data 5    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [255:128] of the beats of ways 2 and 6
data 6    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [127:0] of the beats of ways 3 and 7
data 7    fakeram_256x128    256 x 128  {way[2], set, beat}  bits [255:128] of the beats of ways 3 and 7
check 0   fakeram7_256x32    256 x 32   {way[2], set, beat}  codes of ways 0 and 4, lane l (beat bits [64l+63:64l]) in bits [8l+7:8l]
check 1   fakeram7_256x32    256 x 32   {way[2], set, beat}  codes of ways 1 and 5, same lane order
check 2   fakeram7_256x32    256 x 32   {way[2], set, beat}  codes of ways 2 and 6, same lane order
check 3   fakeram7_256x32    256 x 32   {way[2], set, beat}  codes of ways 3 and 7, same lane order
========  =================  =========  ===================  ==============================================================

Data pair p (data macros 2p and 2p+1) and check macro p hold ways p and p+4, so a beat read touches three macros. The eight data macros hold 256 x 128 x 8 bits, which is 32 KB per bank and 256 KB in all.

Every macro read is synchronous. The address is captured at a clock edge with ``ce_in`` high, and the data is valid after that edge until the next edge. A write returns the old row. The output is not defined after an edge at which ``ce_in`` was low. The kit ships a layout view and timing for the three macros but no simulation model, so the project writes its own models of them.

Tag and data arrays are not reset. After reset each bank writes all 64 rows of both tag macros as invalid with valid check bits, and only then reports that it is ready.

Replacement is tree pseudo-LRU with 7 bits per set, held in 448 flops per bank rather than in a macro. A walk down the tree takes the lower half where a bit is 0, and an update points the tree away from the way just used. The victim walk never enters a subtree whose ways are all excluded (ways already reserved by a line buffer of the bank).

Capability tags on stores
~~~~~~~~~~~~~~~~~~~~~~~~~

A store writes one beat. Word k of the beat (k = 0, 1) is written by byte enables ``be[16k+15:16k]``. When all 16 are set, the word's capability tag becomes ``wtag[k]``. When some but not all are set, the tag is cleared. When none is set, the tag is kept. A store with all enables zero is legal: it changes no byte and no tag, but it still obtains the line in M.

Units
-----

Top units
~~~~~~~~~

======================  ====================================================================================
Unit                    Function
======================  ====================================================================================
core port               input register for ``core_req_*`` with acceptance against the banks' request credits, output register for ``core_rsp_*`` flow-controlled by ``core_rsp_ready``, output register for ``core_inv_*``
request distribution    bank decode and the broadcast request bus along the spine
return crossbar         a 3-entry queue per bank at its half station, credited to the bank, a round-robin 4:1 register per half (banks 0 to 3 south, 4 to 7 north), and a 2:1 stage with the probe result into the core-port output register
invalidate path         a queue per bank for ``inv_*``, credited to the bank, merged into the ``core_inv`` register
miss queue              one entry per line buffer of every bank (16 at ``LINE_BUFFERS`` = 2), indexed by transaction number, which steers fills and write-back acknowledgements to their bank
mesh port               flit registers each way, per-class credit counters, the link-active handshake, receive queues, snoop intake, and the request and grant arbiter for bank traffic toward the mesh
probe sequencer         one probe step to every bank, and the gather of the eight results into the 64-bit resident and tagged masks
configuration decoder   the configuration registers, error injection, error counters and the error log
reset and clock         reset synchronizer ``l2_reset_sync``, one reset register per bank, clock gates through ``l2_clock_gate``
======================  ====================================================================================

Bank units
~~~~~~~~~~

======================  ====================================================================================
Unit                    Function
======================  ====================================================================================
input registers         separate registers and credits for core requests and probe steps, for fills and write-back acknowledgements, and for snoops
arbiter                 picks one request per cycle for the tag port and holds requests that the same-line interlock or the pending row blocks
tag check               eight raw tag compares with the eight tag syndromes in parallel, single-bit replay, double-bit report
pending-row registers   one per tag macro, holding a row from its formation until its write, forwarded to any lookup of that set
replacement state       7 pseudo-LRU bits for each of 64 sets, in flops
data path               SEC-DED decode per 64-bit lane, byte merge for partial stores, encoder, poison
line buffers            ``LINE_BUFFERS`` buffers (2 planned, 1 to 3 accepted) with the miss, fill, snoop and write-back control, and the write-back table of one entry per buffer
probe step              eight tag reads for one page and the 16-bit result
tag initialization      writes the 64 tag rows after reset and raises ``ready``
return path             the return queue toward the core port, sent against credits for the half-station queue, and the invalidate output
mesh side               one register for flits toward the mesh port, sent on the top's grant
error reporting         ECC events and the injection of configured bit flips
======================  ====================================================================================

SRAMs, clock gates and the reset synchronizer are each behind a wrapper module (``l2_tag_ram``, ``l2_data_ram``, ``l2_check_ram``, ``l2_clock_gate``, ``l2_reset_sync``). Every bank input is registered inside the bank before it is used, and every bank output comes straight from a register. Every transfer between top and bank is flow-controlled by credits or by a grant issued ahead, so no combinational path and no handshake round trip crosses a partition edge, and no beat is ever dropped.

Pipeline and latency
--------------------

A bank performs one tag-array access and one data-array beat per cycle. The table follows a read that hits, counted in clock edges from the edge that accepts the request.

======  =====  ==================================================================================
Edge    Where  Work
======  =====  ==================================================================================
0       top    core-port input register accepts the request
1       bank   bank input register, after the request bus along the spine
2       bank   arbiter picks the request, tag macros capture the set
3       bank   lookup register: eight raw compares, tag syndromes, pseudo-LRU bits
4       bank   data macros capture {way[2], set, beat}, tag-row and pseudo-LRU writes are scheduled
5       bank   data register: raw beat and check bits
6       bank   bank output register (``rsp_*``): corrected first beat
7       top    half-station queue of that bank, written without a multiplexer
8       top    4:1 arbitration register of the half
9       top    core-port output register, 2:1 of the two halves and the probe result
10      core   first beat accepted
======  =====  ==================================================================================

The hit latency is 10 edges when ``core_rsp_ready`` is high and nothing else contends, which is the limit of 10. The second beat follows at edge 11. The addressed beat (PA[5]) comes first.

A bank reserves an entry of its return queue when it issues a data read, and sends a beat to the top only while it holds a credit for its half-station queue. The top's arbiters therefore never need to stall a bank, and ``core_rsp_ready`` going low fills the queues and stops the banks through their credits, never by dropping a beat. Snoop and write-back data leave on the path toward the mesh, so they never wait on ``core_rsp_ready``.

A probe takes edges 1 and 2 like a read, then eight tag reads on consecutive edges, which cover the sets {PA[14:12], 0} to {PA[14:12], 7} in every bank at once. The result enters a probe result register in each bank, then one gather register at the top, then the core-port output register. The core takes it at edge 14, against the limit of 16.

A read that misses reserves a line buffer and a transaction number, sends ReadShared (ReadUnique for a store) and waits for the fill. When the fill has been written, the bank sends CompAck and answers the core. The miss latency depends on the mesh and is not specified.

Hazards inside a bank
~~~~~~~~~~~~~~~~~~~~~

A bank reads a tag row at edge 2 and writes it back later, so the following rules keep every row write based on current data. The bank-pipeline model checks them.

* Each tag macro has a pending-row register. A row changed by a lookup is held there until its write lands, and a lookup of the same set takes the pending row instead of the macro's output.
* The new row is formed early enough that a lookup picked one edge after a store to the same set sees it. Where it is not ready in time, the bank holds that lookup for one edge.
* A fill reads its row again just before it installs, so it never writes a row from the copy that its miss read long before.
* A request to a line that has a partial store between its data read and its data write waits in the arbiter until the write lands. The check starts at the edge at which the partial store wins the arbiter, not when it reads data.
* Two stores to the same line that follow each other share one lookup and one row write.
* A row write is skipped when nothing in the row changes.

Throughput
~~~~~~~~~~

Read hits to one bank need one tag access every second cycle and one data beat every cycle, so a bank returns one 256-bit beat per cycle with half of its tag port free for tag writes. Full-beat stores to lines held in M also run at one beat per cycle, because two stores to one line share a lookup and a row write. A partial store reads its beat and writes it back four edges later, so it takes one extra data cycle from other traffic.

The core port carries one beat per cycle in each direction, which is 32 bytes per cycle or 36 GB/s at 1.125 GHz. The testbench's workload run measures ``beats_per_cycle`` over at least 512 back-to-back line reads that hit in one bank and ``store_beats_per_cycle`` over at least 512 back-to-back full-beat stores to lines in M in one bank. Both must be at least 1.0.

Core port
---------

The core port is valid/ready on its request and response channels. A READ returns the whole line as two beats, the addressed beat first. A WRITE carries one beat of data with 32 byte enables and two capability tags, and is answered by one acknowledgement. A PROBE names a 4 KB page and is answered by one response whose data holds the resident mask in bits [63:0] and the tagged mask in bits [127:64]. Bit i of each mask stands for line PA[11:6] = i of the page. A line is tagged when it is valid and any of its four capability tags is set.

Responses carry the request's id, and responses to different requests can return in any order. Requests to one line are performed in the order in which they were accepted, and a READ sees every WRITE to its line that was accepted before it. The two beats of one READ are adjacent at the core port.

The L1 of the core is write-through and is not snooped, so the L2 is the core's point of coherence. Whenever a line leaves the L2 while the L1 may hold it, the L2 reports its address on ``core_inv_valid`` and ``core_inv_addr``. This happens on every eviction (clean or dirty), on every SnpInvalid that finds the line, and when a double-bit tag error invalidates a way whose address is known. The bank issues the invalidation before the matching write-back or snoop response is requested toward the mesh. ``core_inv`` has no ready signal, so the core must accept it in the cycle in which it is valid and drop the line from its L1.

An invalidation can overtake the data of a READ to the same line, because the two use separate paths. The core must therefore use the data of a READ whose line was invalidated while the READ was outstanding for the load that issued it only, and must not keep it in the L1.

A store to a line held in S or I is sent as ReadUnique, and a read of a line in I as ReadShared. Clean victims are dropped silently after their ``core_inv``. A dirty victim is read into the line buffer and written back, and the read for the new line leaves only after both write-back flits have gone.

Mesh port and protocol
----------------------

Each direction of the mesh port is a credit link with one flit register. A flit carries a valid bit, a message class, an opcode, a transaction number, the line address, 256 bits of data, two capability tags, a poison bit and a last bit. Each class has its own credits, returned by one pulse per credit.

Message classes
~~~~~~~~~~~~~~~

=========  =====  ======  ==============================================================  =====
Direction  Class  Name    Messages                                                        Flits
=========  =====  ======  ==============================================================  =====
to mesh    0      REQ     ReadShared, ReadUnique                                          1
to mesh    1      ACK     CompAck                                                         1
to mesh    2      WB      WriteBack                                                       2
to mesh    3      SRSP    SnpRespI, SnpRespS, SnpRespWb                                   1
to mesh    3      SRSP    SnpRespDataI, SnpRespDataS                                      2
to mesh    4      CFG     CfgReadData, CfgWriteAck                                        1
from mesh  0      FILL    FillS, FillE                                                    2
from mesh  1      WBACK   WbAck                                                           1
from mesh  2      SNP     SnpShared, SnpInvalid                                           1
from mesh  3      CFG     CfgRead, CfgWrite                                               1
=========  =====  ======  ==============================================================  =====

A two-flit message sends beat 0 first and beat 1 with the last bit. A fill always carries both data flits, also when it upgrades a line from S. ReadUnique is answered by FillE.

Transaction numbers of reads and write-backs are {000, bank, slot}, where slot is the index of the line buffer, which is also the index of the write-back table entry. A read and a write-back of one buffer can share a number because their classes differ. A fill and a CompAck carry the number of their read, and a WbAck the number of its write-back. Snoops carry a number chosen by the home, and snoop responses and configuration replies echo the number of the packet that they answer.

Snoops
~~~~~~

A bank answers a snoop from the current state of the line.

===========  ===============  ==================  ===========  ==============
Snoop        State found      Response            New state    ``core_inv``
===========  ===============  ==================  ===========  ==============
SnpShared    M                SnpRespDataS        S            no
SnpShared    E or S           SnpRespS            S            no
SnpShared    I                SnpRespI            I            no
SnpInvalid   M                SnpRespDataI        I            yes
SnpInvalid   E or S           SnpRespI            I            yes
SnpInvalid   I                SnpRespI            I            no
either       write-back open  SnpRespWb           no change    no
===========  ===============  ==================  ===========  ==============

A write-back is open from the moment its victim is chosen until its WbAck arrives. A snoop to such a line gets SnpRespWb, which carries no data. The home must then take the line's data from the write-back with the same line address, which it may already hold. Every other response without data lets the home use its own copy.

Credits
~~~~~~~

A transmitter sends a flit only while it holds a credit of the flit's class, and spends one credit per flit. Both transmitters hold no credits when the link comes up, and each receiver then grants its buffer depth by pulses. The L2 grants 2 FILL, 2 WBACK, 2 SNP and 1 CFG credits. The home must grant at least 2 WB and 2 SRSP credits and at least 1 credit in each other class. The L2 starts a two-flit message only when it holds two credits of the class, and sends the two flits on consecutive cycles.

Link bring-up
~~~~~~~~~~~~~

The link is up while both ``mesh_tx_active`` (from the L2) and ``mesh_rx_active`` (from the mesh stop) are high.

1. ``mesh_tx_active`` is low in reset. After reset it rises once every bank has initialized its tags and ``mesh_rx_active`` has been seen low since reset ended. It then stays high until the next reset.
2. The mesh stop raises ``mesh_rx_active`` after it sees ``mesh_tx_active`` high.
3. Both sides then grant their credits.
4. When ``mesh_tx_active`` falls, the mesh stop lowers ``mesh_rx_active`` only once none of this L2's old transactions and credits remain in the mesh.

While the link is not up, the L2 ignores ``mesh_rx_valid``, sends no flit and returns no credit. ``mesh_rx_active`` falling while ``mesh_tx_active`` is high is a fatal link error, after which the L2 must be reset.

This handshake takes the place of a generation bit in the transaction number. Because the L2 does not raise ``mesh_tx_active`` before the mesh stop has shown that the old link is empty, no fill, acknowledgement or snoop from before a reset can reach the L2 after it, however many resets follow each other.

Deadlock and race rules
~~~~~~~~~~~~~~~~~~~~~~~

The message model checks each of these rules.

* A line buffer, and with it a miss-queue entry and a transaction number, is reserved before a read leaves, so a fill is always accepted. A write-back holds a write-back table entry, never a miss-queue entry.
* Fills and snoops have their own input registers and credits into each bank, which core requests never use, so a fill or snoop never waits behind a core request.
* CompAck has its own class and credits, and the home must always accept it without waiting for any request. If CompAck shared the request credits, two L2s that each owe a CompAck and have each sent a ReadUnique for the other's line could hold the last request credits forever.
* The L2 sends CompAck once the fill's tag row is written, and the home sends no snoop for that line to this L2 before the CompAck arrives. A snoop is therefore always answered from the current state and never waits on a fill.
* A read or write to a line that matches an open write-back in the bank waits in the bank until that write-back's WbAck has arrived. Without this rule a new read could overtake the write-back in the mesh and return stale memory data.
* A bank answers snoops independently of its requests toward the mesh. Its requests to send are per class, so a REQ without credit never blocks SRSP, ACK or WB.
* The home must accept write-backs and CompAcks without waiting for any snoop response or request.

Errors and poison
-----------------

===============================  ======================================================================================
Event                            Action
===============================  ======================================================================================
tag, single bit, any way         the lookup is not used, the bank writes the corrected row, counts the event and replays the request once
tag, double bit                  no replay, the bad ways are written invalid, the set and way are logged and the request is answered with ``core_rsp_err``
data lane, single bit            corrected in the response and counted, the array is not rewritten
data lane, double bit            the beat is answered with ``core_rsp_err``, and the event is counted and logged
partial store over a bad lane    the lane stays poisoned, stored with its check bits inverted, which decodes as uncorrectable
poisoned data toward the mesh    the WB or SnpRespData flit of that beat has its poison bit set
fill flit with poison            all four lanes of that beat are stored poisoned
===============================  ======================================================================================

On a double-bit tag error a READ is answered with two beats of zeros, a WRITE with an acknowledgement (the store is dropped) and a PROBE with the lines of that set reported not resident, each with ``core_rsp_err`` set. Because the address of a bad way is unknown, no ``core_inv`` is required for it. Every decode that finds an error counts once, so a poisoned lane that is read again is counted again.

Errors are injected for test through the configuration register ERR_INJECT, which flips chosen bits of the next codeword that the armed bank writes.

Reset
-----

There is one reset, ``rst_n``, asynchronous and active low. It passes the two-flop synchronizer ``l2_reset_sync`` at the top, then one register per bank in the spine, and enters each bank as a synchronous reset. No other flop has an asynchronous reset, since no ASAP7 scan flop has one. In ``test_mode`` the synchronizer is bypassed so that the tester controls reset directly.

A reset of the L2 alone discards every line, dirty lines included, and every transaction in flight. Requests that were accepted and not answered are never answered. While any part of the L2 is in reset or initializing its tags, the ports behave as follows.

* ``core_req_ready`` is low, so no request is accepted.
* ``core_rsp_valid`` and ``core_inv_valid`` are low.
* ``mesh_tx_active`` and ``mesh_tx_valid`` are low, ``mesh_rx_valid`` is ignored and no credit is returned.

No port therefore accepts a transfer while the logic behind it is in reset. After reset ends, ``core_req_ready`` rises once every bank has written its 64 tag rows, which takes about 70 edges (estimate). An access presented in the first cycle after reset waits until then, and is then accepted and performed like any other. It misses, since every line is invalid, and its read leaves on the mesh once the link is up again.

The chip must reset the core's record of outstanding L2 requests with the L2, or discard it, and the mesh stop must follow the link rules above.

Modes and test
--------------

======  ======  =======  ===========  ==========================
Mode    Period  scan_en  test_mode    Use
======  ======  =======  ===========  ==========================
func    889 ps  0        0            normal operation
shift   10 ns   1        1            scan shift at 100 MHz
======  ======  =======  ===========  ==========================

The modes are set by case analysis on ``scan_en`` and ``test_mode``. Full scan uses scan flops swapped in after the floorplan and stitched by location after the first global placement. Each bank has 4 chains (``scan_in[3:0]`` and ``scan_out[3:0]``, declared in its RTL and tied low until stitched), and the top has 4 of its own, so the top has 36 chains. Bank b uses top chains [4b+3:4b] and the top's own chains are [35:32]. Clock gating uses ICG cells through ``l2_clock_gate``, whose test enable is tied to ``scan_en``.

Floorplan and clocking
----------------------

The die is a rectangle of about 850 um by 445 um. Four banks form the south row (banks 0 to 3, west to east) and four the north row (banks 4 to 7). A horizontal spine of about 70 um between the rows holds all of the top's logic. Each bank touches the spine with the one edge that carries all its signal pins, so south-row banks stand in R0 and north-row banks in MX, all from one abstract. Bank pins are on M5 and M3 on the top's track grid, and each bus keeps its x position in every copy, so the spine's buses run straight between a south bank and the north bank above it. The plain channels between banks of a row are at most 12 um wide.

The core port's pins lie in the middle of the south edge, above banks 1 and 2, and the mesh port's pins in the middle of the north edge, above banks 5 and 6. Their nets cross one bank on M7 to the port registers in the spine. Clock and reset enter at the middle of the south edge, and the scan and test ports on the west and east edges.

Inside a bank the port registers lie along the spine edge, the tag macros and the lookup logic near the middle of that edge, and the data and check macros along the far edge and the sides with their pin edges facing the logic. Data pair p and check macro p sit together. No macro is rotated by 90 degrees, and a strip at each macro's pin edge is kept free for hold buffers.

==========  ========================================================  ==========================================================
Layer       Bank                                                      Top
==========  ========================================================  ==========================================================
M1 to M5    routing, rails, M5 straps                                 routing in the spine and the channels
M6          two thirds, with the bank's power straps                  buses over banks, in the reserved third only
M7          not used                                                  vertical buses over banks, power stubs to the banks' M6 pins
M8, M9      not used                                                  power only
==========  ========================================================  ==========================================================

The reserved M6 tracks form seven horizontal bands 8.64 um tall at a pitch of 25.92 um, one centred in each 25.92 um slice of the bank, so the pattern is symmetric about the bank's horizontal centre line and lands in the same place in R0 and MX copies.

The bank's power pins are its M6 straps. The top's M7 stubs join them to an M8 and M9 mesh fed from bumps. VDD and VSS bumps each lie on a 50 um square grid over the whole die, the two grids offset by half a pitch in x and y, and a bump is a source only where its 16 um pad lies over an M9 strap.

There is one clock, ``clk``. The top's tree drives each bank's ``clk`` pin early by that bank's own insertion delay, so that bank and top registers share one mean arrival, and every port budget is counted from that arrival. Inside a bank the SRAM clock pins hang on the register tree, not on a tree of their own, and are clocked about 25 ps ahead of the registers that drive them. Every macro input needs 50 ps of hold at every corner, while an RVT scan flop gives about 42 ps at the fast corner against 58 ps (hold plus 8 ps uncertainty). The early macro clock covers most of that gap without buffers and also speeds the read paths. The hold buffers that remain are counted in the bank's cells.

Sizes and margins
-----------------

Figures marked (estimate) rest on planned cell counts or on the kit's macro timing, which exists for one typical corner only. They are corrected from the synthesis and layout runs recorded in the runs table.

Bank outline
~~~~~~~~~~~~

The bank's height is 181.44 um, which is 7 x 25.92 um. M6 runs horizontally at a pitch of 64 nm, so the height holds 2,835 M6 tracks and each 8.64 um band holds 135. Seven bands reserve 945 tracks, exactly a third. A height that is only a multiple of 8.64 um cannot keep the bands symmetric and reserve exactly a third: 6 or 7 bands in 19 or 20 units reserve 30% to 37%. The height is also 672 standard-cell rows of 0.27 um, an even number, so the rails of an MX copy line up with the top's rows.

Among multiples of 25.92 um, seven slices give the die nearest 2:1.

======  ==========  ============  ===============  ======
Slices  Height      Width at 54%  Die (estimate)   Ratio
======  ==========  ============  ===============  ======
6       155.52 um   230.4 um      977 x 393 um     2.5
7       181.44 um   197.5 um      850 x 445 um     1.9
8       207.36 um   172.8 um      746 x 497 um     1.5
======  ==========  ============  ===============  ======

The width follows from the utilization of 54% at RTL freeze. The macros cover 15,752 um2 per bank.

=================  =====  ===============  =============
Macro              Count  Size             Area
=================  =====  ===============  =============
fakeram_256x128    8      16.72 x 84.0 um  11,235.8 um2
fakeram7_64x256    2      33.25 x 46.8 um  3,112.2 um2
fakeram7_256x32    4      8.36 x 42.0 um   1,404.5 um2
total              14                      15,752.5 um2
=================  =====  ===============  =============

Standard cells, hold buffers included, add about 3,600 um2 (estimate, 25,000 cells). At 54% the bank needs (15,752.5 + 3,600) / 0.54 = 35,838 um2, or 197.5 um at a height of 181.44 um. The width is a multiple of 1.728 um, which is 32 placement sites of 54 nm, 36 M5 tracks of 48 nm and 27 M7 tracks of 64 nm, so every copy, mirrored or not, lands on the top's sites and tracks. The two candidates are 196.99 um (114 steps, 54.1%) and 198.72 um (115 steps, 53.7%). The width is fixed at trial synthesis from the measured cell area, and is about 200 um.

Die and spine
~~~~~~~~~~~~~

Four banks of 198.72 um and three channels of 12 um take 830.9 um of the 850 um width, which leaves about 9.5 um on the west and east edges for the scan and test pins. Two bank rows take 362.9 um of the 445 um height. About 12 um go to the south and north edge strips, which leaves about 70 um for the spine.

The spine carries the buses between the banks and the port logic in its middle. Just west of the middle, the outputs of banks 0, 1, 4 and 5 (about 670 signals each) and the broadcast request, fill, snoop and configuration buses (about 670 signals) cross, about 3,400 wires (estimate, with every bank's buses running to the middle). A 70 um spine offers 1,458 M4 and 1,093 M6 horizontal tracks, and the reserved M6 bands over the two bank rows add 1,890, so that cut uses about 76% of the horizontal tracks above M2 (estimate). The vertical nets of the core and mesh ports cross a bank on M7, where two banks give about 6,200 tracks for about 670 signals per port.

Cells
~~~~~

====================  ================  ==============================================================
Level                 Cells (estimate)  Basis
====================  ================  ==============================================================
``l2_bank``           25,000            at ``LINE_BUFFERS`` = 2, hold buffers included
top, own logic        17,000            core port, distribution, crossbar, mesh port, miss queue, probe, configuration
half-station queues   6,500 flops       8 banks x 3 entries x 270 bits, added to the top
all                   217,000           8 x 25,000 + 17,000, with the 6,500 queue flops on top of it
====================  ================  ==============================================================

``LINE_BUFFERS`` is set between 1 and 3 at trial synthesis so that a bank comes nearest 25,000 cells. At most 28% of the cells of each level are SLVT.

Port budgets
~~~~~~~~~~~~

============  =====================  ==========================================================================
Port          Budget                 Basis
============  =====================  ==========================================================================
bank inputs   by 60% (533 ps)        the top's side carries up to about 320 um of spine wire, while the bank's side only reaches its input register
bank outputs  within 30% (267 ps)    clock to output and the short wire from the output register at the edge, which leaves the top about 590 ps for the spine and the queue write
core port     315 ps in and out      adjacent core, driven by a BUFx4 and loaded with 4 fF
mesh port     445 ps in and out      across the tile channel, driven by a BUFx4 and loaded with 10 fF
============  =====================  ==========================================================================

The core and mesh budgets leave 547 ps and 417 ps for the path from an edge pin across one bank on M7 (about 190 um) to the port register in the spine, after 27 ps of uncertainty. Every bank port meets its budget in all eight placements, as measured by the flat timing.

Timing targets are 889 ps at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, and hold at SS and FF with 8 ps uncertainty.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The hit latency of 10 edges equals its limit, so there is no spare station on the return path. Edges 7 to 9 exist because a bank cannot be stalled within a cycle from across the partition edge. The probe latency is 14 against 16, which leaves two edges of margin.

The half-station queue has three entries because a credit takes three edges to return to the bank (the queue is read, the credit pulse is registered at the top, and the bank registers it), so three entries keep one bank sending one beat per cycle while the core accepts.

IR drop
~~~~~~~

Static IR drop is at most 3% per rail. Drops inside a bank and in the top's grid add, so the budget is split: 1.0% inside a bank, from its M6 pins to its cells and macros, and 2.0% at the top, from the bumps to the banks' pins. The top takes the larger share because its grid carries the current of all eight banks as well as its own. The macro powers used are 4.0 mW per fakeram_256x128, 2.5 mW per fakeram7_64x256 and 1.5 mW per fakeram7_256x32 (estimates), which is 43 mW of macro power per bank.

References
----------

"Checking Out Zen 4's Die Photo" (Chips and Cheese), section "L2 Cache SRAM".
