Purlin-L2 interface
===================

This document lists every port of ``purlin_l2`` and of the bank partition ``l2_bank``, the message formats of the mesh port and the configuration registers. It then states what you see at the ports wherever requests meet on one line or one resource, either as the outcome or as the statement that the order is free. The block itself is described in the specification.

Every signal is sampled at the rising edge of ``clk``. A transfer on a valid/ready channel happens at an edge at which both valid and ready are high. Edges are counted from the edge that accepts a request (edge 0). Every output of ``purlin_l2`` comes from a register, and no output depends combinationally on an input.

Ports of purlin_l2
------------------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==========================================================================
Signal           Dir    Width  Meaning
===============  =====  =====  ==========================================================================
clk              in     1      the only clock, 889 ps in ``func``, 10 ns in ``shift``
rst_n            in     1      reset, asynchronous, active low, synchronized inside
scan_en          in     1      scan shift enable, also the test enable of every clock gate
test_mode        in     1      bypasses the reset synchronizer so that ``rst_n`` acts directly
scan_in          in     36     chain inputs, bank b on [4b+3:4b], the top's own chains on [35:32]
scan_out         out    36     chain outputs, same order
===============  =====  =====  ==========================================================================

Core port
~~~~~~~~~

===============  =====  =====  ==========================================================================
Signal           Dir    Width  Meaning
===============  =====  =====  ==========================================================================
core_req_valid   in     1      request valid
core_req_ready   out    1      the L2 accepts a request at this edge, registered
core_req_op      in     2      0 READ (64-byte line), 1 WRITE (one 32-byte beat), 2 PROBE (4 KB page), 3 reserved and never sent
core_req_id      in     8      returned with the response, not interpreted by the L2
core_req_addr    in     48     physical address; READ and WRITE use PA[47:5], PROBE uses PA[47:12], PA[4:0] is not read
core_req_wdata   in     256    WRITE data, byte j in bits [8j+7:8j]
core_req_be      in     32     WRITE byte enables, bit j for byte j
core_req_wtag    in     2      WRITE capability tags, bit k for 128-bit word k of the beat
core_rsp_valid   out    1      response valid, registered
core_rsp_ready   in     1      the core accepts the response at this edge
core_rsp_op      out    2      0 READ data, 1 WRITE acknowledgement, 2 PROBE result
core_rsp_id      out    8      the request's id
core_rsp_data    out    256    READ: one beat. PROBE: resident mask in [63:0], tagged mask in [127:64], zero above. WRITE: zero
core_rsp_tag     out    2      READ: the beat's two capability tags. Otherwise zero
core_rsp_last    out    1      READ: 1 on the second beat. WRITE and PROBE: 1
core_rsp_err     out    1      the response carries an uncorrectable error (see Errors)
core_inv_valid   out    1      the L2 gave up a line that the L1 may hold; no ready, registered
core_inv_addr    out    42     line address PA[47:6] of that line
===============  =====  =====  ==========================================================================

Mesh port
~~~~~~~~~

The two directions carry the same flit fields. ``mesh_tx_*`` goes toward the mesh and ``mesh_rx_*`` comes from it.

=====================  =====  =====  ==========================================================================
Signal                 Dir    Width  Meaning
=====================  =====  =====  ==========================================================================
mesh_tx_valid          out    1      a flit is sent in this cycle
mesh_tx_class          out    3      message class toward the mesh, 0 to 4
mesh_tx_op             out    4      opcode within the class
mesh_tx_txn            out    8      transaction number
mesh_tx_addr           out    42     line address PA[47:6]; CFG replies: register index in [7:0]
mesh_tx_data           out    256    one beat; CFG replies: value in [63:0]
mesh_tx_tag            out    2      capability tags of the beat
mesh_tx_poison         out    1      the beat holds poisoned data
mesh_tx_last           out    1      last flit of the message
mesh_tx_credit         in     5      bit c: one pulse returns one credit of class c toward the mesh
mesh_tx_active         out    1      the L2 side of the link is active
mesh_rx_valid          in     1      a flit arrives in this cycle
mesh_rx_class          in     3      message class from the mesh, 0 to 3
mesh_rx_op             in     4      opcode within the class; only bit 0 is read, since every inbound opcode is 0 or 1
mesh_rx_txn            in     8      transaction number
mesh_rx_addr           in     42     line address PA[47:6]; CFG packets: register index in [7:0]
mesh_rx_data           in     256    one beat; CfgWrite: value in [63:0]
mesh_rx_tag            in     2      capability tags of the beat
mesh_rx_poison         in     1      the beat holds poisoned data
mesh_rx_last           in     1      last flit of the message
mesh_rx_credit         out    4      bit c: one pulse returns one credit of class c from the mesh
mesh_rx_active         in     1      the mesh side of the link is active
=====================  =====  =====  ==========================================================================

