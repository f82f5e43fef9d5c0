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

Every macro read is synchronous. The address is captured at a clock edge with ``ce_in`` high, and the data is valid after that edge until the next edge. A write returns the old row. The output is not defined after an edge at which ``ce_in`` was low. The kit ships an abstract and a timing view for the three macros but no layout and no simulation model, so the project writes its own models, with the macros' cell and port names, that behave this way and give unknown data where the output is not defined. The timing view is for one typical corner only, so every figure that rests on it is an estimate. Because there is no layout, the SRAM cells are left empty in the bank's GDS, and DRC and LVS take them as black boxes drawn by their LEF pins. DRC then leaves out every marker within the box of a macro's pins on their layer, so it does not judge the bank's wires against a macro's pins and rails inside that box (M4 within the macro's outline). The router's own check still judges the bank's wires against the macros' pins and obstructions. When the GDS carried the macros' LEF shapes, DRC counted the abstract's own 24 nm gaps between pins and rails as faults of the bank (run record "Bank sign-off fixes").

Tag and data arrays are not reset. After reset each bank writes all 64 rows of both tag macros as invalid with valid check bits, and only then raises ``ready``.

Error codes
~~~~~~~~~~~

Both codes are Hsiao codes, in which every column of the check matrix has odd weight. Check bit i is the XOR of the data bits whose column has bit i set.

* Data, (72,64): columns 0 to 55 are the 56 bytes of weight 3 in ascending order, and columns 56 to 63 are 8'h1F rotated left by 0 to 7. Each check bit covers 26 data bits. A lane codeword is {check[7:0], data[63:0]}, bit 0 being data bit 0.
* Tag, (46,39): columns 0 to 34 are the 35 seven-bit values of weight 3 in ascending order, and columns 35 to 38 are 7'h1F rotated left by 0, 2, 4 and 6.

The syndrome is the recomputed check XOR the stored check. A syndrome equal to a data or check column is a single error, which is corrected (a check-bit error leaves the data as it is). Every other nonzero syndrome is uncorrectable.

A poisoned lane or entry is stored with all its check bits inverted, which gives syndrome 8'hFF (data) or 7'h7F (tag) and decodes as uncorrectable. Note that one further flip of data bit 0, 3, 9, 19, 34, 35, 50, 55 or 56 to 63 of a poisoned data lane gives the syndrome of a single error, so that lane is then reported as corrected and its poison is lost. This cannot be avoided with 8 check bits over 64 data bits, because every column of weight 3 is in use. The tag code has no such case.

Replacement
~~~~~~~~~~~

Replacement is tree pseudo-LRU with 7 bits per set, held in 448 flops per bank rather than in a macro. The bits are in heap order: bit 0 is the root and points to ways 0 to 3 when it is 0, bits 1 and 2 split ways 0 to 3 and 4 to 7, and bits 3 to 6 split the pairs 0-1, 2-3, 4-5 and 6-7 (0 points to the lower half). The tree is updated by READ hits, WRITE hits in E or M and fill installs. A miss's choice of victim, a store to a line in S, a snoop and a probe leave it unchanged. An update sets every node on the path of the way just used to point away from it. The state after reset is free, since the choice is correct from any state.

A miss takes the lowest invalid way that no other line buffer of the bank holds in that set. When there is none, it walks the tree from the root but never enters a subtree whose ways are all held by line buffers.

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
core port               the request-bus registers, one copy for the west banks (0, 1, 4, 5) and one for the east banks (2, 3, 6, 7), loaded at every edge with the oldest waiting request, and a 2-entry skid, sending requests to the banks in acceptance order against ``REQ_CREDITS`` (6) request credits per bank, and the output register with one skid entry for ``core_rsp_*``
request distribution    bank decode and the broadcast request bus along the spine
return crossbar         a queue of ``RSP_CREDITS`` (4) entries per bank at its half station, credited to the bank, a round-robin 4:1 register per half (banks 0 to 3 south, 4 to 7 north), and a 2:1 stage with the probe result into the core-port output register
invalidate path         a queue of ``INV_CREDITS`` entries per bank for ``inv_*``, credited to the bank, served round robin into the ``core_inv`` register
miss queue              one bit per line buffer of every bank for reads in flight, and one for write-backs in flight, which admit fills and write-back acknowledgements; no addresses are held at the top
mesh port               flit registers each way, per-class credit counters, the link-active handshake, receive queues, snoop intake, fill steering, and the grant arbiter for bank traffic toward the mesh
probe sequencer         one probe step to every bank, and the gather of the eight results into the 64-bit resident and tagged masks
configuration decoder   the configuration registers, error injection, error counters and the error log
reset and clock         reset synchronizer ``l2_reset_sync``, one reset register for the top's logic and one per bank, clock gates through ``l2_clock_gate``
======================  ====================================================================================

Bank units
~~~~~~~~~~

======================  ====================================================================================
Unit                    Function
======================  ====================================================================================
input registers         a request queue of ``REQ_CREDITS`` (6) entries for core requests and probe steps, which is their input register, a fill register for fills and write-back acknowledgements, and a snoop register, each with its own credits; ``rst_n`` also passes a register
arbiter                 picks one operation per cycle for the tag port, reserves the data slots that it will use, and holds operations that the same-set interlock blocks
tag check               eight raw tag compares with the eight tag syndromes in parallel, repair of the row on an error
pending-row registers   one per tag macro, holding a row from its decision until its write, forwarded to any lookup of that set
replacement state       7 pseudo-LRU bits for each of 64 sets, in flops
data path               SEC-DED decode per 64-bit lane, byte merge for partial stores, encoder, poison, error injection
line buffers            ``LINE_BUFFERS`` buffers (1, see Cells) with the miss, fill and write-back control, and the write-back table of one entry per buffer
snoop control           one snoop at a time, matched against the write-back table and then the tag row
probe step              eight tag reads for one page and the 16-bit result
tag initialization      writes the 64 tag rows after reset and raises ``ready``
return path             a return queue of 3 entries behind the ``rsp`` output register, sent against credits for the half-station queue, and a 2-entry invalidate queue
mesh side               one register for flits toward the mesh port, sent on the top's grant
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
2       bank   pick: the arbiter picks the request and the tag macros capture the set
3       bank   lookup register: eight raw compares, eight tag syndromes, pseudo-LRU bits of the set
4       bank   decision: hit, miss, victim or error, new row into the pending-row register, first data access {way[2], set, beat}
5       bank   data register with the raw first beat and its check bits; second data access
6       bank   bank output register (``rsp_*``) with the corrected first beat
7       top    half-station queue of that bank, written without a multiplexer
8       top    4:1 arbitration register of the half
9       top    core-port output register, 2:1 of the two halves and the probe result
10      core   first beat accepted
======  =====  ==================================================================================

The hit latency is 10 edges when ``core_rsp_ready`` is high and nothing else contends, which is the limit of 10. The second beat follows at edge 11. The addressed beat (PA[5]) comes first.

Requests leave the core port for the banks in the order in which they were accepted. The core-port input registers are the request bus itself. At every edge they load the oldest waiting request (one parked in the skid, else the one transferred at that edge), which reaches its bank's input register at the next edge if the top holds a request credit of that bank. A request that cannot go is parked in the skid, and every later request waits behind it. A probe step goes to all eight banks at once and needs a request credit in every bank and no other probe in flight.

