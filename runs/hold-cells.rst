Hold cells
==========

The signed-off bank (``build/physical/l2_bank``, signed off at e8acf4b) holds 8,944 hold cells
among its 42,175 routed logic cells, and the routed top (``build/physical/purlin_l2``) holds
5,332 of its own. Hold repair names every cell it adds
``hold`` and a number, at the clock tree stage, at global routing and in the repair on
extracted wires. This record counts those cells by the endpoint they serve, finds why each
large class needs padding, and tries fixes in scratch copies of the bank flow.

Counting
--------

``scripts/hold_cells.tcl`` reads a routed layout with the flow's own parasitics and the
functional constraints, one corner per session, and groups the hold cells into chains (a tree
of hold cells behind one driver). Each load of a chain takes the class of the endpoint at the
end of its worst hold path, and a data pin the class of that path's start. The padding of a
load is its earliest arrival less that at the chain's first cell. You run it with::

  make -f flow/flow.mk bank-hold-cells HOLD_CELLS_OUT=DIR [BANK_OUT=LAYOUT]
  make -f flow/flow.mk top-hold-cells HOLD_CELLS_OUT=DIR

Neither target builds anything, and with ``HOLD_CELLS_OUT`` given they write nothing into the
layout folder. The counts below come from these targets on ``build/physical/l2_bank`` and
``build/physical/purlin_l2`` (reports in ``build/physical/l2_bank_hold/reports``).

.. list-table:: Bank hold cells before (padding per load, mean and largest)
   :header-rows: 1

   * - endpoint class
     - chains
     - cells
     - loads
     - FF ps
     - SS ps
   * - scan input (SI from the flop before)
     - 4,066
     - 6,327
     - 4,147
     - 23.2, 62.9
     - 48.3, 126.1
   * - D written from an input pin
     - 947
     - 1,829
     - 1,771
     - 29.4, 64.0
     - 61.8, 130.4
   * - SRAM macro input
     - 324
     - 368
     - 331
     - 28.8, 125.6
     - 62.3, 158.8
   * - D from another register
     - 188
     - 203
     - 277
     - 14.6, 46.4
     - 30.3, 93.9
   * - chains with both a scan input and a D load
     - 81
     - 217
     -
     -
     -

No bank hold cell serves a clock gate enable or an output. The routed top, counted the same
way with the bank's FF and SS views, has 2,837 cells on scan inputs (plus 154 shared with D
loads), 947 on registers written from its own input ports, 719 on registers written from bank
outputs, 647 on other register-to-register paths and 28 on bank inputs.

Causes
------

*Scan inputs.* Each SI is driven straight from the previous flop's QN, so its data delay is
one clock-to-output of about 38 ps at FF. The chains were stitched by location before the
clock tree existed, and in the signed-off bank only 1,795 of 7,799 flop-to-flop hops join two
flops on one leaf and 940 join sibling leaves. The other hops see 5% OCV on both uncommon
clock branches, and with the 10 ps hold margin most of them need padding. With the hold cells
taken out (placement parasitics), the same-leaf hops keep at least 19.3 ps at FF and the
sibling hops at least 12.5 ps, while 2,668 of the 4,854 other hops fall under 10 ps. All but
3 of the 4,143 padded SIs in the bank, and all 2,261 padded flop-to-flop SIs in the top, join
flops under different tree nodes.
A typical hop at FF, hold cells taken out::

   137.6  137.6   clock network delay (propagated)
    37.8  175.5 v u_request_queue.g_entry[3].stored_wdata[149]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   163.2  163.2   clock network delay (propagated)
     8.0  171.2   clock uncertainty
    -3.9  167.3   clock reconvergence pessimism
     7.7  174.9   library hold time
            0.6   slack (MET)

*Registers written from input pins.* The budget lets an input change 20 ps (2.3% of the
period) after the early clock of the register nearest the mean arrival. The capture register's
late clock gets no reconvergence credit against that reference, so at SS the 5% OCV on the
whole insertion delay outweighs the budget::

   264.5  264.5   clock network delay (propagated)
    20.0  284.5 v input external delay
    29.9  315.4 v input8884/Y (BUFx2_ASAP7_75t_R)
   311.2  311.2   clock network delay (propagated)
     8.0  319.2   clock uncertainty
     0.0  319.2   clock reconvergence pessimism
    12.0  331.2   library hold time
          -15.6   slack (VIOLATED)