Core port protocol
------------------

Requests
~~~~~~~~

``core_req_ready`` is a register, so it cannot depend on the request offered in the same cycle. Whatever is presented at an edge at which ``core_req_valid`` and ``core_req_ready`` are both high is taken, and the core can change or withdraw a request that has not been accepted. ``core_req_ready`` is high only while the L2 is out of reset, every bank is ready, the mesh link is up and the port's 2-entry skid will have room after the edge. Requests go on to the banks in acceptance order. A request waits at the port until the top holds a request credit of its bank (a PROBE needs one in every bank and no other probe in flight), and every later request waits behind it, so ``core_req_ready`` falls once the skid is full.

A READ names a line by PA[47:6], and PA[5] selects the beat returned first. A WRITE writes the beat PA[5] of its line with the enabled bytes. Capability tags change as follows, for word k of the beat (k = 0, 1).

=======================================  ==============================
Byte enables ``be[16k+15:16k]``          Tag of word k after the store
=======================================  ==============================
all 16 set                               ``wtag[k]``
some set                                 0
none set                                 unchanged
=======================================  ==============================

A WRITE with all byte enables zero is legal. It changes no data and no tag, but obtains the line in M like any other store. A PROBE names the 4 KB page PA[47:12].

The L2 does not interpret ``core_req_id``. If two requests with the same id are outstanding, their responses can only be told apart by order, which is not defined.

Responses
~~~~~~~~~

``core_rsp_*`` is held stable while ``core_rsp_valid`` is high and ``core_rsp_ready`` is low.

=========  =====================================  =========================  ======  ======
Response   data                                   tag                        last    beats
=========  =====================================  =========================  ======  ======
READ       the beat                               the beat's two tags        0, 1    2
WRITE      zero                                   zero                       1       1
PROBE      [63:0] resident, [127:64] tagged       zero                       1       1
=========  =====================================  =========================  ======  ======

A READ returns the addressed beat (PA[5]) first and the other beat second, with ``core_rsp_last`` set. No other response comes between the two beats of one READ. The second beat follows in the next cycle when the bank sent the two beats on consecutive edges and ``core_rsp_ready`` stays high. Otherwise cycles without a valid response can separate them. A PROBE response never has ``core_rsp_err`` set.

Bit i of the probe masks stands for line PA[11:6] = i of the page. A line is resident when it is valid (S, E or M) in the L2, and tagged when it is resident and any of its four capability tags is set.

Responses to different requests can return in any order. Requests to the same line are performed in the order of acceptance.

The hit latency is the number of edges from the accepting edge to the edge at which the core accepts the first beat of a READ that hits, with ``core_rsp_ready`` high and no other traffic. It is 10 at most. The probe latency, counted the same way, is 16 at most (14 as designed). A READ picked one edge behind any operation on the same set waits one edge, so its first beat comes at most 11 edges after its acceptance when nothing else contends. The testbench prints them as ``hit_latency_cycles`` and ``probe_latency_cycles``.

Invalidations
~~~~~~~~~~~~~

``core_inv_valid`` is high for one cycle per line that the L2 gives up while the L1 may hold it. There is no ready, so the core must take it in that cycle. It is sent on every eviction of a valid line, clean or dirty, and on every SnpInvalid that finds the line in S, E or M. At most one line is reported per cycle. No invalidation is sent for SnpShared, which leaves the line valid, nor for ways invalidated by a double-bit tag error, whose address is not known.

An invalidation appears at the core port at least 4 edges before the first flit of the WriteBack or snoop response that belongs to it. Its order against the read that a miss sends after a clean victim is free. An invalidation can reach the core before the data of an earlier READ to the same line, because the two take separate paths, and that order is free too. The core must use such a READ's data for the load that issued it only, and must not keep it in the L1.

Mesh port protocol
------------------

Messages
~~~~~~~~

