Purlin-L2 integration notes
===========================

``purlin_l2`` is placed once in every core tile, between the core on its south side and the tile's mesh stop on its north side. It is a hard block 926.208 um wide and 453.6 um tall, fixed at RTL freeze, with one clock, one reset, the core port on its south edge, the mesh port on its north edge and the test ports on its west and east edges. It routes M1 to M7 and carries its power grid on M8 and M9, fed from the bumps above it. These notes list what the core, the mesh stop and the chip must do around it. The ports and protocols themselves are specified in the interface specification.

Pin order
---------

The core port's pins lie in the middle of the south edge and the mesh port's pins in the middle of the north edge. They are on M7 (0.032 um by 0.512 um, on the M7 tracks at x = 0.016 + 0.064k um), nominally 0.256 um apart, and skip the M7 supply straps (a 1.632 um pair every 10.8 um), so the pitch is not uniform. The core port spans about 201 um and the mesh port about 194 um, and their nets are held to M6 and M7, the only layers that they can use over a bank. The test ports are on M4 on the west and east edges, 0.96 um apart and centred on the spine's middle (y = 226.8 um).

The groups below are listed from west to east, or from south to north on the west and east edges. Within each group every bus runs from its bit 0 at the west or south end, and the buses follow one another in the order listed. In the data groups, write and read bit i stand side by side (``core_req_wdata[i]`` then ``core_rsp_data[i]``, and ``mesh_tx_data[i]`` then ``mesh_rx_data[i]``), and on the south edge ``core_req_be[k]`` follows bit 8k + 7. ``clk`` and ``rst_n`` stand between the request and response control groups, in the channel between banks 1 and 2. In the scan groups, ``scan_in[c]`` and ``scan_out[c]`` stand side by side, each edge taking the chains of the banks on its half (banks 0, 1, 4 and 5 on the west) and two of the top's own.

The tables are written by ``scripts/pin_order`` from the routed top's DEF (``python3 scripts/pin_order build/physical/purlin_l2/6_final.def --rst``), and ``make -f flow/flow.mk check-pin-order`` fails where they differ from the layout. Positions are pin centres. The hand-off carries every pin with its edge, offset, layer, width and depth in ``purlin_l2_pins.tsv``, written by the same script (``make -f flow/flow.mk top-pin-order``). The positions follow the final layout, so build to the file delivered with the final abstract.

South edge, 667 pins, x from the west edge of the 926.208 x 453.600 um die:

================  ====  =====  =============  =========  =======  =======
Group             Pins  Layer  Shape (um)     From (um)  To (um)  Signals
================  ====  =====  =============  =========  =======  =======
data, low half    272   M7     0.032 x 0.512  363.024    445.072  ``core_req_wdata`` 0 to 127, ``core_rsp_data`` 0 to 127, ``core_req_be`` 0 to 15
request control   62    M7     0.032 x 0.512  445.328    462.608  ``core_req_valid``, ``core_req_ready``, ``core_req_op`` 0, 1, ``core_req_id`` 0 to 7, ``core_req_wtag`` 0, 1, ``core_req_addr`` 0 to 47
clock and reset   2     M7     0.032 x 0.512  462.864    463.120  ``clk``, ``rst_n``
response control  59    M7     0.032 x 0.512  463.376    481.552  ``core_rsp_valid``, ``core_rsp_ready``, ``core_rsp_op`` 0, 1, ``core_rsp_id`` 0 to 7, ``core_rsp_tag`` 0, 1, ``core_rsp_last``, ``core_rsp_err``, ``core_inv_valid``, ``core_inv_addr`` 0 to 41
data, high half   272   M7     0.032 x 0.512  481.808    563.856  ``core_req_wdata`` 128 to 255, ``core_rsp_data`` 128 to 255, ``core_req_be`` 16 to 31
================  ====  =====  =============  =========  =======  =======

North edge, 647 pins, x from the west edge of the 926.208 x 453.600 um die:

================  ====  =====  =============  =========  =======  =======
Group             Pins  Layer  Shape (um)     From (um)  To (um)  Signals
================  ====  =====  =============  =========  =======  =======
data, low half    256   M7     0.032 x 0.512  365.840    442.192  ``mesh_tx_data`` 0 to 127, ``mesh_rx_data`` 0 to 127
outbound control  68    M7     0.032 x 0.512  442.448    462.864  ``mesh_tx_valid``, ``mesh_tx_class`` 0 to 2, ``mesh_tx_op`` 0 to 3, ``mesh_tx_txn`` 0 to 7, ``mesh_tx_tag`` 0, 1, ``mesh_tx_poison``, ``mesh_tx_last``, ``mesh_tx_credit`` 0 to 4, ``mesh_tx_active``, ``mesh_tx_addr`` 0 to 41
inbound control   67    M7     0.032 x 0.512  463.120    483.344  ``mesh_rx_valid``, ``mesh_rx_class`` 0 to 2, ``mesh_rx_op`` 0 to 3, ``mesh_rx_txn`` 0 to 7, ``mesh_rx_tag`` 0, 1, ``mesh_rx_poison``, ``mesh_rx_last``, ``mesh_rx_credit`` 0 to 3, ``mesh_rx_active``, ``mesh_rx_addr`` 0 to 41
data, high half   256   M7     0.032 x 0.512  483.600    559.952  ``mesh_tx_data`` 128 to 255, ``mesh_rx_data`` 128 to 255
================  ====  =====  =============  =========  =======  =======

West edge, 38 pins, y from the south edge of the 926.208 x 453.600 um die:

============  ====  =====  =============  =========  =======  =======
Group         Pins  Layer  Shape (um)     From (um)  To (um)  Signals
============  ====  =====  =============  =========  =======  =======
test control  2     M4     0.024 x 0.512  209.052    210.012  ``scan_en``, ``test_mode``
scan chains   36    M4     0.024 x 0.512  210.972    244.572  ``scan_in`` 0 to 7, 16 to 23, 32, 33, ``scan_out`` 0 to 7, 16 to 23, 32, 33
============  ====  =====  =============  =========  =======  =======

East edge, 36 pins, y from the south edge of the 926.208 x 453.600 um die:

===========  ====  =====  =============  =========  =======  =======
Group        Pins  Layer  Shape (um)     From (um)  To (um)  Signals
===========  ====  =====  =============  =========  =======  =======
scan chains  36    M4     0.024 x 0.512  210.012    243.612  ``scan_in`` 8 to 15, 24 to 31, 34, 35, ``scan_out`` 8 to 15, 24 to 31, 34, 35
===========  ====  =====  =============  =========  =======  =======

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

Partition abstract
------------------

The bank ``l2_bank`` is hardened once and placed eight times, the north row mirrored (MX), from one abstract. Its pins are all on the edge toward the spine, and it reserves a third of its M6 tracks, in seven horizontal bands from 8.64 + 25.92k um to 17.28 + 25.92k um (k = 0 to 6), for the top's buses. Its supply pins are M6 straps of 0.544 um that run across the bank's full width, two per net in each of six groups centred at c = 25.92k um (k = 1 to 6), between the bands.