Inside a bank, requests also leave the request queue in order. The arbiter gives the tag port to, in falling priority, a tag-row write from a pending-row register, a running probe step, a fill install, a snoop, the replay of a line buffer's request, and the head of the request queue. An operation that may touch data reserves the data slots two and three edges after its pick, so two lookups that use data are at least two edges apart and a row write always finds the tag port free in the slot between them. A request whose lookup cannot be resolved at its decision (its line is held by a line buffer or the write-back table, no line buffer is free, the return or invalidate queue is full, or a tag error was found) is retried. Its queue entry is kept, every younger request already picked is cancelled, and the queue picks again from it, so requests stay in order. A request queue entry is freed, and ``req_credit`` pulsed, when the request's lookup is resolved.

A bank reserves entries of its return queue at the decision (two for a read, one for a write acknowledgement), and sends a beat to the top only while it holds a credit for its half-station queue. The top's half arbiter takes round robin over its four banks, but after the first beat of a READ it takes only that bank until the READ's last beat. The core-port output stage serves the second beat of an open READ first, then the probe result, then the two halves alternately. The top's arbiters therefore never need to stall a bank, and ``core_rsp_ready`` going low fills the queues and stops the banks through their credits, never by dropping a beat. Snoop and write-back data leave on the path toward the mesh, so they never wait on ``core_rsp_ready``. A snoop passes the bank's snoop register and is looked up two edges after it arrives at the earliest.

A probe takes edges 1 and 2 like a read and then uses eight free tag slots in a row, which read the sets {PA[14:12], 0} to {PA[14:12], 7} in every bank at once (a row write can come between them, and nothing else is picked meanwhile). The bank pulses ``probe_valid`` at edge 11, the top gathers the eight results, and the core takes the result at edge 14, against the limit of 16. A probe starts only after a check, made one edge before, that no line buffer of the bank holds a line of its page. If such a line appears while it runs, the probe is sent back at its last step and waits for its page in the same way, so it never holds the arbiter while the install that it waits for is pending.

Operation timing
~~~~~~~~~~~~~~~~

The table gives each bank operation in edges from its pick P. A request picked at P = 2 entered the bank at edge 1.

=================================  ==================================  ========  ====================================  ===================================================
Operation                          Tag macros                          Decision  Data macros                           Out of the bank
=================================  ==================================  ========  ====================================  ===================================================
READ hit                           read P                              P+2       beat b at P+2, other beat at P+3      beat b at P+4, other beat at P+5
WRITE hit in E or M, full beat     read P, row write P+3 if changed    P+2       write P+2, pair's second P+3          acknowledgement P+4 (pair's second P+5)
WRITE hit, partial                 read P, row write P+3 if changed    P+2       read P+2, merge P+4, write P+5        acknowledgement P+4
WRITE with no byte enabled         as a full-beat store                P+2       none                                  acknowledgement P+4
miss, clean or invalid victim      read P, victim invalid at P+3       P+2       none                                  invalidation P+3, REQ requested from P+3
miss, dirty victim                 read P, victim invalid at P+3       P+2       victim read P+2, P+3                  invalidation P+3, WB once it has left and both beats are in, REQ after the second WB flit
fill install                       row read again P, row write P+3     P+2       beats written P+2, P+3                ACK requested from P+3, the missed request replayed as a new pick
snoop                              read P, row write P+3 if changed    P+2       in M, beats read P+2, P+3             SRSP requested once the beats are in and the invalidate queue is empty
probe step j (j = 0 to 7)          read P+j                            P+j+2     none                                  ``probe_valid`` after the last step's decision
=================================  ==================================  ========  ====================================  ===================================================

A pick needs the tag port free (no row write at that edge), its data slots free (which holds everything that may touch data behind a partial store), no operation of the same set picked one edge earlier, no repair in progress on its set and, for a request, room in the return and invalidate queues. The only bypass is the pending row of a decision made at the pick's edge, which is forwarded to that lookup.

Only a few inputs are used before their register. The request fields are written straight into the request queue's entries behind a clock gate per entry, and ``req_valid`` also steps the queue's write pointer and count. ``fill_valid`` and ``snp_valid`` enable their input registers, and ``tx_gnt`` reaches the register of ``tx_req`` through one compare. These paths are held to the bank's input budget.

Misses
~~~~~~

Each bank has ``LINE_BUFFERS`` line buffers, so it has that many misses outstanding, and the L2 has eight times as many. With ``LINE_BUFFERS`` = 1 the top's miss queue and write-back tracking have 8 entries each. The requirements' 16-entry miss queue assumed two line buffers per bank, and the RTL stays correct for 1, 2 and 3. A request that misses takes a line buffer, which is allocated only while its write-back table entry is free. At the decision the victim (lowest free invalid way, else the tree) is reserved. A valid victim is written invalid in the row and its ``core_inv`` is queued. A dirty victim's two beats are read into the line buffer at the two data slots after the pick and sent as a WriteBack, which opens its write-back table entry. The read, ReadShared for a READ and ReadUnique for a WRITE, is requested after that. A store to a line in S reserves that way, sends ReadUnique and keeps the line in S until the fill.

When both fill flits have arrived, the install reads the row again (an ordinary lookup of the set) and writes the reserved way with the tag, the state from the fill (S for FillS, E for FillE) and the capability tags from the flits, and both data beats. CompAck is requested from the edge of the row write. The missed request is then replayed from the line buffer, where it normally hits. If the line was snooped away between install and replay, the replay misses again and takes the same buffer once its CompAck has left. The miss latency depends on the mesh and is not specified.

Hazards inside a bank
~~~~~~~~~~~~~~~~~~~~~

A bank reads a tag row at its pick and writes it back later, so the following rules keep every row write based on current data. The bank-pipeline model checks them.

* Each tag macro has a pending-row register. A row is held there from its decision until its write, which issues at the next edge and takes priority over any pick. A lookup picked at the edge of a decision that writes the row reads the pending row instead of the macro's output. The error flags of a forwarded row are known from its forming, so the syndromes check only macro outputs.
* A lookup is held for one edge when the operation picked one edge before it has the same set, so that no lookup reads a row whose earlier operation has not yet decided. This applies after every lookup, not only after a store, because a fill install, a snoop and a miss that invalidates its victim all write the row.
* A fill reads its row again just before it installs, so it never writes a row from the copy that its miss read long before.
* A partial store reads its beat two edges after its pick, merges at four and writes at five. It reserves the data slots two, three and five edges after its pick, while every other operation that may touch the data macros reserves the two slots after its own pick. Nothing that may touch data is therefore picked from the partial store's pick until four edges after it, and its data accesses fall after the merged write. This keeps out requests to the line, misses in the set that could choose the stored line as their victim and write it back without the store's bytes, snoops, installs and a second partial store. Probe steps use the tag port only, are not held, and see the new row through forwarding.
* Two full-beat stores to the same line at the head of the request queue are picked together. They share one lookup and one row write, write their beats two and three edges after the pick and are acknowledged four and five edges after it. A full-beat store that reaches the queue head one edge after a lone full-beat store to the same line was picked joins that store's lookup in the same way, so a stream of stores to both beats of each line runs at one beat per edge from its first store. If the lookup does not hit in E or M, only the first is resolved and the second is picked again. Partial stores never merge, and no more than two stores share a lookup.
* A row write is skipped when no way entry changes (a read hit, a store hit to M that keeps the capability tags, SnpShared on S).
* An operation whose pick is cancelled (by a retry, a split pair or a repair) keeps no data slot.

Throughput
~~~~~~~~~~

Read hits to one bank need one tag access every second cycle and one data beat every cycle, so a bank can produce one 256-bit beat per cycle with half of its tag port free for tag writes. Full-beat stores to both beats of lines held in M also run at one beat per cycle, because two stores to one line share a lookup and a row write. A full-beat store that is not paired takes two cycles, so stores each to a different line run at one beat every second cycle. A partial store keeps every other data access out for four edges and uses one extra data slot for its write.