Each flit is sent in one cycle with ``valid`` high. There is no ready: a flit is sent only against a credit of its class.

========================  =====  ==  =============================  ==================  =========================================  =====
Message (toward mesh)     Class  Op  txn                            addr                data, tag, poison                          Flits
========================  =====  ==  =============================  ==================  =========================================  =====
ReadShared                0      0   {000, bank, slot}              line                not used                                   1
ReadUnique                0      1   {000, bank, slot}              line                not used                                   1
CompAck                   1      0   the read's                     line                not used                                   1
WriteBack                 2      0   {000, bank, slot}              line                beat 0, then beat 1                        2
SnpRespI                  3      0   the snoop's                    line                not used                                   1
SnpRespS                  3      1   the snoop's                    line                not used                                   1
SnpRespDataI              3      2   the snoop's                    line                beat 0, then beat 1                        2
SnpRespDataS              3      3   the snoop's                    line                beat 0, then beat 1                        2
SnpRespWb                 3      4   the snoop's                    line                not used                                   1
CfgReadData               4      0   the packet's                   index in [7:0]      register value in data[63:0]               1
CfgWriteAck               4      1   the packet's                   index in [7:0]      the written value in data[63:0]            1
========================  =====  ==  =============================  ==================  =========================================  =====

========================  =====  ==  =============================  ==================  =========================================  =====
Message (from mesh)       Class  Op  txn                            addr                data, tag, poison                          Flits
========================  =====  ==  =============================  ==================  =========================================  =====
FillS                     0      0   the read's                     line                beat 0, then beat 1                        2
FillE                     0      1   the read's                     line                beat 0, then beat 1                        2
WbAck                     1      0   the write-back's               line                not used                                   1
SnpShared                 2      0   chosen by the home             line                not used                                   1
SnpInvalid                2      1   chosen by the home             line                not used                                   1
CfgRead                   3      0   chosen by the sender           index in [7:0]      not used                                   1
CfgWrite                  3      1   chosen by the sender           index in [7:0]      value in data[63:0]                        1
========================  =====  ==  =============================  ==================  =========================================  =====

A transaction number of a read names that read from its request until its CompAck has left, so the L2 never sends a ReadShared or ReadUnique with a number whose CompAck is still owed. Single-flit messages have ``last`` set. A two-flit message carries beat 0 (PA[5] = 0) in its first flit and beat 1 with ``last`` in its second. Fields marked not used carry no meaning and must be ignored by the receiver. In configuration replies every bit beyond the index and the value is zero. The L2 uses the transaction number, not the address, to steer a fill or a WbAck to its bank and line buffer. A FILL flit or WbAck whose number names no read or write-back of this L2 in flight is dropped and its credit returned, and so is a flit of class 4 to 7. A stray FILL flit is dropped on its own, also a first flit that comes without its second, and it never holds back a WbAck. In a transaction number {000, bank, slot}, bank is the bank's index (bits [4:2]) and slot the line buffer and write-back table index (bits [1:0]), which is below ``LINE_BUFFERS`` and so always 0 with one line buffer. A read and a write-back can carry the same number in different classes.

ReadUnique is answered by FillE only. ReadShared is answered by FillS, or by FillE when no other agent holds the line, and the line is then installed in E. The L2 sends the two flits of a message on consecutive cycles. The mesh must deliver the two flits of a fill in order and must not interleave the flits of two fills, but may send flits of other classes between them.

At the mesh port a bank's ReadShared or ReadUnique never overtakes a CompAck, snoop response or WriteBack of the same bank that was requested before it, so a read that reuses a transaction number always follows the CompAck of the read before it. Every other order between classes, and between banks, is free. In particular the port promises no order among CompAcks, or other messages of one class, from different banks. The top happens to serve the banks round robin within a class, as the specification describes, but a receiver or testbench must not rely on it.

Credits
~~~~~~~

A transmitter holds a counter per class. It sends a flit only while the counter of the flit's class is above zero and decrements it per flit. A pulse on bit c of the credit signal increments counter c by one. Both counters start at zero each time the link comes up. The L2 grants its initial credits at one pulse per class per cycle, and afterwards returns one pulse per freed entry. The L2 counts every pulse on ``mesh_tx_credit`` that arrives in a cycle in which ``mesh_rx_active`` is high (with ``mesh_tx_active`` high), the cycle in which it rises included, and ignores earlier pulses. The mesh stop must therefore not pulse a credit before it raises ``mesh_rx_active``.