=====  ================================================  ==========
Net    Straps (um from the bank's south edge)            Width (um)
=====  ================================================  ==========
VSS    c - 2.304 to c - 1.760, c - 1.600 to c - 1.056    0.544
VDD    c + 1.056 to c + 1.600, c + 1.760 to c + 2.304    0.544
=====  ================================================  ==========

Each strap is one port of its pin in the DEF and the LEF. The abstract's M6 obstruction leaves c - 2.336 to c + 2.336 um open over each group, and the top's M7 straps drop onto the straps through V6 vias. In an MX copy the coordinates count from the north edge, so there VDD lies below VSS in each group.

Bank port budgets
-----------------

Every port of ``l2_bank`` has a budget against the mean clock arrival at the bank's registers, the same in all eight copies. The bank is built and signed off with these figures. They stand in ``constraints/l2_bank.sdc``, which the ``func`` and ``shift`` files source and the hand-off carries, and the ``[[timing.port]]`` entries of ``signoff/l2_bank.toml`` hold the constraints to them. The times below are for the functional period of 889 ps. They are shares of the period, so in scan shift (10 ns) they scale with it, except the earliest functional input, which stays at 20 ps.

An input's latest time is when it must have arrived at the bank pin, and its earliest time is when it may first change. The earliest functional input is the least clock-to-output of the top's registers at FF (32 ps), less a share for clock skew between the levels. An output's latest time is the delay outside the bank, so the bank drives the output within the rest of the period, 266.7 ps. Every input is driven by a BUFx4 and every output is loaded with 10 fF. ``clk`` is the clock, and ``scan_en`` and ``test_mode`` are held by case analysis in each mode, so they have no budget.

============================  =========  ===================================================================  ===========  =============
Interface                     Direction  Ports                                                                Latest (ps)  Earliest (ps)
============================  =========  ===================================================================  ===========  =============
core requests and responses   input      ``req_*``, ``rsp_credit``, ``inv_credit``                            533.4 (60%)  20
core requests and responses   output     ``req_credit``, ``rsp_*``, ``inv_valid``, ``inv_line``, ``probe_*``  622.3 (70%)  0
fills, snoops and mesh flits  input      ``fill_*``, ``snp_*``, ``tx_gnt``                                    533.4 (60%)  20
fills, snoops and mesh flits  output     ``fill_credit``, ``snp_credit``, ``tx_*``                            622.3 (70%)  0
configuration and errors      input      ``cfg_*``                                                            533.4 (60%)  20
configuration and errors      output     ``err_*``                                                            622.3 (70%)  0
reset and ready               input      ``rst_n``                                                            533.4 (60%)  20
reset and ready               output     ``ready``                                                            622.3 (70%)  0
scan                          input      ``scan_in``                                                          533.4 (60%)  0
scan                          output     ``scan_out``                                                         622.3 (70%)  0
============================  =========  ===================================================================  ===========  =============

The sign-off configuration requires a latest time of at least 60% of the period at every input and 70% at every output, and an earliest time of at most 2.3% (20.4 ps) at the functional inputs and 0 at ``scan_in``. ``make flat-timing`` times each of the eight copies against the same figures.

Hand-off views
--------------

The chip team receives ``purlin_l2`` as one hard block, with the views below. ``make handoff`` first writes the top's timing views and pin table from the routed top, then collects every view of each level into ``build/handoff/<level>/``. It builds no stage of either layout. Its ``MANIFEST`` gives each file with its SHA-256 sum, its source and the routed database that it came from, and names the commit, marked ``-dirty`` where a tracked file differs from it. The target fails on a view that is missing or older than its database. The SRAM macros are empty cells in the GDS, because the kit has no layout for them.

=========  =====================================================================================================
View       Content
=========  =====================================================================================================
GDS        the routed layout of each level, the top's with the eight bank copies merged
LEF        the abstract of ``l2_bank`` and of ``purlin_l2``
Liberty    timing views of each level at SS, TT and FF
netlist    the routed netlist of each level
SPEF       the extracted parasitics of each level, one extraction for SS (maximum RC) and FF (minimum RC)
SDC        the constraints for ``func`` and ``shift`` with the shared file that they source, which for the bank holds the port budgets, and the constraints of the bank's timing views
pin order  every pin of ``purlin_l2`` with its edge, offset, layer, width and depth (``purlin_l2_pins.tsv``)
=========  =====================================================================================================

Each level's timing views are written from its routed database and extracted parasitics, in one router session for each corner, under the functional constraints less their ``set_driving_cell`` line, because a driving cell on the clock would enter every arc. The top's views (``make -f flow/flow.mk top-views``) are timed with the bank's view of the same corner. Time the views with the sign-off's 5% OCV derates, because their setup and hold values already hold the derates, while their delays take those of the session that reads them.

Without a driving cell, the top's views give the routed top's arrivals at its outputs within 1.3 ps and the setup and hold of its inputs within 0.1 ps. With the sign-off's BUFx4 on every input, ``clk`` included, the views read the outputs 11 to 14 ps later at SS and 6 to 8 ps later at FF than the routed top, and the inputs within 5.4 ps (run record "Top timing views"). Leave that much margin for hold at your registers that take the L2's outputs, where the views are optimistic.

The kit gives one set of extraction rules with a single RC model, and the router refuses to extract with a second, so one extraction serves both the slow corner's maximum RC and the fast corner's minimum RC, as it does at sign-off. The SPEF is the router's extraction from the final stage. Sign-off extracts the same layouts afresh and reads 6.0% (bank) and 6.4% (top) less capacitance (run record "Top timing views").

In the last run of the target (run record "Top timing views") every view of both levels was present, the top's from its second routed layout, which is not signed off.

The figures of the timing views rest on the kit's SRAM timing, which is given for one typical corner only, so the slow and fast views of both levels are estimates where a path starts or ends at a macro.