The core port carries one beat per cycle in each direction, which is 32 bytes per cycle or 36 GB/s at 1.125 GHz. The testbench's workload run measures ``beats_per_cycle`` over at least 512 back-to-back line reads that hit in one bank and ``store_beats_per_cycle`` over at least 512 back-to-back full-beat stores to both beats of lines in M in one bank. Both must be at least 1.0.

Core port
---------

The core port is valid/ready on its request and response channels. A READ returns the whole line as two beats, the addressed beat first. A WRITE carries one beat of data with 32 byte enables and two capability tags, and is answered by one acknowledgement. A PROBE names a 4 KB page and is answered by one response whose data holds the resident mask in bits [63:0] and the tagged mask in bits [127:64]. Bit i of each mask stands for line PA[11:6] = i of the page. A line is tagged when it is valid and any of its four capability tags is set.

``core_req_ready`` is a register. It is high only while the L2 is out of reset, every bank is ready, the mesh link is up and the core port's skid will have room after the edge. Responses carry the request's id, and responses to different requests can return in any order. Requests to one line are performed in the order in which they were accepted, and a READ sees every WRITE to its line that was accepted before it. The two beats of one READ are adjacent at the core port.

The L1 of the core is write-through and is not snooped, so the L2 is the core's point of coherence. Whenever a line leaves the L2 while the L1 may hold it, the L2 reports its address on ``core_inv_valid`` and ``core_inv_addr``. This happens on every eviction, of a clean or a dirty line, and on every SnpInvalid that finds the line valid. ``core_inv`` has no ready signal, so the core must accept it in the cycle in which it is valid and drop the line from its L1. A bank requests a write-back or snoop response toward the mesh only after its invalidate queue has drained, and the top grants no write-back or snoop response of a bank while an invalidation of that bank waits at the top. The invalidation therefore appears at the core port at least 4 edges before the first flit of the write-back or snoop response that belongs to it.

An invalidation can overtake the data of a READ to the same line, because the two use separate paths. The core must therefore use the data of a READ whose line was invalidated while the READ was outstanding for the load that issued it only, and must not keep it in the L1. Ways invalidated by a double-bit tag error get no invalidation, since their address is not known.

A store to a line held in S or I is sent as ReadUnique, and a read of a line in I as ReadShared. Clean victims are dropped silently after their ``core_inv``. A dirty victim is written back before the read for the new line is requested.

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

A two-flit message sends beat 0 first and beat 1 with the last bit. A fill always carries both data flits, also when it upgrades a line from S. ReadUnique is answered by FillE only. ReadShared is answered by FillS, or by FillE when no other agent holds the line, and the L2 then installs the line in E.

Transaction numbers of reads and write-backs are {000, bank, slot}, where slot is the index of the line buffer, which is also the index of the write-back table entry. A number names one read from its request until its CompAck has left, so the L2 never sends a request with a number whose CompAck is still owed. A read and a write-back of one buffer can share a number because their classes differ. A fill and a CompAck carry the number of their read, and a WbAck the number of its write-back. Snoops carry a number chosen by the home, and snoop responses and configuration replies echo the number of the packet that they answer. The bank leaves the bank bits of the number and of the line address at zero, and the top inserts them.

The top grants at most one message toward the mesh per cycle. Configuration replies come first, then CompAck, snoop responses, write-backs and requests. Within a class the top serves the banks round robin. That is how the top is built and not a property of the port, where the order between banks is free (interface specification, section "Messages"). A bank's REQ is not granted while the same bank requests ACK, SRSP or WB, so a read never overtakes a CompAck, snoop response or write-back that the same bank requested before it, while those never wait for REQ. The top ORs the bank number into ``addr[2:0]`` of every flit of a bank and into ``txn[4:2]`` of REQ, ACK and WB flits. The L2 holds at most 63 unspent mesh credits per class, so the home must never have more than 63 of its grants unspent. A grant reserves the class's credits (two for WB and SRSP, one otherwise), and a snoop response that turns out to be one flit gives the second credit back. A FILL flit or WbAck whose transaction number names no read or write-back in flight is dropped and its credit returned, and a flit of a class above 3 is dropped. The top marks a fill in progress only for a FILL flit that matches a read in flight, so a stray first flit is dropped on its own and never holds back a WbAck.

Snoops
~~~~~~

A bank answers one snoop at a time from the current state of the line. A match in the write-back table is checked first.

===========  ===============  ==================  ===========  ==============
Snoop        State found      Response            New state    ``core_inv``
===========  ===============  ==================  ===========  ==============
either       write-back open  SnpRespWb           I            no
SnpShared    M                SnpRespDataS        S            no
SnpShared    E or S           SnpRespS            S            no
SnpShared    I                SnpRespI            I            no
SnpInvalid   M                SnpRespDataI        I            yes
SnpInvalid   E or S           SnpRespI            I            yes
SnpInvalid   I                SnpRespI            I            no
===========  ===============  ==================  ===========  ==============

A write-back is open from the moment its victim is chosen until its WbAck arrives, and the victim way is already invalid in the tag row during that time. A snoop to such a line gets SnpRespWb, which carries no data. The home must then take the line's data from the write-back with the same line address, which it may already hold. Every other response without data lets the home use its own copy.

Credits
~~~~~~~

A transmitter sends a flit only while it holds a credit of the flit's class, and spends one credit per flit. Both transmitters hold no credits when the link comes up, and each receiver then grants its buffer depth by pulses, at most one per class per cycle. The L2 grants 2 FILL, 2 WBACK, 2 SNP and 1 CFG credits. The home must grant at least 2 WB and 2 SRSP credits and at least 1 credit in each other class. The L2 starts a two-flit message only when it holds two credits of the class, and sends the two flits on consecutive cycles.

Link bring-up
~~~~~~~~~~~~~

The link is up while both ``mesh_tx_active`` (from the L2) and ``mesh_rx_active`` (from the mesh stop) are high.

1. ``mesh_tx_active`` is low in reset. After reset it rises once every bank has initialized its tags and ``mesh_rx_active`` has been seen low since reset ended. It then stays high until the next reset.
2. The mesh stop raises ``mesh_rx_active`` after it sees ``mesh_tx_active`` high.
3. Both sides then grant their credits. The L2 captures ``mesh_tx_credit`` and ``mesh_rx_active`` at the same edge and counts every pulse captured at or after the edge at which it first captures ``mesh_rx_active`` high, while ``mesh_tx_active`` is high. Earlier pulses are ignored, so the mesh stop must not pulse a credit before it raises ``mesh_rx_active``.
4. When ``mesh_tx_active`` falls, the mesh stop lowers ``mesh_rx_active`` only once none of this L2's old transactions and credits remain in the mesh.

While the link is not up, the L2 ignores ``mesh_rx_valid``, sends no flit, returns no credit and accepts no core request. ``mesh_rx_active`` falling while ``mesh_tx_active`` is high is a fatal link error, after which the L2 must be reset.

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
* The home must handle one transaction per line at a time, so that a read of a line that arrives while its snoop of that line to this L2 is unanswered waits until the answer, and any data that it names, has arrived. A bank can send that read first, because a snoop response is requested only once its beats are read and the invalidate queue is empty, and the mesh keeps no order between classes.

Configuration
-------------

Configuration packets arrive in the CFG class of the mesh port and are handled one at a time. A packet takes effect at the edge at which it leaves the receive queue: a read returns the register's value from before that edge, and a write changes the register at that edge. Each packet is answered by CfgReadData with the value, or by CfgWriteAck with the written data echoed, and the next packet waits until the answer has left. The registers are listed in the interface specification.

