Purlin-L2 integration notes
===========================

``purlin_l2`` is placed once in every core tile, between the core on its south side and the tile's mesh stop on its north side. It is a hard block 926.208 um wide and 453.6 um tall, fixed at RTL freeze, with one clock, one reset, the core port on its south edge, the mesh port on its north edge and the test ports on its west and east edges. It routes M1 to M7 and carries its power grid on M8 and M9, fed from the bumps above it. These notes list what the core, the mesh stop and the chip must do around it. The ports and protocols themselves are specified in the interface specification.

Pin order
---------

The core port's pins lie in the middle of the south edge and the mesh port's pins in the middle of the north edge. They are on M7 (0.032 um by 0.512 um, on the M7 tracks at x = 0.016 + 0.064k um), nominally 0.256 um apart, and skip the M7 supply straps (a 1.632 um pair every 10.8 um), so the pitch is not uniform. The core port spans about 201 um and the mesh port about 194 um, and their nets are held to M6 and M7, the only layers that they can use over a bank. Within each group the least significant bit is at the west end. The groups below are listed from west to east. The layout flow writes every pin with its position, and those positions follow the final bank width, so build to the list delivered with the final abstract.

South edge, core port and clock, with positions on the present die (926.208 um wide):

================  ====  =====================  ===================================================================
Group             Pins  x (um)                 Signals
================  ====  =====================  ===================================================================
data, low half    272   363.024 to 445.072     ``core_req_wdata[i]`` beside ``core_rsp_data[i]`` for i = 0 to 127, and ``core_req_be[k]`` after bit 8k+7
request control   62    445.328 to 462.608     ``core_req_valid``, ``core_req_ready``, ``core_req_op``, ``core_req_id``, ``core_req_wtag``, ``core_req_addr``
clock and reset   2     462.864, 463.120       ``clk``, ``rst_n``, in the channel between banks 1 and 2
response control  59    463.376 to 481.552     ``core_rsp_valid``, ``core_rsp_ready``, ``core_rsp_op``, ``core_rsp_id``, ``core_rsp_tag``, ``core_rsp_last``, ``core_rsp_err``, ``core_inv_valid``, ``core_inv_addr``
data, high half   272   481.808 to 563.856     the same for i = 128 to 255
================  ====  =====================  ===================================================================

North edge, mesh port:

================  ====  =====================  ===================================================================
Group             Pins  x (um)                 Signals
================  ====  =====================  ===================================================================
data, low half    256   365.840 to 442.192     ``mesh_tx_data[i]`` beside ``mesh_rx_data[i]`` for i = 0 to 127
outbound control  68    442.448 to 462.864     ``mesh_tx_valid``, ``mesh_tx_class``, ``mesh_tx_op``, ``mesh_tx_txn``, ``mesh_tx_tag``, ``mesh_tx_poison``, ``mesh_tx_last``, ``mesh_tx_credit``, ``mesh_tx_active``, ``mesh_tx_addr``
inbound control   67    463.120 to 483.344     ``mesh_rx_valid``, ``mesh_rx_class``, ``mesh_rx_op``, ``mesh_rx_txn``, ``mesh_rx_tag``, ``mesh_rx_poison``, ``mesh_rx_last``, ``mesh_rx_credit``, ``mesh_rx_active``, ``mesh_rx_addr``
data, high half   256   483.600 to 559.952     the same for i = 128 to 255
================  ====  =====================  ===================================================================

West and east edges, test ports on M4, 0.96 um apart and centred on the spine's middle (y = 226.8 um), from south to north (38 pins on the west edge, 36 on the east):