==========================  ===================  =========================================
Class                       Credits granted      Granted by
==========================  ===================  =========================================
FILL, WBACK, SNP (in)       2 each               the L2, once the link is up
CFG (in)                    1                    the L2, once the link is up
REQ, ACK, CFG (out)         at least 1 each      the mesh stop, once the link is up
WB, SRSP (out)              at least 2 each      the mesh stop, once the link is up
==========================  ===================  =========================================

The L2 starts a WriteBack, SnpRespDataI or SnpRespDataS only while it holds two credits of the class. It holds at most 63 credits per class, so the mesh stop must never have more than 63 of its grants unspent.

Link handshake
~~~~~~~~~~~~~~

The link is up while ``mesh_tx_active`` and ``mesh_rx_active`` are both high.

=======================================================  =========================================================================
Event                                                    What the L2 does
=======================================================  =========================================================================
``rst_n`` asserted                                       ``mesh_tx_active`` falls, flits in the L2 are discarded, no flit is sent
after reset, banks initialized, rx_active seen low       ``mesh_tx_active`` rises and stays high
``mesh_rx_active`` rises with ``mesh_tx_active`` high    the link is up; the L2 grants its credits, accepts flits and raises ``core_req_ready``
``mesh_rx_active`` falls with ``mesh_tx_active`` high    fatal link error; after two more edges the L2 sends no flit, returns no credit and accepts none until it is reset
=======================================================  =========================================================================

While the link is not up, the L2 ignores ``mesh_rx_valid``, sends no flit and returns no credit. After a fatal link error, flits and credit pulses can still pass on the two edges after ``mesh_rx_active`` falls, a two-flit message can stop after its first flit, and ``core_req_ready`` can stay high for those two edges. The mesh stop's duties are listed in the integration notes.

Configuration registers
-----------------------

A CfgRead or CfgWrite names a register by its index in ``addr[7:0]``. Packets are handled one at a time, in arrival order. A packet takes effect at the edge at which it leaves the L2's receive queue: a read returns the value from before that edge, and a write changes the register at that edge. Every packet is answered exactly once, by CfgReadData with the value or CfgWriteAck with the written value, with the packet's transaction number, and the next packet waits until the answer has left. Indexes and bits that no table lists read 0 and ignore writes. After reset every register but ID reads 0 and no bank is armed.

=====  ==========  ======================  =========================================================
Index  Name        Access                  Content
=====  ==========  ======================  =========================================================
0x00   ID          read only               [31:0] 0x504C3200 + ``LINE_BUFFERS`` (0x504C3201 with one line buffer)
0x01   ERR_INJECT  read, write             error injection for test
0x02   ERR_COUNT   read, write clears      corrected and uncorrectable error counts, all banks
0x03   ERR_LOG     read, write clears      the first uncorrectable error since cleared, else the latest corrected one
=====  ==========  ======================  =========================================================

ERR_INJECT
~~~~~~~~~~

=======  ======  =============================================================================
Bits     Field   Meaning
=======  ======  =============================================================================
[0]      arm     1 arms an injection; it reads 1 until the flip has been applied, then clears itself
[1]      kind    0 data, 1 tag
[2]      double  1 flips pos1 as well as pos0
[5:3]    bank    the bank that applies the flip
[7:6]    lane    the 64-bit lane of the beat (data only)
[14:8]   pos0    first bit to flip
[22:16]  pos1    second bit to flip (with double)
=======  ======  =============================================================================

A write with ``arm`` set arms the named bank two edges after the write is executed. The bank then flips the chosen bits in the next codeword of the chosen kind that it writes, and the ``arm`` bit clears when it has done so. The flip clears only ``arm``. For data this is the next data-macro write of any kind: a store, the write of a partial store's merge, or a fill install (in a fill install, its beat 0). The bits are positions of the 72-bit lane codeword {check[7:0], data[63:0]}, where position 0 is data bit 0 and positions 64 to 71 are the check bits. For a tag it is the way entry that the next ordinary tag-row write changes, with position 0 at entry bit 0. The writes of tag initialization and of a repair do not count. Positions must be below 72 for data and below 46 for tags. With ``double`` set, pos1 must differ from pos0. Arm one injection at a time, and write ``arm`` set again only after the armed flip has been applied. The first flip in any bank clears ``arm``, and arming a bank that is still armed replaces its fields. A write with ``arm`` clear clears the bit but does not disarm a bank that is already armed. If the flip is applied at the edge of a write to ERR_INJECT, the write wins.