An ERR_INJECT write with the arm bit set reaches the named bank's ``cfg_inj_arm`` and fields two edges after the write is executed. The bank then flips the chosen bits of the next data-macro write (a store, a merge or beat 0 of a fill install) or of the way entry changed by the next ordinary tag-row write, and pulses ``err_inj_done``, which clears the arm bit. Initialization and repair writes of the tag row do not count. A write with arm clear clears the bit but does not disarm a bank that is already armed.

The banks report every ECC event on ``err_*``. A pulse in the cycle before edge k is captured at k, the events of one cycle (up to eight) are summed at k+1 and counted at k+2, saturating, and a CfgRead executed at k+3 or later sees them. A clearing write executed at edge e sets the counts to the events summed at e. ERR_LOG is cleared the same way. ERR_LOG keeps an uncorrectable entry until it is cleared and otherwise takes the latest event. Among events of one cycle an uncorrectable one is taken first, then the lowest bank.

Errors and poison
-----------------

================================  ======================================================================================
Event                             Action
================================  ======================================================================================
tag, single bit                   the lookup is not used, the row is repaired (the lowest single-error way corrected, every double-error way invalid) and the operation is retried
tag, double bit, READ or WRITE    the bad ways are written invalid and the request is answered with ``core_rsp_err``, without retry
tag, double bit, other            a probe, snoop or install repairs the row the same way and is retried, finding the bad ways invalid
data lane, single bit             corrected in the response, rewritten only by a partial store's merge
data lane, double bit             the beat is answered with ``core_rsp_err``
partial store over a bad lane     a single-bit error is stored corrected, a poisoned lane stays poisoned unless the store covers all 8 bytes of the lane, and the acknowledgement has ``core_rsp_err`` clear
poisoned data toward the mesh     the WB or SnpRespData flit of that beat has its poison bit set
fill flit with poison             all four lanes of that beat are stored poisoned
================================  ======================================================================================

On a double-bit tag error a READ is answered with two beats of zeros and a WRITE with an acknowledgement (the store is dropped), both with ``core_rsp_err`` set. A PROBE response never carries ``core_rsp_err``: a probe step that meets a tag error repairs the row and starts again, and the bad ways then read as not resident. Because the address of a bad way is unknown, no ``core_inv`` is sent for it.

A repair takes three edges. The decision writes the row with every double-error way invalid into the pending-row register, the next edge finds the lowest single-error way, the edge after encodes its corrected entry into the pending row, and the row is written one edge later. Operations picked at the repair's decision edge and one edge before it are cancelled and replayed in order, and lookups of the set are held one edge so that the next lookup forwards the repaired row. A second single-bit error in another way is corrected by the retry.

A lookup reports at most one tag event, a double-bit error taking priority. A data event is reported for every beat read that finds an error (core read, merge read, victim read and snoop read), one edge after the beat, so an error that stays in the array is counted each time it is read. A tag event that meets a data event waits one edge.

Reset
-----

There is one reset, ``rst_n``, asynchronous and active low. It enters the two-flop synchronizer ``l2_reset_sync``, which samples it at every rising edge, so that reset asserts and releases at the second rising edge after ``rst_n`` changes. Only the synchronizer's first flop sees ``rst_n`` change between edges. Its output is the synchronous reset of the port registers, and it feeds one register for the top's logic and one register per bank in the spine, so every register takes reset at a rising edge of ``clk``. It enters each bank as a synchronous reset, where it passes one more register like every bank input. No flop has an asynchronous reset, since no ASAP7 scan flop has one. The two synchronizer flops are not scan flops and are in no chain. In ``test_mode`` a multiplexer after the second stage passes ``rst_n`` directly, so that the tester controls reset.

A reset of the L2 alone discards every line, dirty lines included, and every transaction in flight. Requests that were accepted and not answered are never answered, and no ``core_inv`` is sent for the lines discarded, so the core must empty its L1 itself when the L2 is reset. When ``rst_n`` falls before edge e, the synchronizer's output is low after edge e+1, the top's reset registers after edge e+2 and the bank's own reset register after edge e+3. The port registers ``core_req_ready``, ``core_rsp_valid``, ``core_inv_valid``, ``mesh_tx_valid``, ``mesh_tx_active`` and ``mesh_rx_credit`` are reset straight from the synchronizer's output, so they are low after edge e+2, all at the same edge. Requests taken at edges e to e+2 and flits taken at edges e and e+1 are discarded with the rest. They stay low while any part of the L2 is in reset or initializing its tags, ``mesh_rx_valid`` is ignored and no credit is returned, so no port accepts a transfer while the logic behind it is in reset.

Every bank output is defined after reset, the probe result registers included. After reset ends, each bank writes its 64 tag rows and raises ``ready``. ``mesh_tx_active`` then rises once ``mesh_rx_active`` has been seen low, and ``core_req_ready`` rises once the mesh stop has raised ``mesh_rx_active``. In the four-state reset check (run record "Reset taken at clock edges"), with ``rst_n`` low for the first 8 edges and the mesh side raising ``mesh_rx_active`` one edge after it saw ``mesh_tx_active``, the synchronizer released after edge 10, ``mesh_tx_active`` rose after edge 78 and ``core_req_ready`` after edge 81. An access presented in the first cycle after reset waits until then, and is then accepted and performed like any other. It misses, since every line is invalid.

The chip must reset the core's record of outstanding L2 requests with the L2, or discard it, and the mesh stop must follow the link rules above.

The assertions in the top's RTL are judged only while both the ``rst_n`` pin and the spine's reset register are high (``disable iff (!rst_n || !pin_rst_n)``). The spine's reset register has no reset of its own, so from a random or all-ones start it reads 1 before the first edge, and an assertion disabled by it alone judged registers that reset had not yet reached. Every module with assertions therefore takes the pin's reset on an input ``pin_rst_n`` that only assertions read, and synthesis drops it, so the top's netlist is unchanged (run record "Gate simulation from a random start"). New modules with assertions must take the same input. The bank's RTL has no assertions.

Modes and test
--------------

======  ======  =======  ===========  ==========================
Mode    Period  scan_en  test_mode    Use
======  ======  =======  ===========  ==========================
func    889 ps  0        0            normal operation
shift   10 ns   1        1            scan shift at 100 MHz
======  ======  =======  ===========  ==========================

The modes are set by case analysis on ``scan_en`` and ``test_mode``. Full scan uses scan flops swapped in after the power grid and stitched by location after the first global placement. Each level's flops are split into four strips of equal count from west to east, and each chain runs out from its ports and back. The kit's scan flop has only an inverted output, so the data inverts at every stage of a chain. ``scan_en`` is driven by a buffer tree with a fanout of 24 at most, built at stitching for slews of 150 ps and kept through later repairs, and every ``scan_out`` is driven by a buffer at its pin. A tree built for 200 ps left one routed pin at 323 ps, over the slew limit of 320 ps, in a rebuild of the bank (run record "Bank sign-off fixes"). With one line buffer each bank chain holds about 1,960 flops. Each bank has 4 chains (``scan_in[3:0]`` and ``scan_out[3:0]``, declared in its RTL and tied low until stitched), and the top has 4 of its own, so the top has 36 chains. Bank b uses top chains [4b+3:4b] and the top's own chains are [35:32]. No chain starts, ends or passes through a synchronizer stage. Clock gating uses one ICGx2 cell per gate through ``l2_clock_gate``, whose test enable is tied to ``scan_en``. The x2 size is used because each gated group's clock tree starts at its gate.

Model checking
--------------

Two Murphi models check the protocol and the bank pipeline before and beside the RTL. The mesh-message model holds two caching agents and the home with a bounded request buffer, one credit per class each way and classes without any order. It checks that one writer at a time holds a line, that every read returns the last written data, that no agent receives a message it does not expect, and that the system never deadlocks. The bank-pipeline model follows one bank cycle by cycle, with the tag row read at the lookup and written later, the pending rows, the interlocks, the line buffers and the write-back table, and only the stalls and bypasses stated above. It checks the same properties for the lines of one set. Planted bugs, each a known wrong rule in a copy of a model, show that each model catches what it is meant to catch. The sizes, run times and what each model leaves out are given in the model-checking document.

