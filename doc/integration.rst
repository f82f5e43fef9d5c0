Purlin-L2 integration notes
===========================

``purlin_l2`` is placed once in every core tile, between the core on its south side and the tile's mesh stop on its north side. It is a hard block 926.208 um wide and 453.6 um tall, fixed at RTL freeze, with one clock, one reset, the core port on its south edge, the mesh port on its north edge and the test ports on its west and east edges. It routes M1 to M7 and carries its power grid on M8 and M9, fed from the bumps above it. Its abstract obstructs every layer from M1 to M9 over the whole die, so no net of the chip crosses it. These notes tell you what the core, the mesh stop and the chip must do around the block, and how to build and read the views that you receive. The ports and protocols themselves are specified in the interface specification.

The bank partition inside the block is signed off. The top level is not: see the README, section "Status", for what its sign-off passes and what stays open. Every figure of the top's layout below names the layout and the run that measured it.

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

Every port is budgeted against the mean clock arrival at the block's registers (section "Clock"). Your side of each path must fit the other part of the same period. Each input is driven by a BUFx4 in the block's constraints, and each output drives the load given below. The core and mesh budgets are the same in both modes.

=========================  ====================  =====================  ===========================  =====
Ports                      Input due at the pin  Earliest input change  Output valid at the pin by   Load
=========================  ====================  =====================  ===========================  =====
``core_*``                 315 ps                0                      574 ps (315 ps left to you)  4 fF
``mesh_*``                 445 ps                0                      444 ps (445 ps left to you)  10 fF
``scan_in``, ``scan_out``  20% of the period     0                      80% of the period            4 fF
=========================  ====================  =====================  ===========================  =====

In ``func`` the scan figures are 177.8 ps and 711.2 ps, and in ``shift`` (10 ns) they are 2 ns and 8 ns. Every earliest time is 0, so you may change an input at the mean clock edge, and the block holds each output until that edge. The hold at your registers that take the block's outputs therefore rests on your clock's arrival against the block's mean. ``rst_n`` has no budget against ``clk`` (section "Reset"), and ``scan_en`` and ``test_mode`` are constant in each mode and not timed.

Clock
-----

``clk`` enters at the middle of the south edge, in the channel between banks 1 and 2. Inside the block the top's tree drives the top's registers, and the banks' ``clk`` pins hang on a branch of their own, balanced so that each bank's mean register arrival meets the top's (specification, section "Floorplan and clocking"). Every port budget counts from the mean clock arrival at the block's registers. Your clock tree must therefore bring the clock of the core's and the mesh stop's registers that talk to the block to that mean arrival, which means balancing the block's insertion delay against theirs.

Each Liberty view states the insertion delay on the ``clk`` pin as two arcs, ``min_clock_tree_path`` to the earliest register and ``max_clock_tree_path`` to the latest, each tabled against the slew at the pin. The mean arrival that the budgets count from lies between the two. Take the figures from the views of SS, TT and FF that are delivered with the final abstract (``purlin_l2_ss.lib``, ``purlin_l2_tt.lib`` and ``purlin_l2_ff.lib``), since they follow the layout. The views count from the pin without a driving cell, and they take the pin as a lumped load of 27.4 fF (views of the layout of 02bb788).

The views of the layout of 02bb788 (``make handoff``) give these clock tree paths from the ``clk`` pin at zero pin slew, and the flat timing of both routed levels, with the flow's own extraction and a BUFx4 driving ``clk``, gives the arrival at all 76,901 registers of both levels, midway between early and late arrival (``make flat-timing`` at 02bb788, run record "Slews of held nets and early bank inputs in the top's ECO"). TT was not timed flat.

======  ======================  ======================  ===========================  ==============
Corner  View, shortest (ps)     View, longest (ps)      Flat, earliest to latest      Flat, mean (ps)
======  ======================  ======================  ===========================  ==============
SS      650.9                   744.7                   728.1 to 790.7 (62.6)        757.1
TT      482.3                   563.7                   not timed
FF      375.7                   455.5                   401.6 to 466.2 (64.6)        431.6
======  ======================  ======================  ===========================  ==============

Every register of both levels lies within 44.45 ps (5% of the period) of the mean at SS and FF. The sign-off's extraction reads the clock's long M6 and M7 wires slower than the flow's, which the ECO allows for. On the release layout of 57f125d, timed flat at FF with the sign-off's parasitics, the banks' registers come 13 to 23 ps later than with the flow's and the top's 14 ps later, and the outer bank columns (banks 0, 3, 4 and 7) 18 to 23 ps after the inner ones, because the columns are balanced at SS and the outer ones reach their pins over long wire where the inner ones pass delay buffers (run record "Top rebuilt with fewer grid cuts and a finer clock balance", section "Cause of the early inputs on the sign-off's extraction"). The clock figures do not rest on the SRAM timing views.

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
* handle one transaction per line at a time, so that a read of a line that arrives while its snoop of that line to this L2 is unanswered waits until the answer, and any data that it names, has arrived;
* on SnpRespWb, take the line's data from the write-back with the same line address, which may arrive before or after the response;
* send both flits of a fill in order, without interleaving the flits of another fill (flits of other classes may come between them);
* always send both data flits in a fill, also for an upgrade from S.

The core
--------

The core must accept ``core_inv_valid`` in every cycle, since it has no ready, and drop the named line (``core_inv_addr`` = PA[47:6]) from its L1. The L2 sends it at least 4 cycles before the write-back or snoop response of that line leaves on the mesh port, which gives the L1 time to drop the line before the home can hand it to another core. If the invalidated line has a READ outstanding, the core may use that READ's data for the load that issued it, but must not keep it in the L1, because the invalidation can overtake the data. The L2 does not interpret request ids, so the core should keep them unique among its outstanding requests.