ERR_COUNT
~~~~~~~~~

=======  =================================================================================
Bits     Meaning
=======  =================================================================================
[15:0]   corrected errors (single-bit, tag or data), saturating
[31:16]  uncorrectable errors (double-bit or poisoned, tag or data), saturating
=======  =================================================================================

A lookup counts at most one tag error, a double-bit error taking priority. A data error counts once for every beat read that finds it (a core read, the read of a partial store, a victim read or a snoop read), so an error that is read twice counts twice. An event pulsed by a bank in the cycle before edge k is captured at k, summed with the other events of that cycle (up to eight) at k+1 and counted at k+2, and a CfgRead executed at k+3 or later sees it. A write of any value executed at edge e clears both fields, which then hold the events summed at e.

ERR_LOG
~~~~~~~

=======  ======  ============================================================================
Bits     Field   Meaning
=======  ======  ============================================================================
[0]      valid   an error is logged
[2:1]    kind    0 tag corrected, 1 tag uncorrectable, 2 data corrected, 3 data uncorrectable
[5:3]    bank    bank of the error
[11:6]   set     set of the error
[14:12]  way     way of the error
=======  ======  ============================================================================

An uncorrectable error stays in the log until it is cleared. Otherwise the log takes the latest event, and among the events of one cycle an uncorrectable one first, then the one of the lowest bank. A write of any value clears the log, and events summed at the edge at which the write is executed are logged after the clear.

Ports of l2_bank
----------------

The bank is placed eight times from one abstract. Every input is registered inside the bank before it is used, and every output comes straight from a register. Each transfer from the top into the bank is sent against a credit that the bank returns by a pulse, and each transfer from the bank to the top against a credit that the top returns, except probe results, ECC events and ``ready``, which need none. ``LINE_BUFFERS`` is taken from the shared package and is not overridden by the top.

Clock, reset, test and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =====  ==============================================================================
Signal      Dir    Width  Meaning
==========  =====  =====  ==============================================================================
clk         in     1      clock
rst_n       in     1      synchronous reset, active low, from the top's reset register of this bank
scan_en     in     1      scan shift enable
test_mode   in     1      test mode, not read inside the bank
scan_in     in     4      chain inputs
scan_out    out    4      chain outputs, tied low in the RTL until the chains are stitched
ready       out    1      tag initialization is done and the bank accepts work
==========  =====  =====  ==============================================================================

Requests and probe steps
~~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  =====  ==============================================================================
Signal      Dir    Width  Meaning
==========  =====  =====  ==============================================================================
req_valid   in     1      a core request or probe step, sent only against a request credit
req_op      in     2      0 READ, 1 WRITE, 2 PROBE
req_id      in     8      the core's id
req_tag     in     33     PA[47:15]
req_set     in     6      PA[14:9]; for PROBE only [5:3] = PA[14:12] is used
req_beat    in     1      PA[5]
req_wdata   in     256    WRITE data
req_be      in     32     WRITE byte enables
req_wtag    in     2      WRITE capability tags
req_credit  out    1      pulse: one request entry freed; the top's counter starts at 6 (see below)
==========  =====  =====  ==============================================================================

Fills, write-back acknowledgements and snoops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ============================================================================
Signal        Dir    Width  Meaning
============  =====  =====  ============================================================================
fill_valid    in     1      a fill flit or a WbAck, sent only against a fill credit
fill_op       in     2      0 FillS, 1 FillE, 2 WbAck
fill_slot     in     2      line buffer or write-back table index, from the transaction number
fill_data     in     256    the beat
fill_tag      in     2      the beat's capability tags
fill_poison   in     1      the beat is poisoned
fill_last     in     1      second flit of a fill; 1 for WbAck
fill_credit   out    1      pulse: one fill entry freed; the top's counter starts at 2
snp_valid     in     1      a snoop, sent only against a snoop credit
snp_op        in     1      0 SnpShared, 1 SnpInvalid
snp_txn       in     8      the home's transaction number, echoed in the response
snp_tag       in     33     PA[47:15] of the line
snp_set       in     6      PA[14:9] of the line
snp_credit    out    1      pulse: the snoop entry freed when its response's last flit is loaded; the top's counter starts at 1
============  =====  =====  ============================================================================