The bank-pipeline model found two rules too weak, and its counterexamples became the rules stated above.

* A partial store was interlocked only against requests to its own line. A read of another line of the same set could miss, choose the stored line's way as its victim and write it back before the store's merged write, which then landed in the way reserved for the new line. The store was lost. In the bank, the data slots that a partial store reserves keep every operation that may touch data, and so every miss of the set, from being picked until the merged write lands. The model excludes the stored line from the victim choice.
* The one-edge hold was applied only after a store. A fill that installs a partial store's line, followed one edge later by a read of that line, let the read take the old row, miss again and fetch memory's copy without the store. The hold now follows every lookup.

Writing the models settled these rules, which the specification states:

* A line buffer and its transaction number stay reserved until the line's CompAck has left, and a request to a line held by a line buffer waits like one to a line with an open write-back.
* ReadShared can be answered by FillE, and FillS never answers ReadUnique.
* The WriteBack named by a SnpRespWb can reach the home before or after the response, and the home holds the snoop's transaction until it has the data.
* A snoop for a line between its fill and its CompAck, data in a snoop response from a line in S, and SnpRespS or SnpRespDataS to a SnpInvalid are protocol errors.
* Only two full-beat stores to one line share a lookup, the first hitting in E or M. A newer pending row for a set replaces an unwritten older one, which it was formed from.

Floorplan and clocking
----------------------

The die is a rectangle near 2:1. Four banks form the south row (banks 0 to 3, west to east) and four the north row (banks 4 to 7). A horizontal spine between the rows holds all of the top's logic, and standard-cell rows exist only there, 1.08 um clear of the banks' pin edges. Channels and edge margins hold no cells. Each bank touches the spine with the one edge that carries all its signal pins, so south-row banks stand in R0 and north-row banks in MX, all from one abstract. Each north bank stands straight above its south partner, so the spine's buses run straight between them. The plain channels between banks of a row are 10.368 um wide, within the limit of 12 um. The sizes are derived below.

The core port's pins lie in the middle of the south edge and the mesh port's pins in the middle of the north edge, all on M7 at a nominal pitch of 0.256 um, clear of the M7 supply straps, so that the core port spans about 201 um. Their nets are held to M6 and M7. Their nets cross one bank on M7 to the port registers in the spine. Clock and reset enter at the middle of the south edge, in the channel between banks 1 and 2. Data bits are interleaved, so that write bit i lies beside read bit i. The scan and test ports are on M4 on the west and east edges, centred on the spine.

Inside a bank the pins lie on the spine edge, inputs on M5 and outputs on M3, in slots of 0.432 um. Every input pin except ``scan_en`` drives one BUFx2 placed at the pin. The four data buses are sliced by bit, so that bit i of ``req_wdata``, ``fill_data``, ``rsp_data`` and ``tx_data`` share one slot, with the byte enables between the bytes, and the control groups sit between the low and high halves. The port registers lie along the spine edge. The tag macros sit near the middle of the spine edge, facing a lookup channel of 25.92 um between them. Data pairs 0 and 3 are stacked on the west and east edges and pairs 1 and 2 on the far edge, each facing a channel of its own. Check macros 1 and 2 are stacked on data macros 2 and 5, and check macros 0 and 3 sit over the side channels near the encoder, facing data macros 1 and 7. No macro is rotated by 90 degrees (only R0 and MY are used). Each macro has a halo of 1.08 um beside and 0.54 um above and below it, and a strip of 3.24 um at its pin edge kept free of logic for hold buffers.

==========  ========================================================  ==========================================================
Layer       Bank                                                      Top
==========  ========================================================  ==========================================================
M1          rails and pin access                                      rails in the spine
M2 to M5    routing, M5 straps                                        routing in the spine, M5 straps
M6          two thirds, with the bank's supply straps                 buses over banks in the reserved third only, straps in the spine
M7          not used                                                  routing, pins, supply straps over the whole die
M8, M9      not used                                                  power only
==========  ========================================================  ==========================================================

Signals route on M2 to M6 in the bank and on M2 to M7 at the top, and the clock on M4 to M6 and M4 to M7. The reserved M6 tracks form seven horizontal bands 8.64 um tall, centred at 12.96 + 25.92k um (k = 0 to 6) from the bank's edge, so the pattern is symmetric about the bank's horizontal centre line and lands in the same place in R0 and MX copies. Over every bank the top blocks M6 outside the bands.

The bank's supply pins are six groups of M6 straps centred at 25.92k um (k = 1 to 6), between the reserved bands. M6 is at most 0.64 um wide, so each group holds two VSS and two VDD straps of 0.544 um, whose positions the integration notes give. A third strap per net nearer the centre took the M6 tracks that cross the lookup channel, and global routing then failed there. The bank also has M1 and M2 rails and M5 straps of 0.216 um at a 2.7 um pitch, to which the macros' M4 rails are joined, and the rail ends beside the macros are fed by short straps. The top has the same rails in the spine, M5 straps of 0.12 um at a 5.4 um pitch there, M6 strap pairs of 0.544 um at a 10.8 um pitch in the spine, and M7 strap pairs of 0.544 um at a 10.8 um pitch over the whole die, which drop onto each bank's M6 pins through V6 vias. Above them run M8 horizontal straps and M9 vertical straps, 2.0 um wide as the rules allow, each net at a 6.25 um pitch with VDD and VSS centres 3.125 um apart, so that each net covers nearly a third of both layers. VDD bumps lie on a 50 um grid centred on the die, and VSS bumps on the same grid shifted by 25 um in x and y. A VDD strap sits 1.5625 um east of each VDD bump column, so that each 16 um pad covers two or three straps of its own net, and each pad is a source at three points on each strap that it covers. On the present die this gives 171 VDD bumps and 144 VSS bumps, all of them sources, at 1,485 and 1,296 points. The counts are derived in section "IR drop" below.

There is one clock, ``clk``. The two levels are balanced so that their registers share one mean arrival, from which every port budget counts.

The bank's tree is built with no skew on purpose, and its cells and nets, clock gates included, are kept through every later repair. When the repairs were free to resize and move tree cells they spent skew on data paths, the routed tree spread over 120 ps and the request queue entries behind the input pins ended up to 73 ps late. Each SRAM clock pin is driven by a buffer of its own (BUFx6f, BUFx8 or BUFx12) at a tap of the ungated register tree, a net whose path to ``clk`` passes buffers only with an even number of inverters, within about 40 um of the macro. The timer picks the tap and size to clock the macro 15 ps ahead of the mean register arrival by the placement estimate, which the routed bank reads about 10 ps earlier, so about 25 ps ahead. Macros hung on the nearest leaf buffer instead saw a gated clock wherever that leaf lay behind a clock gate. Every macro input needs 50 ps of hold at every corner, while an RVT scan flop gives about 42 ps at the fast corner against 58 ps (hold plus 8 ps uncertainty). The early macro clock covers that gap without buffers and also speeds the read paths. The net between each input pin (except ``clk`` and ``scan_en``) and its pin buffer is kept through the clock tree and routing repairs as well, so no hold buffer stands ahead of the pin buffer. The routing stage ends with a repair on extracted parasitics, with 8 ps of setup and 6 ps of hold margin, that routes its changes again. The run record "Bank sign-off fixes" gives these figures for the routed bank at SS.