*Padding that the routed layout does not need.* The repairs run on placement and global-route
estimates and never take padding out. Taking each load's padding off its slack (the lower of
FF and SS, an estimate that ignores the load the removed cells had) leaves 10 ps or more at
311 of 331 SRAM loads, 270 of 277 register loads and 776 of 1,771 input-pin loads, and at all
1,066 top loads from bank outputs (median 45 ps). The padded loads end with a median slack of
28.6 ps (scan), 37.7 ps (input pins) and 55.7 ps (SRAM) against the 10 ps margin. The few real
SRAM misses come from the flat 50 ps hold time of the typical SRAM view and the late clocks of
data macros 3 and 7, for example ``u_data_ram3.u_macro/addr_in[5]`` at -16.2 ps without its
cell.

Fixes tried
-----------

Each trial ran the clock tree, routing and final stages from a copy of the signed-off
``6_detail.odb`` with four threads, under ``build/physical/l2_bank_hold*``, for example::

  make -f flow/flow.mk BANK_OUT=$PWD/build/physical/l2_bank_hold BANK_FLOW=$PWD/build/physical/l2_bank_hold/flow \
    BANK_THREADS=4 -o $PWD/build/physical/l2_bank_hold/6_detail.odb $PWD/build/physical/l2_bank_hold/6_final.odb

``BANK_FLOW`` points at a copy of ``flow/bank`` whose settings differ only as stated. The
unchanged flow, run this way, gave a final netlist identical to the signed-off one.