Responses and invalidations toward the core port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ============================================================================
Signal        Dir    Width  Meaning
============  =====  =====  ============================================================================
rsp_valid     out    1      a beat or acknowledgement, sent only against a return credit
rsp_op        out    2      0 READ, 1 WRITE
rsp_id        out    8      the request's id
rsp_data      out    256    the beat
rsp_tag       out    2      the beat's capability tags
rsp_last      out    1      as ``core_rsp_last``
rsp_err       out    1      as ``core_rsp_err``
rsp_credit    in     1      pulse: one entry of this bank's half-station queue freed; the bank's counter starts at 4
inv_valid     out    1      a line given up, sent only against an invalidate credit
inv_line      out    39     {tag, set} of that line; ``core_inv_addr`` is {``inv_line``, bank}
inv_credit    in     1      pulse: one invalidate entry freed; the bank's counter starts at 2
============  =====  =====  ============================================================================

Traffic toward the mesh
~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ============================================================================
Signal        Dir    Width  Meaning
============  =====  =====  ============================================================================
tx_req        out    4      bit c: a message of class c (0 REQ, 1 ACK, 2 WB, 3 SRSP) waits, held until granted
tx_gnt        in     4      one-hot pulse: send the waiting message of that class
tx_valid      out    1      a flit toward the mesh port
tx_class      out    3      class
tx_op         out    4      opcode
tx_txn        out    8      transaction number, bank bits [4:2] zero (the top inserts them)
tx_addr       out    42     line address, bank bits [2:0] zero (the top inserts them)
tx_data       out    256    beat
tx_tag        out    2      capability tags
tx_poison     out    1      poison
tx_last       out    1      last flit
============  =====  =====  ============================================================================

A request entry is freed, and ``req_credit`` pulsed, when the request's lookup is resolved. A freed entry can still be read one edge later (the second store of a merged pair), so the top must not write that entry again before two edges after the pulse. The bank counts a return credit from the edge that registers ``rsp_credit``.

The top drives ``tx_gnt[c]`` from a register after edge t. The bank registers it at edge t+1 and drives the message's flits from its ``tx`` register after edges t+2 and, for a second flit, t+3, with ``tx_valid`` high. It lowers ``tx_req[c]`` from edge t+1 unless another message of class c waits. The top grants class c only while it holds enough mesh credits (two for WB and SRSP, one otherwise) and while its mesh flit register is free in those cycles, grants at most one class of a bank at a time, and grants nothing to the same bank for three edges after a grant. A message's flits appear on ``mesh_tx`` three and four edges after the grant edge.

Probe results, configuration and ECC events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ========================================================================
Signal            Dir    Width  Meaning
================  =====  =====  ========================================================================
probe_valid       out    1      pulse: the result of one probe step
probe_resident    out    8      bit j: line {tag, set {PA[14:12], j}} is valid in this bank
probe_tagged      out    8      bit j: that line is valid and has a capability tag set
cfg_inj_arm       in     1      pulse: arm an injection in this bank
cfg_inj_kind      in     1      0 data, 1 tag
cfg_inj_double    in     1      flip pos1 as well
cfg_inj_lane      in     2      data lane
cfg_inj_pos0      in     7      first bit position
cfg_inj_pos1      in     7      second bit position
err_valid         out    1      pulse: an ECC event
err_kind          out    2      as the ERR_LOG kind
err_set           out    6      set of the event
err_way           out    3      way of the event
err_inj_done      out    1      pulse: the armed flip has been applied
================  =====  =====  ========================================================================

A probe step uses one request credit in every bank. The bank waits until no line buffer holds a line of the same 4 KB page, reads the sets {PA[14:12], j} for j = 0 to 7 in eight free tag slots in a row, and pulses ``probe_valid`` once with all 16 bits, nine edges after it picks the step when nothing delays it. The step starts again if a line buffer holds a line of the page at its last read, or if a read meets a tag error. The top gathers bit j of bank b into bit 8j + b of the masks. The top keeps at most one probe in flight, so probe results need no credit.

Where requests meet
-------------------

The cases below state what you see at the ports when two requests or events meet on one line or one resource. Where the order is free, any of the listed outcomes is correct and the testbench must accept each of them.