=============================  ==================================================================
Figure                         Routed bank, flow commit c5489fe
=============================  ==================================================================
port register skew             30.0 ps, against the sign-off limit of 44.45 ps
skew of all registers          47 ps, mean register arrival 312.5 ps
SRAM clock lead                thirteen macros 25 to 37 ps ahead of the mean, data macro 7 24 ps behind
input pin load                 0.72 fF median, 2.7 fF largest (``req_valid``)
flow's own slack               +6.0 ps setup, +12.4 ps hold
=============================  ==================================================================

Data macro 7 is late because gated branches cover the corner around its clock pin, and the nearest tap of the ungated tree is 51 um away.

The banks' ``clk`` pins are not sinks of the top's tree. The tree is built for the top's own registers and clock gates, which the tree builder may clone, and the eight pins hang on a branch of their own, held to M6 and M7: a trunk buffer beside the tree's root, repeaters along the middle of the spine at most 115 um apart, and one buffer per bank column that drives the south and the north copy. Each bank's mean register, which is its pin arrival plus the middle of the view's shortest and longest clock tree path at the pin's slew, is balanced to the mean arrival at the top's registers within 15 ps at SS on global routes. Delay buffers go behind the tree's root when the top is early and behind a column buffer when a bank is early, and the balance runs after the tree and again after the setup repair. With the banks as sinks the tree builder balanced the top's registers against each bank's longest insertion, which left the banks' registers about 200 ps ahead of the top's. Section "Clock latency and skew" gives the arrivals on global routes and on the routed layouts.

Sizes and margins
-----------------

Figures marked (estimate) rest on planned cell counts or on the kit's macro timing, which exists for one typical corner only. They are corrected from the synthesis and layout runs recorded in the runs table.

Bank outline
~~~~~~~~~~~~

The bank's height is 181.44 um, which is 7 x 25.92 um. M6 runs horizontally at a pitch of 64 nm, so the height holds 2,835 M6 tracks and each 8.64 um band holds 135. Seven bands reserve 945 tracks, exactly a third. A height that is only a multiple of 8.64 um cannot keep the bands symmetric and reserve exactly a third: 6 or 7 bands in 19 or 20 units reserve 30% to 37%. The height is also 672 standard-cell rows of 0.27 um, an even number, so the rails of an MX copy line up with the top's rows.

The width follows from the utilization of 54% at RTL freeze. The macros cover 15,752 um2 per bank.

=================  =====  ===============  =============
Macro              Count  Size             Area
=================  =====  ===============  =============
fakeram_256x128    8      16.72 x 84.0 um  11,235.8 um2
fakeram7_64x256    2      33.25 x 46.8 um  3,112.2 um2
fakeram7_256x32    4      8.36 x 42.0 um   1,404.5 um2
total              14                      15,752.5 um2
=================  =====  ===============  =============

The first estimate counted about 3,600 um2 of standard cells (25,000 cells), which gives (15,752.5 + 3,600) / 0.54 = 35,838 um2, or 197.5 um at a height of 181.44 um. With one line buffer the placed netlist holds about 5,500 um2 of cells and taps, and a reserve of 262 um2 for hold buffers (two BUFx2 for each of the 1,800 macro signal inputs) is added, so the bank needs about 39,800 um2, or 219.6 um. The width is a multiple of 1.728 um, which is 32 placement sites of 54 nm, 36 M5 tracks of 48 nm and 27 M7 tracks of 64 nm, so every copy, mirrored or not, lands on the top's sites and tracks. At 127 steps the bank is 219.456 um wide. Its core, which leaves 1.08 um under the pin edge, is 219.456 um by 180.36 um and is filled to 54.0%. These figures come from the bank's placement with one line buffer (run record "Bank placement at the slow corner"), and the width was kept at RTL freeze.

Among multiples of 25.92 um, seven slices give the die nearest 2:1, with the estimated cell area as with the placed one (widths unrounded).

======  ==========  ==============  ==========  ==============  ==========
Slices  Height      Width (est.)    Die ratio   Width (placed)  Die ratio
======  ==========  ==============  ==========  ==============  ==========
6       155.52 um   230.4 um        2.41        256.2 um        2.67
7       181.44 um   197.5 um        1.85        219.6 um        2.04
8       207.36 um   172.8 um        1.46        192.1 um        1.62
======  ==========  ==============  ==========  ==============  ==========

Die and spine
~~~~~~~~~~~~~

The die is derived from the bank. Its width is two edge margins of 8.64 um, four banks and three channels of 10.368 um (6 x 1.728 um, the largest such step under the limit of 12 um). Its height is two edge margins of 8.64 um, two bank rows and the spine. At RTL freeze the die is 926.208 um by 453.6 um (2.04:1). The first estimate of 850 um by 445 um assumed a bank of about 200 um and a spine of about 70 um.

The spine is 73.44 um tall. Its height is of the form 4.32 + 8.64k um, which puts the mirrored north row back on the top's rows and M6 tracks. A trial global route with the next smaller step, 64.8 um, overflowed 5,867 gcell edges on the horizontal layers, and 73.44 um routed without overflow, with the same placed worst slack within noise (top layout runs, stand-in bank view, RTL 7cf04f8). Bank c of each row (c = 0 to 3) stands at x = 8.64 + 229.824c um, the south row at y = 8.64 um in R0 and the north row at y = 263.52 um in MX, so every bank pin keeps its x in both rows.

The spine's rows, 1.08 um clear of the banks on each side, are 71.28 um by 908.928 um, which is 64,788 um2 and the core area that sign-off reports for the top. The top's own cells take 10,827 um2 of it (16.7%) in its first routed layout (runs table, run "signoff-top-first"), so the spine's height is set by its routing, not by cell area.

The spine carries the buses between the banks and the port logic in its middle. Each bank has about 670 output signals, and the broadcast request, fill, snoop and configuration buses add about 670 more. On the first top placement up to 4,180 nets crossed one vertical cut, because every bank's return bus (270 bits) and mesh bus (317 bits) ran to one place in the spine. A 64.8 um spine held about 2,500 horizontal tracks that routing can fill, plus 1,890 in the reserved M6 bands over the two bank rows, which is why it overflowed. The taller spine adds about 13% of horizontal room. The banks are now selected with one-hot AND-OR trees that follow the floorplan, so that fewer buses cross the middle. Each half station selects among its four banks as an OR of the west pair and the east pair, and the mesh side combines each south bank with the north bank above it first, then the two west and the two east columns. The vertical nets of the core and mesh ports cross a bank on M7, where two banks give about 6,900 tracks for about 670 signals per port.

Port pins
~~~~~~~~~

The core and mesh port pins stand on every fourth M7 track (0.256 um) and skip the M7 supply straps, each pair of which takes 1.632 um (two straps of 0.544 um and the gap between them) in every 10.8 um. The core port's 667 pins need 666 x 0.256 = 170.5 um of tracks, and the 18 or 19 strap pairs that they skip add about 30 um, which gives the span of about 201 um (363.024 um to 563.856 um in the routed top). The mesh port's 647 pins span about 194 um in the same way. Both spans lie over banks 1 and 2 (or 5 and 6) and the channel between them, so each port's vertical nets cross one bank on M7.

Cells
~~~~~

====================  ================  ==============================================================
Level                 Cells (estimate)  Basis
====================  ================  ==============================================================
``l2_bank``           25,000            at ``LINE_BUFFERS`` = 2, hold buffers included
top, own logic        17,000            core port, distribution, crossbar, mesh port, miss queue, probe, configuration
half-station queues   6,500 flops       8 banks x 3 entries x 270 bits, added to the top
all                   217,000           8 x 25,000 + 17,000, with the queue flops on top of it
====================  ================  ==============================================================

The first synthesis (commit 5950429, run record "First synthesis of both levels") gave more than these estimates, before scan and hold buffers.