======  ========================================================================================
Edge    Order
======  ========================================================================================
west    ``scan_en``, ``test_mode``, then ``scan_in[c]`` and ``scan_out[c]`` for c = 0 to 7 (banks 0 and 1), 16 to 23 (banks 4 and 5), 32 and 33 (the top's own)
east    ``scan_in[c]`` and ``scan_out[c]`` for c = 8 to 15 (banks 2 and 3), 24 to 31 (banks 6 and 7), 34 and 35 (the top's own)
======  ========================================================================================

Port timing
-----------

Every input and output is budgeted against the clock at the block's registers. The core sees an input delay of 315 ps and an output delay of 315 ps, and the mesh stop 445 ps each way, with a BUFx4 driving each input and loads of 4 fF (core) and 10 fF (mesh). Your side of each path must fit the same split. A signal from the core must reach the pin within 315 ps of the clock edge, and the L2 drives each output to the core by 574 ps, which leaves the core 315 ps to its register. The mesh stop has 445 ps on each side, and the L2 drives its outputs by 444 ps.

The mesh stop
-------------

The link is up while ``mesh_tx_active`` and ``mesh_rx_active`` are both high. The mesh stop must follow this sequence.

When ``mesh_tx_active`` falls, the L2 is being reset and has discarded all of its state. The mesh stop must then:

1. set its credit counters toward this L2 to zero and drop every flit that it holds for this L2;
2. treat every snoop that it sent to this L2 and that is unanswered as answered by SnpRespI, since the L2's lines, dirty ones included, are lost;
3. treat every read of this L2 that is outstanding as cancelled, so that the home neither sends its fill nor waits for its CompAck;
4. drop a write-back of which only the first flit has arrived, and keep one that arrived whole;
5. lower ``mesh_rx_active`` only after none of this L2's old transactions, flits or credits remains anywhere in the mesh.

At link-up, after ``mesh_tx_active`` rises, the mesh stop raises ``mesh_rx_active`` and, in that cycle or later, grants its credits by pulses on ``mesh_tx_credit`` (a pulse before ``mesh_rx_active`` rises is ignored): at least 2 in WB (class 2) and SRSP (class 3), and at least 1 in REQ (class 0), ACK (class 1) and CFG (class 4). Never have more than 63 credits of one class unspent, since the L2 counts no higher. The L2 in turn grants 2 credits in FILL, WBACK and SNP and 1 in CFG on ``mesh_rx_credit``. Before the link is up, a flit sent to the L2 is lost.

Lowering ``mesh_rx_active`` while ``mesh_tx_active`` is high is a fatal link error. The L2 stops all traffic and must be reset.

The home must also follow the protocol rules of the specification:

* never send a snoop for a line to this L2 between the fill of that line and its CompAck;
* accept CompAck and WriteBack without waiting for any snoop response or request;
* on SnpRespWb, take the line's data from the write-back with the same line address, which may arrive before or after the response;
* send both flits of a fill in order, without interleaving the flits of another fill (flits of other classes may come between them);
* always send both data flits in a fill, also for an upgrade from S.

The core
--------

The core must accept ``core_inv_valid`` in every cycle, since it has no ready, and drop the named line (``core_inv_addr`` = PA[47:6]) from its L1. The L2 sends it at least 4 cycles before the write-back or snoop response of that line leaves on the mesh port, which gives the L1 time to drop the line before the home can hand it to another core. If the invalidated line has a READ outstanding, the core may use that READ's data for the load that issued it, but must not keep it in the L1, because the invalidation can overtake the data. The L2 does not interpret request ids, so the core should keep them unique among its outstanding requests.

Responses can return in any order, and the two beats of a READ are adjacent. The core can drive ``core_rsp_ready`` low at any time, and the L2 holds the response until it is taken.

Reset and test mode
-------------------

``rst_n`` is asynchronous and active low and is synchronized inside the block. Hold it low for at least 8 cycles with ``clk`` running. A reset of the L2 alone discards every line, dirty lines included, and every transaction in flight, so the chip must reset or flush the core's record of requests outstanding at the L2 together with it. No invalidation is sent for the lost lines, so the core must also empty its L1. No request is accepted and no response or invalidation is sent while any part of the L2 is in reset, from the first edge after ``rst_n`` falls. After reset, ``core_req_ready`` rises once every bank has initialized its tags, which took 71 cycles after release in the project's reset check, and the mesh link is up again. The core therefore cannot use the L2 until the mesh stop has completed the link handshake.

In functional mode tie ``scan_en`` and ``test_mode`` low. For scan, hold ``test_mode`` high, which bypasses the reset synchronizer so that ``rst_n`` acts directly on every flop, and shift with ``scan_en`` high at up to 100 MHz through the 36 chains.

Clock insertion
---------------

``clk`` enters at the middle of the south edge. Inside the block the top's tree drives the top's registers, and the banks' clock pins hang on a branch of their own, balanced so that each bank's mean register meets the top's mean register, as the specification describes. The insertion delay from the ``clk`` pin to that mean arrival is stated in the block's timing views for each corner, and the chip's clock tree must balance it against the core and the mesh stop. The port budgets above are counted from the mean arrival. On global routes at SS the top's registers were reached at a mean of 782.3 ps (run record "Top clock tree, first trials", section "Balanced tree"). The routed top has not been extracted and its flow writes no timing views yet (run record "Top routing to GDS"), so the block's insertion delay is not yet stated in a view.

Partition abstract and hand-off views
-------------------------------------

The bank ``l2_bank`` is hardened once and placed eight times, the north row mirrored (MX), from one abstract. Its pins are all on the edge toward the spine, and it reserves a third of its M6 tracks, in seven horizontal bands from 8.64 + 25.92k um to 17.28 + 25.92k um (k = 0 to 6), for the top's buses. Its supply pins are M6 straps of 0.544 um that run across the bank's full width, two per net in each of six groups centred at c = 25.92k um (k = 1 to 6), between the bands.

=====  ================================================  ==========
Net    Straps (um from the bank's south edge)            Width (um)
=====  ================================================  ==========
VSS    c - 2.304 to c - 1.760, c - 1.600 to c - 1.056    0.544
VDD    c + 1.056 to c + 1.600, c + 1.760 to c + 2.304    0.544
=====  ================================================  ==========

Each strap is one port of its pin in the DEF and the LEF. The abstract's M6 obstruction leaves c - 2.336 to c + 2.336 um open over each group, and the top's M7 straps drop onto the straps through V6 vias. In an MX copy the coordinates count from the north edge, so there VDD lies below VSS in each group.

The chip team receives ``purlin_l2`` as one hard block, with the views below. ``make handoff`` collects them for each level into ``build/handoff/<level>/`` with a manifest of their SHA-256 sums. The SRAM macros are empty cells in the GDS, because the kit has no layout for them.

===============  ================================================================================
View             Content
===============  ================================================================================
GDS              the routed layout of each level, the top's with the banks merged
LEF              the abstract of ``l2_bank`` and of ``purlin_l2``
Liberty          timing views of ``l2_bank`` at SS, TT and FF, and of ``purlin_l2`` once its flow writes them
netlist          the routed netlist of each level
SPEF             extracted parasitics of each level, one extraction for every corner, since ASAP7 has one RC set
SDC              the constraints for ``func`` and ``shift``, with the shared file that they source
===============  ================================================================================

In the last run of the target (run record "Project checks on the routed bank") every view of the bank was present. The top's routed layout has no SPEF yet (run record "Top routing to GDS"), so its hand-off is not complete.

The figures of the timing views rest on the kit's SRAM timing, which is given for one typical corner only, so the slow and fast views are estimates where a path starts or ends at a macro.