Responses can return in any order, and the two beats of a READ are adjacent. The core can drive ``core_rsp_ready`` low at any time, and the L2 holds the response until it is taken.

Reset
-----

``rst_n`` is asynchronous and active low, and is synchronized inside the block. It has no budget against ``clk``. Its path from the pin to the two-flop synchronizer is held to one period (889 ps in ``func``, 10 ns in ``shift``) without clock latency, and its hold is not checked. Hold it low for at least 8 cycles with ``clk`` running. The synchronizer samples it at every rising edge, so reset asserts and releases at the second rising edge after ``rst_n`` changes, and the port registers take it one edge later.

A reset of the L2 alone discards every line, dirty lines included, and every transaction in flight, so the chip must reset or flush the core's record of requests outstanding at the L2 together with it. No invalidation is sent for the lost lines, so the core must also empty its L1, and the mesh stop must clear its state for this L2 as section "The mesh stop" describes. When ``rst_n`` falls before edge e, no request is accepted and no response, invalidation, flit or credit is sent from edge e+3 on, and ``mesh_rx_valid`` is ignored from edge e+2 on. Requests taken at edges e to e+2 and flits taken at edges e and e+1 are discarded with the rest.

After release every bank writes its 64 tag rows. ``mesh_tx_active`` then rises once ``mesh_rx_active`` has been seen low, and ``core_req_ready`` rises once the mesh stop has raised ``mesh_rx_active``, so the core cannot use the L2 until the mesh stop has completed the link handshake. In the four-state reset check, with ``rst_n`` low for the first 8 edges and the mesh stop answering one edge after it saw ``mesh_tx_active``, ``mesh_tx_active`` rose after edge 78 and ``core_req_ready`` after edge 81 (run record "Reset taken at clock edges"). A request presented earlier waits and is then performed like any other.

Test mode
---------

In functional mode (``func``, 889 ps) tie ``scan_en`` and ``test_mode`` low. For scan shift (``shift``, up to 100 MHz) hold both high. ``test_mode`` passes ``rst_n`` around the reset synchronizer, so the tester controls reset directly and every step after release comes two edges earlier. ``scan_en`` is the test enable of every clock gate, so every gate is open while it is high.

The block has 36 chains, from ``scan_in[c]`` to ``scan_out[c]``. Bank b holds chains 4b to 4b+3 and the top's own logic chains 32 to 35. The kit's scan flop has only an inverted output, so the data inverts at every stage of a chain, and your patterns must allow for one inversion per flop. In the scan shift check the bank's routed netlist had chains of 1,950 and 1,951 flops and the top's clock tree netlist its own of 3,618 and 3,619 (run record "Project checks on the routed bank", section "Scan shift"), so one load takes about 3,620 shift cycles, 36.2 us at 100 MHz. The routed netlists of both levels passed the same check through all 36 chains, and the delivered netlist gives the exact lengths.

Only ``func`` and ``shift`` are timed. A capture cycle, with ``scan_en`` low and ``test_mode`` high, uses the functional paths but is not timed as a mode of its own. ``scan_en`` and ``test_mode`` are held constant in each mode, so their own settling across the block after a change is not measured.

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

On the bank's layout of ef70323 and the top's of 02bb788 ``make handoff`` found every view of both levels present (run record "Slews of held nets and early bank inputs in the top's ECO").

The figures of the timing views rest on the kit's SRAM timing, which is given for one typical corner only, so the slow and fast views of both levels are estimates where a path starts or ends at a macro.

Building and reading the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You build the views with ``make handoff`` from a checkout whose layouts are routed (``make layout``). It writes the top's timing views and pin table where their inputs changed, then copies every view of both levels into ``build/handoff/l2_bank/`` and ``build/handoff/purlin_l2/``. Each folder has a ``MANIFEST``. Its header names the commit, and the routed database with its SHA-256 sum and the time it was written. Each further line gives one file, separated by tabs: its SHA-256 sum, its name in the hand-off, the view, its source in the build, the database or DEF that it was made from, and the time it was written (UTC). Before you build to the views, check the sums, check that the commit carries no ``-dirty`` mark, and check that the database is the one that was signed off.

=========  ==========================================================================================================
View       How to read it
=========  ==========================================================================================================
GDS        The top's GDS holds eight copies of the bank's. Run DRC and LVS with the three SRAM cells as black boxes drawn by their LEF pins from the kit, as sign-off does, because their cells are empty.
LEF        Place ``purlin_l2.lef`` as a hard block. ``l2_bank.lef`` is needed only to read the top's DEF or netlist with the banks as blocks.
Liberty    Read each corner's view with the 5% OCV derates, as stated above. The ``clk`` pin carries the insertion delay (section "Clock").
netlist    The top's routed netlist instantiates ``l2_bank`` eight times, and the bank's routed netlist completes it. To simulate it you also need the kit's cell models and the project's SRAM models in ``model/sram/``, because the kit has none.
SPEF       For flat timing, read the top's SPEF for the top and the bank's SPEF into each of ``u_bank0`` to ``u_bank7``. One file of each level serves SS and FF.
SDC        ``purlin_l2_func.sdc`` and ``purlin_l2_shift.sdc`` set the period and the case values of ``scan_en`` and ``test_mode``, and source ``purlin_l2.sdc``. That file takes the mean clock arrival from a Tcl procedure of the sign-off command (``at_mean_arrival``), so it reads only where that command is installed. Elsewhere, give the port delays the mean arrival at the block's registers as their reference.
pin order  ``purlin_l2_pins.tsv`` opens with a line that gives the die and the units (um) and a line of column names. Each further line gives one pin: its name, edge, offset along the edge from the west or south end, layer, width along the edge and depth into the die.
=========  ==========================================================================================================