==================================  ========  ======  ==========================================================
Level                               Cells     Flops   Note
==================================  ========  ======  ==========================================================
``l2_bank``, ``LINE_BUFFERS`` = 1   27,201    7,738
``l2_bank``, ``LINE_BUFFERS`` = 2   30,001    8,658   request queue 2,083 flops, control 1,713, each line buffer 808, return queue 1,095
``l2_bank``, ``LINE_BUFFERS`` = 3   32,417    9,578
top, own logic                      29,649    14,046  9,264 flops in the two half stations of four entries per bank
==================================  ========  ======  ==========================================================

The excess comes from flops and from about one inverter for every two flops, since the plain flop of the kit has only an inverted output and registers keep their true value. The half stations grew when the queue became four entries deep, the length of the return credit loop (section "Latency and throughput"). ``LINE_BUFFERS`` is set between 1 and 3 so that a bank comes nearest 25,000 cells, which is 1 on these figures, about 19% over the estimate with hold buffers counted. It is therefore 1, and one fill per bank can be outstanding, so the top's miss queue has 8 entries where the requirements name 16 for two line buffers (section "Misses"). A later synthesis with one line buffer gives 26,248 cells (7,843 flops), and the netlists of RTL freeze give 27,283 cells for the bank and 29,074 for the top's own logic (runs table, run "synthesis" at fd0efee).

As placed, with scan, repair and buffers, a bank holds 29,503 logic cells, 9.7% of them SLVT (bank placement with one line buffer, run record "Bank placement at the slow corner"), and the top 51,969 of its own (placement of RTL a2b7a7a, run record "Top placement at the slow corner"), so the L2 places about 288,000 cells against the estimate of 217,000. The clock tree and hold repair add more. The rerouted bank holds 42,175 logic cells, 15.8% of them SLVT, of which 8,944 are hold cells, and the routed top 65,719 of its own with 5,332 hold cells (run record "Hold cells"). In the bank 6,327 hold cells pad scan inputs, because the chains were stitched by location before the clock tree existed and most hops join flops under different tree nodes, where the 5% OCV on both branches outweighs one flop's clock-to-output. Another 1,829 pad registers written from input pins, whose earliest arrival of 20 ps after the mean is less than the OCV on the capture register's whole insertion delay. Reordering each chain by clock tree node after the tree is built took a trial bank to 3,308 hold cells and 36,610 logic cells with setup and hold met in the flow. It is not in the signed-off bank, since it rebuilds the bank from its floorplan and needs new sign-off runs of both levels. The whole L2 holds 8 x 42,175 + 65,719 = 403,119 routed logic cells and 112 macros, against the estimate of 217,000 cells.

At most 28% of the cells of each level are SLVT. Synthesis maps to RVT and LVT cells only, with RVT flops and clock gates, so SLVT cells enter only through timing repair after placement. At both levels the repair moves SLVT cells with slack back to LVT until at most 25% are SLVT, and never uses SLVT for slew, load or fanout buffers. The project's share check holds every level to the limit. Registers are kept as written and hold their true value.

Port budgets
~~~~~~~~~~~~

============  =====================  ==========================================================================
Port          Budget                 Basis
============  =====================  ==========================================================================
bank inputs   by 60% (533.4 ps)      the top's side carries up to about 320 um of spine wire, while the bank's side only reaches its input register
bank outputs  within 30% (266.7 ps)  clock to output and the short wire from the output register at the edge, which leaves the top about 590 ps for the spine and the queue write
core port     315 ps in and out      adjacent core, driven by a BUFx4 and loaded with 4 fF
mesh port     445 ps in and out      across the tile channel, driven by a BUFx4 and loaded with 10 fF
scan ports    20% of the period      178 ps in ``func`` and 2 ns in ``shift``, driven by a BUFx4 and loaded with 4 fF
============  =====================  ==========================================================================

Every budget is counted from the mean clock arrival at the registers of its level. Every minimum delay is 0, except at the bank's functional inputs, which arrive no earlier than 20 ps after the mean clock edge in both modes. Each of them is driven by a top register whose clock-to-output at FF is at least 32 ps, and the other 12 ps are left to skew between the levels. With a minimum of 0, 1,031 bank registers behind input pins needed hold buffers after the bank's first clock tree. ``scan_in`` keeps a minimum of 0, since it comes straight from the top's scan ports. The top is placed and repaired against a budget view of the bank, the bank's slow-corner view with every setup arc raised to the 40% of the period left after the input budget, less 27 ps of uncertainty (328.6 ps), so that the top delivers every bank input by its budget and not only by the bank's own setup time. On a view written after the bank's own clock tree the timer captures at the bank's ``clk`` pin early by the bank's clock insertion, so the bank's mean insertion, the middle of the view's shortest and longest clock tree path, is taken off the arc as well (0.4 x 889 ps - 27 ps less that mean). The mean, not the shortest path, is used because the bank's budgets count from its mean register arrival. The buses that every bank receives route freely, because holding them to M6 and M7 left 224,820 violations in a trial detailed route of the top, most of them on M6 in the spine, while the same placement with the buses free routed without any (run record "Top placement at the slow corner"). Only the core and mesh port nets are held to M6 and M7. The bank's budgets apply to every bank port alike, ``rst_n``, ``ready`` and the scan ports included. In the bank's own constraints each input is driven by a BUFx4 and each output loaded with 10 fF, standing in for the spine wire, and the flat timing across both levels measures the real wires. The core and mesh budgets leave 547 ps and 417 ps for the path from an edge pin across one bank on M7 (about 190 um) to the port register in the spine, after 27 ps of uncertainty. Every bank port must meet its budget in all eight placements, which the flat timing measures.

``rst_n`` of the top has no input delay. Its path to the synchronizer is held to one period (889 ps in ``func``, 10 ns in ``shift``) without clock latency, and its hold is not checked, because it is asynchronous.

Timing targets are 889 ps at SS (0.63 V, 100 C) with 5% OCV (derates of 0.95 and 1.05 on cells and nets) and 27 ps setup uncertainty, and hold at SS and FF with 8 ps uncertainty. The macros' timing view is derated by a further 10% each way (0.90 and 1.10), because it is a typical view used at every corner.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Every register of both levels must lie within 5% of the period of the common mean arrival, 0.05 x 889 ps = 44.45 ps, because every port budget of both levels counts from that mean. The bank's tree is built with no skew, and its port registers lie within 30.0 ps at sign-off (run record "Whole sign-off of the rerouted bank").

The far banks set the latency. The clock port's wire of about 190 um up the channel and the root buffer take about 170 ps, and the branch reaches the banks' pins, the farthest 345 um from the root, at 488 to 495 ps on global routes. A bank's mean insertion adds about 270 ps, so its registers are reached at 770.8 to 776.8 ps. The top's own tree could reach its registers in under 480 ps, so they are delayed behind the root to a mean of 782.3 ps (run record "Top clock tree, first trials", sections "Why the top's registers were late" and "Balanced tree", global routes at SS). A path between a bank and the top's registers shares only the clock port and the root buffer, so about 1,200 ps of its launch and capture clock paths are not common, and the 5% derates take about 60 ps (5% of 1,200 ps) of its period (run record "Top closure: clock balance, ECO and DRC").

The balance was made on global routes. On the routed layouts the flat timing measured a mean arrival of 719.2 ps at SS and 409.7 ps at FF over all 76,901 registers, with skews of 107.0 ps and 98.2 ps and the top's half-station queues earliest (run record "Project checks on the routed bank", section "Both levels routed"). Sign-off's extraction also reads the banks' branch later than the flow's, bank 7's pin at 511.9 ps against 479.2 ps on the same layout. The top's ECO stage therefore measures both means on the extracted layout and delays the top's registers until their mean is at least 30 ps after the banks' mean, about the difference between the two readings (run record "Top closure: clock balance, ECO and DRC").

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The hit latency of 10 edges equals its limit, so there is no spare station on the return path. Edges 7 to 9 exist because a bank cannot be stalled within a cycle from across the partition edge. The probe latency is 14 against 16, which leaves two edges of margin.

