First runs of the project's own checks
======================================

Three checks that the sign-off command does not make are run from ``scripts/checks.mk``:
flat timing of the top over its eight bank copies with every bank port against its budget,
a scan shift through every chain of both levels' latest netlists, and a four-state
simulation in which no control output of ``purlin_l2`` may be unknown after reset. Each
check has a case target that shows it failing on a bad input. The runs below were made on
20 December 2026. The first flat timing and scan runs used the checks of commit 0e0fe58, the
run on the routed bank those of commit 974b02e.

Flat timing across both levels
------------------------------

``make -f scripts/checks.mk flat-timing`` links the top's netlist over the bank's netlist in
the router, reads the top's parasitics and then the bank's into each copy
(``read_spef -path u_bankN``), and times one corner and one mode per session. Neither level
is routed yet, so the parasitics are estimates from the placed databases, written by
``estimate_parasitics -placement`` in each level's own flow setup, and the clocks are
ideal. The run read the top's placement of commit 90ef0b3 (6_detail of 16:49) and the
bank's placement of b3e8f2e (6_detail of 16:00), about 310,600 cells without taps and 112
SRAM macros. Each session took 7 to 9 seconds on three threads. The run table gives the
two placements as 90ef0b3+b3e8f2e.

=========  =====  ==============  ============  =========  ===========
Corner     Mode   Setup WNS (ps)  Setup TNS     Hold WNS   Result
=========  =====  ==============  ============  =========  ===========
SS         func   26.1            0             31.3       met
SS         shift  7429.9          0             31.3       met
FF         func   230.5           0             12.6       met
FF         shift  7636.6          0             12.6       met
=========  =====  ==============  ============  =========  ===========

The worst setup path at SS is the same in every copy, inside the bank::

  Startpoint: u_bank0/u_data_path.raw_data[10]$_DFF_P_
  Endpoint: u_bank0/u_control.data_single_q$_SDFF_PP0_
                                26.1   slack (MET)

The worst hold path at FF is in the top's fill receive queue (12.6 ps, from
``u_mesh_rx.fill_data[177]`` to ``u_mesh_rx.u_fill_queue.g_entry[1].stored[175]``). For
comparison, the bank's own placement reported 19.7 ps at SS against its budgets, and the
top's 51.9 ps against its budget view.

Routed bank
~~~~~~~~~~~