Core requests to one line
~~~~~~~~~~~~~~~~~~~~~~~~~

* Requests to one line are performed in the order of acceptance. A READ returns every byte and tag written by WRITEs to its line that were accepted before it, and none written by WRITEs accepted after it.
* A WRITE is acknowledged once it is performed in the L2. Its acknowledgement and the responses of other requests can return in any order.
* Back-to-back stores to one line share one lookup and one row write. This is visible only in throughput.
* A request can be held inside the bank, which adds latency and shows at the core port only as a later response or a lower ``core_req_ready``. This happens for up to four edges behind a partial store anywhere in the bank, for one edge behind any operation on the same set and behind any request, fill install or snoop, while the line is held by a line buffer or has an open write-back, and while every line buffer of the bank is busy. Requests to one bank are resolved in order, so a held request also holds the requests behind it in that bank, and at the core port every later request once the skid is full.

Stores against reads
~~~~~~~~~~~~~~~~~~~~

* A READ accepted after a partial WRITE to the same beat returns the merged beat. The tag of each word that the WRITE covered in part reads 0, the tag of each word that it covered whole reads its ``wtag``, and the other tags are unchanged.
* A READ accepted before a WRITE to the same line returns the data before that WRITE, even when the WRITE is acknowledged first.
* A WRITE to a line held in S or I sends ReadUnique and is acknowledged after the fill. A READ of the line accepted after it returns the WRITE's data.

Snoops against misses and stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The home sends no snoop for a line to this L2 between sending its fill and receiving the CompAck. A testbench home that does so breaks the protocol, and the L2's response is not defined.
* A snoop to a line for which this L2 has a read outstanding, not yet served by the home, is answered from the line's current state. With the line in I the answer is SnpRespI. With the line in S and a ReadUnique outstanding, SnpShared gives SnpRespS and SnpInvalid gives SnpRespI with a ``core_inv``. The fill that follows carries the whole line and is installed as usual.
* A snoop and a core request to the same line that meet in the bank are taken in either order, which is free. If the store is taken first, the snoop finds the line in M and its SnpRespData carries the stored data. If the snoop is taken first, the store finds the line in S or I and sends ReadUnique.
* A snoop to a line with a partial store between its data read and data write waits until the write lands, so SnpRespData carries the merged data.
* A snoop to a line whose write-back is open is answered with SnpRespWb, whether or not the write-back flits have left.
* No operation that may touch data is picked in a bank from a partial store's pick until its merged write is safe, so no miss can choose the stored line as its victim before that write lands.
* A snoop that meets the choice of its line as a victim is taken in either order, which is free. Either the snoop finds the line and answers normally, or it finds the write-back open and answers SnpRespWb. In the first case no write-back follows, because after SnpInvalid the line is gone and after SnpShared it is clean.

Fills and write-backs
~~~~~~~~~~~~~~~~~~~~~

* A miss that chooses a clean victim gives the victim's ``core_inv`` and the read, in either order. A miss that chooses a dirty victim gives the victim's ``core_inv``, at least 4 edges later both WriteBack flits on consecutive cycles, and then the read.
* A fill is always accepted, because its line buffer was reserved before the read left. The two flits can arrive in any cycles, and fills of different reads can arrive in any order.
* CompAck leaves after both fill flits have arrived and the fill's tag row is written. The core's response to the miss can come before or after the CompAck appears on the mesh port.
* A WbAck closes its write-back. A read or write of that line that waited in the bank then proceeds, misses and sends its read. At the mesh port no ReadShared or ReadUnique for a line appears between its WriteBack and its WbAck.
* When a bank has more misses than line buffers, the extra requests wait in the bank until a buffer frees, and ``core_req_ready`` can fall once the bank's request credits are used up. Fills and snoops never wait behind them, because they use their own credits.
* A poisoned fill flit stores its beat with all four lanes poisoned. A READ of that beat has ``core_rsp_err`` set, and a later WriteBack or SnpRespData of it has ``poison`` set on that flit.

Probes against stores
~~~~~~~~~~~~~~~~~~~~~

* A probe reflects every core request accepted before it, including misses to lines of its page, which it waits for. It reflects no core request accepted after it. A line whose victim write-back is open reads as not resident.
* A snoop, an eviction or a fill that is not a request of this core, and that meets a probe on a line of its page, is taken in either order, which is free. The line can be reported either way.
* A WRITE that covers part of a word of a line clears that word's tag, so the line is reported as tagged only if another of its words keeps a tag.