The credit loops set the queue depths. A beat that leaves a bank at edge t is written into its half-station queue at t+1. At t+2 it leaves the queue and the top sets its ``rsp_credit`` register, at t+3 the bank registers the pulse, and at t+4 the bank can send a beat on that credit. The loop is four edges long, so one bank streaming one beat per cycle needs four return credits, and the half-station queue holds four entries (``RSP_CREDITS`` = 4). The pulse comes from a register so that no arbitration logic drives a bank input. A request sent at edge t is picked at t+2 at the earliest and resolved at t+4, when the bank pulses ``req_credit``. The top counts the pulse in the cycle in which it arrives and can send on that credit at t+5. Six request credits (``REQ_CREDITS`` = 6) cover this loop of five edges, so the credits do not hold back a bank that takes one store per cycle. The top's credit counters toward a bank are 3 bits wide, so ``REQ_CREDITS``, ``FILL_CREDITS`` and ``SNP_CREDITS`` are at most 7.

IR drop
~~~~~~~

Static IR drop is at most 3% per rail. Drops inside a bank and in the top's grid add, so the budget is split: 1.0% inside a bank, from its M6 pins to its cells and macros, and 2.0% at the top, from the bumps to the banks' pins. The top takes the larger share because its grid carries the current of all eight banks as well as its own. The macro powers used are 4.0 mW per fakeram_256x128, 2.5 mW per fakeram7_64x256 and 1.5 mW per fakeram7_256x32 (estimates), which is 8 x 4.0 + 2 x 2.5 + 4 x 1.5 = 43 mW of macro power per bank.

The bank's M5 straps were halved to a 2.7 um pitch after a static estimate gave a worst drop of 6.6% at 5.4 um, and then widened from 0.12 um to 0.216 um with the rail ends beside the macros fed. Straps at 1.35 um, or 0.312 um wide, left the lookup channel unroutable. Sign-off's static analysis at the workload's power of 92.79 mW, 87.2 mW of it in the macros, gives 0.50% on VDD and 0.47% on VSS, both at the check macros, within the bank's share of 1.0% (run record "Bank sign-off fixes"). It feeds the bank at its 24 M6 supply straps as ideal sources, so the drop to those straps is the top's share.

At the top, the M8 and M9 straps stand at a 6.25 um pitch for each net, the densest that 2 um straps allow with the rules' spacing. The run record "Top power grid and static drop" compares the grids tried, with only the banks' power (8 x 92.8 mW at 0.7 V) and the sign-off's sheet and cut resistances. With each bank's current spread over its supply pins, as the bank's own M5 straps draw it, this grid reads 0.60% on VDD and 0.73% on VSS at the banks, against 1.88% and 1.55% with M8 at 10 um and M9 at 25 um. ``make top-drop`` checks the routed top in the same way, with the top's own cells as well, and fails above the top's share of 2.0%.

The sign-off's analysis draws each bank's current at the midpoint of each of its 24 M6 supply pins, about 11 mA a point on the bank's vertical centre line. There it read 4.37% on VDD and 4.61% on VSS on this grid (run record "Top rebuilt at a placement density of 0.45, with strong output drivers"), and no grid tried came near 2.0%. The top's sign-off figure for drop therefore stands in ``signoff/pending`` with a reason that starts with 'tool:', and ``make top-drop`` stands in for it.

The bumps follow from the die. The VDD grid is centred on the die (463.104 um, 226.8 um) at a 50 um pitch, and with a 16 um pad it fits 19 columns and 9 rows inside the die, 171 bumps. The VSS grid, shifted by 25 um in x and y, fits 18 columns and 8 rows, 144 bumps. Every pad covers two or three M9 straps of its own net, so every bump is a source, at 1,485 VDD and 1,296 VSS points (``scripts/bump_sources`` on the grid stage of the top's flow).

Verification and sign-off
-------------------------

Each level is signed off by the sign-off command with its own configuration. ``make signoff`` rebuilds both levels, runs that command on each and then the project's own checks below, which cover what the command does not measure at one level. A check reads a level's final stage (``6_final``) as soon as it exists, ahead of any later-numbered stage file, and counts it as having a clock tree. A check that cannot run fails, whether a file is missing or the tool stops.

=====================  ==================  ==========================================================================================
Check                  Target              Rule
=====================  ==================  ==========================================================================================
four-state reset       ``xcheck``          with ``rst_n`` low for 8 edges from time 0 and every input idle, no valid, ready, credit, active or last output is unknown from the first edge in reset, on the RTL and on the synthesized netlists
scan shift             ``scan-shift``      a gate simulation shifts through every chain of each level's netlist, each at the length that its stitching logged
flat timing            ``flat-timing``     the top's netlist over the bank's, with the extracted parasitics of both levels and both trees propagated, in ``func`` and ``shift`` at SS and FF: setup and hold are met, and every port of every copy meets its budget
clock insertion        ``flat-timing``     every register of the top and of the eight copies lies within 5% of the period (44.45 ps) of the mean of all of them, in both modes at SS and FF
earliest bank inputs   ``flat-timing``     every functional input of every copy arrives no earlier than the mean clock arrival + 20 ps, and ``scan_in`` no earlier than the mean
reserved M6 bands      ``check-m6``        no M6 shape of a bank net, signal or supply, overlaps a band, and every M6 shape of a top signal net over a copy lies, across its whole width, inside one band of that copy
hand-off views         ``handoff``         every view listed in the integration notes is present for each level, and none is older than the level's final database
=====================  ==================  ==========================================================================================

The insertion of a register is its clock arrival at its clock pin from the ``clk`` port, midway between early and late, with macros and clock gates left out. The check reports the minimum, maximum, mean and skew over all registers and for each copy. Its bound is the sign-off command's bar for one level's port registers, applied across both levels because every bank budget counts from the common mean. The earliest arrival at a bank input is taken at the top's cell that drives the pin, so the wire across the pin is left out and the figure errs early. ``scan_en`` and ``test_mode`` are constant and not timed.

The band check takes the bands of section "Floorplan and clocking", counted from the bank's south edge, or from its north edge in an MX copy. A bank shape is a wire with half its width and its end extension, a patch or the M6 enclosure of a via. The top's supply nets are not checked, since their V6 vias land on the bank's own M6 straps. Each copy's placement and orientation come from the top's DEF and the bank's outline from the die area of its DEF, and the check fails if either DEF is missing or has no routed signal net.

The hand-off target first writes the top's timing views and pin table from its routed layout. It then fails naming each missing view, each GDS, LEF, Liberty view or pin table older than the level's final database (the pin table against the final DEF), and each netlist or SPEF more than 5 minutes older than it. The integration notes describe the views and the manifest that the target writes.

The SLVT share, floorplan and channel checks hold the limits stated in the sections above. ``make -f flow/flow.mk check-pin-order`` also holds the pin tables of the integration notes to the routed top's DEF. On both routed levels (run record "Project checks on the routed bank", section "Both levels routed") the band check, the scan shift and the hand-off passed, and the flat timing, the clock insertion and the earliest bank inputs failed. The pin order check and the hand-off with the top's timing views passed in the run record "Top timing views". No check has run on a layout of the top with its ECO stage.

References
----------

"Checking Out Zen 4's Die Photo" (Chips and Cheese), section "L2 Cache SRAM".