The bank then reached a detailed route with its own clock tree (its stage ``8_route`` of
17:07, with the bank's extracted SPEF), while the top was still placed. The check now reads
each level's latest stitched stage and the stage's own SPEF where it has one. The bank's
tree is timed as built, from an ideal edge at each copy's ``clk`` pin, and the top's own
registers and ports take the bank's mean insertion delay as the latency of their ideal
clock (275.2 ps at SS, 147.0 ps at FF), since the top's tree is to reach every bank's
``clk`` pin early by that delay. Without that step the banks' trees started from the
unbuilt clock net of the top, whose port driver alone took 1.4 to 2.1 ns, and the run
failed hold by 442 ps. Each session took about 17 seconds.

===============================  ==================  ==================
Figure                           Both levels placed  Bank routed
===============================  ==================  ==================
Setup WNS, SS func (ps)          26.1                2.5
Hold WNS, SS func (ps)           31.3                29.6
Setup WNS, FF func (ps)          230.5               230.5
Hold WNS, FF func (ps)           12.6                6.1
Worst input margin, SS (ps)      51.8                45.9
Worst output margin, SS (ps)     21.9                28.8
Late bank ports, any session     0                   0
===============================  ==================  ==================

The worst setup path at SS runs from ``u_request_queue.read_select[1]`` into the check
macro ``u_check_ram0`` of each bank (2.5 ps), and the worst hold path at FF from a line
buffer's data into the snoop buffer, inside the bank (6.1 ps). The bank's own record of
its route gives 6.2 ps for both. Both shift sessions meet with the same hold figures.

Every net that carries a timed signal to a load has parasitics. The 9,740 drivers without
them are the clock nets, the scan enable and test mode trees (constant in both modes) and
cell outputs without a load, such as the tag macros' unused bits. A session fails when a
timed net with a load has none.

Bank port budgets
-----------------

The same sessions measure every port of every bank copy, 1,356 ports in each, against the
budget: an input must arrive by 60% of the period and an output must leave within 30%,
counted from the mean clock arrival, which is 0 with ideal clocks. An input is measured
where it reaches the bank's first cell and an output where it reaches the top's first cell,
so each figure holds the whole wire across the pin and errs on the late side. The
difference is small for inputs, whose first cell is the buffer right behind each bank pin,
but on outputs the wire adds 11.7 ps on average and up to 60.1 ps at SS.

=========  ======================  ==============  ======================  ==============
Corner     Worst input             Margin (ps)     Worst output            Margin (ps)
=========  ======================  ==============  ======================  ==============
SS func    u_bank3/req_id[2]       51.8            u_bank5/rsp_data[129]   21.9
FF func    u_bank6/scan_in[1]      160.2           u_bank4/rsp_data[127]   133.3
=========  ======================  ==============  ======================  ==============

No port is late in any session. ``scan_en`` and ``test_mode`` are not timed, because both
modes hold them constant. At the driver inside the bank, ``u_bank5/rsp_data[129]`` leaves
at 205.4 ps, 61.3 ps inside its budget.

Scan shift
----------

``make -f scripts/checks.mk scan-shift`` shifts a pseudo-random pattern through every
chain in the simulator, with ``scan_en`` and ``test_mode`` high and the kit's cell models
without timing, and checks that each bit comes out after exactly the chain's length. The
lengths come from the stitching logs, whose counts must add up to the scan flops of the
netlist. Every stage of an SDFH flop inverts, so a chain of odd length comes out inverted.
The top's chains run through the bank's stitched netlist in all eight copies.

==============  ======  ==============================  =========  ======
Netlist         Chains  Lengths                         Time       Result
==============  ======  ==============================  =========  ======
l2_bank         4       1953, 1953, 1953, 1951          1.2 s      pass
purlin_l2       36      bank chains as above in each    6 s        pass
                        copy, own chains 3619, 3619,
                        3619, 3618
==============  ======  ==============================  =========  ======

The netlists are the same placements as in the flat timing. The top's three chains of
3,619 flops come out inverted and its chain of 3,618 does not. An earlier run on the top's
placement of 16:22 (own chains 3618, 3618, 3618, 3615) passed as well, and so did both
levels with the routed bank of 17:07, in whose netlist 3,820 scan inputs are driven
through a buffer and 32 through an inverter.

Unknown outputs after reset
---------------------------

``make -f scripts/checks.mk xcheck`` holds ``rst_n`` low for 8 edges, the least that the
integration notes allow, with every input at an idle value, then runs 400 edges. It raises
``mesh_rx_active`` once ``mesh_tx_active`` has risen and grants two credits in every
outbound class. Every valid, ready, credit, active and last output and ``core_inv_valid``
is checked for X or Z between each pair of edges, from the first edge in reset on, since
the interface specification has the port registers low after that edge ("A reset of the
L2 alone"). The RTL of commit 90ef0b3 and the synthesized netlists of both levels give the
same result::

  FAIL  core_rsp_last unknown in 1 of 408 cycles, first after edge 1
  FAIL  mesh_tx_last unknown in 2 of 408 cycles, first after edge 1

``core_rsp_last`` belongs to a register that the top's reset register clears one edge
after the port reset, and ``mesh_tx_last`` to the mesh flit register, which has no reset
and becomes known once the banks' flits are. Every other output is known in all 408
cycles. The placed netlists of both levels, given to the same target as
``CHECK_TOP_NETLIST`` and ``CHECK_BANK_NETLIST``, fail in the same two outputs.
``mesh_tx_active`` rises after edge 79, ``core_req_ready`` after edge 91, and the L2
grants its 7 inbound credits.

The top's RTL then reset both registers from the port reset (commit d5136c1). On a clean
export of commit 089e163, synthesized there with ``make synth-top synth-bank``, the check
passes on the RTL and on the synthesized netlists.

============================  ================================  ================================
Output                        RTL of 90ef0b3, both netlists     RTL and netlists of 089e163
============================  ================================  ================================
``core_rsp_last``             unknown after edge 1              known in all 408 cycles
``mesh_tx_last``              unknown after edges 1 and 2       known in all 408 cycles
every other control output    known in all 408 cycles           known in all 408 cycles
============================  ================================  ================================

Failing cases
-------------

=====================  ====================================================  =========================================================
Target                 Bad input                                             Result
=====================  ====================================================  =========================================================
flat-timing-case       bank inputs due at 30% of the period                  2,950 ports late, worst ``u_bank3/req_id[2]`` by 214.9 ps
scan-shift-case        bank netlist with the SI pin of scan flop 1000        chain 2 wrong in all 257 compared bits
                       joined to its own D net
xcheck-case            the mesh stop drives ``mesh_rx_active`` unknown       ``core_req_ready`` unknown in 316 of 408 cycles
                       after the link is up
=====================  ====================================================  =========================================================

Not checked
-----------

The top's figures rest on placement estimates and an ideal clock, so hold in particular
will move with its tree. The SRAM macros have typical views only, derated by 10% each way
as in the bank's constraints, so their figures are estimates. Once the top has a tree, the
flat timing propagates the clock through both levels and measures the budgets from its
mean arrival. The placed netlists that failed the reset check predate
the fix in the top's RTL and were not placed again for this record.