*Scan order by clock tree node.* After the tree is built, ``flow/bank/scan_order.tcl`` keeps
each chain's flops and ports and reorders them. It walks the chain's leaves nearest first,
orders the flops of a leaf nearest first with 2-opt, and then shortens the whole chain by
2-opt, where a hop between flops under different tree nodes (the net at the clock input of the
leaf's driver) costs 5 um of wire more. Each SI is hung on the net that fed the old successor
of the flop before it, so no net gains fanout. The chains cross between tree nodes 565 times
instead of 5,064, with 15.5 mm of flop-to-flop wire instead of 16.5 mm. A first version that
kept the leaves in the old chain order doubled the wire to 35.2 mm, and global routing failed
west of x = 123 um among the macros::

  [ERROR GRT-0116] Global routing finished with congestion.

A second version without the whole-chain 2-opt had 19.4 mm of wire, routed, and left 3,081
hold cells.

*Delay cells in hold repair.* Allowing HB1xp67 to HB4xp67 (RVT) during hold repair alone
left 7,085 cells, 6,397 of them HB1xp67. Together with the scan order it gave 2,807 and 3,486
cells in two runs, no better than the order alone, so it is not kept.

*Delay cells as input pin buffers.* Before each hold repair the pin buffer of an input that
missed the margin became the smallest HB cell that cleared it, where setup kept 50 ps and the
slew stayed under 150 ps. With the scan order it left 2,833 hold cells, 1,357 of them still
on input-pin loads, because most input loads were padded at global routing after passing the
check, and the flow's setup fell to +4.7 ps (+0.6 ps in two earlier versions). Its first
version failed global routing as above. It is not kept.

Results
-------

.. list-table:: Bank trials (flow figures; setup at SS, hold worst of both corners)
   :header-rows: 1

   * - run
     - hold cells
     - clock tree setup, hold (ps)
     - final setup, hold (ps)
     - global route overflow (tracks)
     - logic cells
   * - signed-off flow
     - 8,944
     - +3.07, +9.78
     - +6.01, +12.41
     - 1,518
     - 42,175
   * - delay cells in hold repair
     - 7,085
     - +3.97, +9.81
     - +6.20, +6.79
     - 1,954
     - 40,696
   * - scan order, leaf walk only
     - 3,081
     - +2.30, +9.78
     - +7.57, +5.97
     - 2,831
     - 36,593
   * - scan order, leaf walk, delay cells in repair
     - 2,807
     - +4.12, +10.02
     - +2.97, +13.77
     - 1,830
     - 36,517
   * - scan order by tree node (``l2_bank_hold``)
     - 3,308
     - +2.33, +7.03
     - +9.24, +6.02
     - 2,576
     - 36,610
   * - same, delay cells in repair
     - 3,486
     - +4.25, +8.88
     - +4.17, +9.95
     - 2,249
     - 36,996
   * - same, input pin delay cells
     - 2,833
     - +5.31, +7.16
     - +4.70, +12.05
     - 2,332
     - 36,110

Every routed trial has 0 router DRC markers and 0 failing endpoints. The overflow is the
first global route's excess over the adjusted capacity, within the raw capacity in all runs.
On ``l2_bank_hold``, timed one corner per session with its extracted parasitics, setup at SS
is +8.74 ps (signed-off bank +5.23 ps) and hold at FF +6.02 ps (+12.41 ps).

.. list-table:: Bank hold cells after, scan order by tree node
   :header-rows: 1

   * - endpoint class
     - chains
     - cells
     - loads
     - FF ps
     - SS ps
   * - scan input
     - 450
     - 668
     - 456
     - 23.2, 60.8
     - 48.0, 120.2
   * - D written from an input pin
     - 1,000
     - 2,001
     - 1,809
     - 30.1, 57.9
     - 62.9, 116.9
   * - SRAM macro input
     - 322
     - 365
     - 325
     - 27.5, 63.6
     - 60.6, 107.0
   * - D from another register
     - 244
     - 257
     - 263
     - 13.3, 51.6
     - 27.3, 103.6
   * - chains with both a scan input and a D load
     - 6
     - 17
     -
     -
     -

The scan order is recommended. It takes the bank from 8,944 to 3,308 hold cells and from
42,175 to 36,610 logic cells, with setup and hold met in the flow. The trials sourced it from
the clock tree stage under a setting (``scan_order_by_clock``). The committed clock tree stage
does not source it yet: the stage script and the settings are inputs of every bank stage, so
taking it in reruns the bank from its floorplan, and the reordered bank then needs a whole new
sign-off and the top a new layout on its views. The signed-off bank is kept until that can be
done in one round.

Not checked
-----------

No sign-off group ran on any trial, so slack, DRC, LVS, antennas, equivalence, electrical
limits, IR drop and the port budgets of the reordered bank are unjudged, and so are its
abstract, its views and flat timing with the top. Its hold at FF in the flow is 6.0 ps, at the
routed repair's margin, against 12.4 ps in the signed-off bank. Scan shift mode was not timed.
On ``l2_bank_hold`` the scan chain part of the floorplan check passes (4 chains, 7,803 flops,
no synchronizer stage at a chain's end) and the scan shift simulation passes all 4 chains. The
same floorplan check fails the hold strip and utilization items on both routed DEFs, since it
is written for the stitched layout. Global routing has less room with the new order (2,576
tracks over the adjusted capacity against 1,518). The registers written from input pins are
now the largest class, and no fix for them was found. The top's scan chains show the same
cause but were not reordered.

Trial: the top's chains ordered by tree node
--------------------------------------------

``flow/top/scan_order.tcl`` does for the top's own four chains (32 to 35, 14,475 flops; the
banks' chains pass through the top on their own ports) what the bank's trial step does: each
chain keeps its flops and ports and visits them leaf by leaf, nearest first, with the same 2-opt
and a penalty of 5 um on a hop between tree nodes, and each scan input is hung on the net that
fed the old successor of the flop before it. A chain's end is its ``scan_out`` port, reached
through buffers and inverters. The trial ran the clock tree, routing, ECO and final stages of the
top at 57f125d from a copy of ``6_detail.odb`` with four threads, under a scratch folder, with a
copy of ``flow/top`` whose clock tree stage sources the step right after the tree is built
(setting ``scan_order_by_clock``); the committed clock tree stage does not source it.

The chains crossed between tree nodes 2,291 times instead of 11,876, with 42.4 mm of
flop-to-flop wire instead of 36.4 mm. Routing ended with 0 markers, and ``make scan-shift-top``
on the trial's final netlist passed all 36 chains. ``make -f flow/flow.mk top-hold-cells`` at
SS, against the layout of 57f125d:

==============================  ================  ================
Class (cells at SS)             57f125d           trial
==============================  ================  ================
scan input                      5,153             3,955
behind input ports              1,801             1,969
before bank inputs              843               963
behind bank outputs             620               1,390
between registers               306               756
mixed                           73                39
all                             8,796             9,072
final logic cells               69,296            69,342
final setup, hold (flow)        +23.0, +2.0 ps    +23.5, +20.3 ps
==============================  ================  ================

Scan inputs took 1,198 cells fewer, but the other classes took 1,474 more. The clock tree
stage's hold repair is capped by a share of the cells (3,446 and 3,448 hold cells in the two
runs), so what the scan inputs no longer needed went to other endpoints. The reordered chains
also load the leaves differently, and the clock balance put the top's registers 807.1 ps
against banks at 793.4 to 809.0 ps (794.2 against 791.8 to 806.1 ps at 57f125d): bank outputs
into the top's registers then need more padding. The trial ended with 20 ps of hold slack at
the flow's extraction where 2 ps were needed, so its repair padded more than the margin asked.

``make flat-timing`` on the trial's netlist and parasitics fails: setup -2.6 ps at SS on one
endpoint, 2 bank outputs late (worst ``u_bank6/rsp_data[99]``, 3.2 ps) and one bank input early
at FF (``u_bank5/snp_valid``, 3.1 ps). The step is not taken into the flow: it cuts the scan
class as in the bank but not the top's total, and the hold cells it frees come back unless the
clock tree stage's repair and balance change with it, which was not tried.

Trial: the bank's scan order taken through both levels
------------------------------------------------------

This trial took the recommended bank step through a whole round of layouts, in a scratch clone
of 1c3efa7 with its own build folder, at the flow's pinned thread counts (bank 6, top 4). The
bank's clock tree stage sourced ``flow/bank/scan_order.tcl`` right before its hold repair, with
a penalty of 5 um on a hop between tree nodes, and the bank was laid out again from the same
placement to its views. The top was then laid out from its floorplan on those views. Its clock
tree stage stopped at first: the balance loop, allowed 12 rounds, left the banks and the top's
registers more than 15 ps apart, since the new views give a bank insertion of 262.2 ps and
each round moves one delay buffer; with 20 rounds allowed it settled after 28 steps. Neither
change is in the committed flow.

==================================  =========================  =========================
Figure (flow's extraction)          signed-off flow (57f125d)  trial
==================================  =========================  =========================
bank: crossings between tree nodes  5,064                      565 (chains of 1,950 and 1,951 flops)
bank: hold cells                    8,944                      2,367
bank: routed logic cells            42,175 (SLVT 15.8%)        35,730 (SLVT 15.7%)
bank: final setup, hold             +6.01, +12.41 ps           +7.16, +9.11 ps
top: clock balance                  top 794.2 ps, banks        top 842.2 ps, banks
                                    791.8 to 806.1 ps          838.7 to 855.9 ps
top: hold cells                     8,796                      7,792
top: routed logic cells             69,296 (SLVT 25.1%)        69,377 (SLVT 25.6%)
top: final setup, hold              +23.0, +2.03 ps            +5.99, +2.85 ps
whole L2, logic cells               8 x 42,175 + 69,296        8 x 35,730 + 69,377
                                    = 406,696                  = 355,217
==================================  =========================  =========================

The bank's router left 0 markers, and so did the top's. ``make flat-timing`` on the trial's
layouts fails on the budgets, not on timing: setup +6.5 ps and hold +6.8 ps at SS, hold
+6.1 ps at FF, no register beyond the spread bound, but one bank output late at SS
(``u_bank2/rsp_data[99]``, 2.3 ps) and two bank inputs early at FF as the check reads them at
the top's drivers (worst ``u_bank2/req_wdata[247]``, 3.9 ps). The ECO put the top's registers
at 885.7 ps against banks at 859.3 to 863.2 ps, 25 ps later than the banks, which costs the
bank outputs their setup margin. The clock balance of the top's clock tree stage, which needed
28 steps and raised the whole tree by about 50 ps, is where the next step lies: balance in
steps that cannot pass each other (round an early column to the nearest whole buffer, as the
ECO does) and hold the top's delay to what the banks' new insertion asks. The whole sign-off
of either level was not run on the trial. The signed-off bank is kept.