Configuration writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Configuration packets are handled one at a time and answered in the order in which they arrive.
* An ERR_INJECT write takes effect in its bank some cycles after the packet is accepted. Which write is the next one, relative to writes already in the bank's pipeline when the packet arrives, is free. The ``arm`` bit reads 1 until the flip has been applied, and CfgWriteAck does not wait for it. To hit a chosen write, arm the injection while the bank is idle and read ``arm`` back before you issue the write.
* An error event reaches the registers some edges after the lookup or read that found it. A write that clears ERR_COUNT or ERR_LOG and an event found in the same few cycles are therefore taken in either order, which is free: the event is either cleared or counted after the clear.
* A CfgRead returns the register's value at the edge at which the packet leaves the receive queue, which is free against events in flight.

ECC errors
~~~~~~~~~~

================================  ======================  ======================================================================
Error found by                    Count, ERR_LOG kind     Seen at the ports
================================  ======================  ======================================================================
tag, single bit                   corrected, 0            the request completes normally, after the row is repaired and the request retried
tag, double bit, READ             uncorrectable, 1        two beats of zeros, ``core_rsp_err`` on both
tag, double bit, WRITE            uncorrectable, 1        acknowledgement with ``core_rsp_err``, the store is dropped
tag, double bit, PROBE            uncorrectable, 1        the probe restarts after the repair, the bad ways read as not resident, no error bit
data lane, single bit             corrected, 2            correct data
data lane, double bit, READ       uncorrectable, 3        ``core_rsp_err`` on that beat, the lane's data is not defined
data lane, double bit, to mesh    uncorrectable, 3        ``poison`` on that flit of a WriteBack or SnpRespData
================================  ======================  ======================================================================

After a double-bit tag error the bad ways are invalid, so a later request to their lines misses, and no ``core_inv`` is sent for them. A snoop that meets one is retried after the repair and answered from the repaired row. A read does not write a single-bit data error back corrected, so each later read of it counts again. A partial store's merged write stores a lane with a single-bit error corrected, and its acknowledgement has ``core_rsp_err`` clear, also over a poisoned lane. A partial store over a lane with a double-bit error keeps the lane poisoned, unless its byte enables cover all 8 bytes of the lane.

A reset of the L2 alone
~~~~~~~~~~~~~~~~~~~~~~~

* When ``rst_n`` falls before edge e, the synchronizer takes the fall at edge e, and ``core_req_ready``, ``core_rsp_valid``, ``core_inv_valid``, ``mesh_tx_valid``, ``mesh_tx_active`` and ``mesh_rx_credit`` are low after edge e+2 and stay low until the L2 is ready again. ``mesh_rx_valid`` is ignored from edge e+2 on. The control fields of ``core_rsp`` and every ``mesh_tx`` field except the data and tags are reset at the same edge, so no control output is unknown from edge e+2 on. Requests taken at edges e to e+2 and flits taken at edges e and e+1 are discarded with every other transaction. A fall inside the setup and hold window of edge e is taken at edge e or e+1.
* Every line, dirty lines included, and every transaction in flight is discarded. Requests accepted before the reset are never answered, and fills, WbAcks and snoops outstanding toward the L2 are never answered either. No ``core_inv`` is sent for the discarded lines, so the core must empty its L1 itself.
* The mesh stop must clear its state for this L2 when ``mesh_tx_active`` falls, as the integration notes state, and lower ``mesh_rx_active`` once it has done so.
* After ``rst_n`` rises, the synchronizer releases at the second edge. In ``test_mode`` it is bypassed, so every later step comes two edges earlier. ``mesh_tx_active`` rises once every bank has initialized its tags (68 edges after the synchronizer's release in the four-state reset check) and ``mesh_rx_active`` has been seen low since the reset ended, and ``core_req_ready`` rises once the mesh stop has then raised ``mesh_rx_active``.

The first cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request presented in the first cycle after ``rst_n`` rises is not accepted until ``core_req_ready`` rises, which needs the link up. It is then accepted and performed like any other. A READ or WRITE misses, since every line is invalid, and its read leaves on the mesh once the mesh has granted a REQ credit. A PROBE reports every line not resident. A flit presented on ``mesh_rx`` in the first cycle after reset is ignored, since the link is not up.
