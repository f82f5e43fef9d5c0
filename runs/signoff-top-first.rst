First whole sign-off of the routed top
======================================

The top was carried to GDS for the first time on the bank's signed-off views (bank flow
commit c5489fe, views of 21:37), with the banks on a clock branch of their own ("Top clock
tree, first trials") and the routing stage of "Top routing to GDS". The sign-off command was
then run whole on ``purlin_l2`` once, with ``--record`` and eight cores, on the tree of
commit b75f43e. Its verdict is SIGNOFF FAIL. A second routing of the same clock tree stage,
with a longer detailed route, was judged afterwards by a partial run.

First routed layout, whole run
------------------------------

The routing stage then stopped detailed routing after 20 minutes, inside its seventh round,
and left 20,731 markers, of which the final stage's mending removed about a quarter. The
layout went to GDS with them. Passed: lock, size, structure, design, bench (15 of 15), equiv,
rtl, coverage (98.7% of lines, 97.3% of branches), gatesim (every run on the synthesized and
final netlists), crossings, mutants (27 of 30, 90%), grid, placement, macros, levels and
goals. Failed::

   FAIL  lvs          5 of 7 items passed, 1542 s
           fail shorts: 57 shorts: _01052_ to _13424_, net40450 to net51470, ...
           fail opens: 228 of 71899 nets open: ...
   ERROR parasitics   0 of 1 items passed, 1994 s
           error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 3882622, syntax error
   FAIL  routing      3 of 26 items passed, 3496 s
   FAIL  drc          3 of 8 items passed, 5424 s
           fail rule/M4.W.3: 27355 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           note: the deck ran on 856 of the die's 4278 windows; --seed draws others
   SIGNOFF FAIL purlin_l2 (not signed off): 15 passed; failed: gatesim, routing, power, ir, drc,
     lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

The open nets leave empty connection lists in the extracted parasitics, which the timer
cannot read, so parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners,
power and IR drop all ended in error. Gate simulation failed only on its stale pending row.

DRC counted 27,690 faults in five rules: 27,355 of M4.W.3, 324 of M4.S.2, 8 of M3.S.6, 2 of
M6.S.2 and 1 of V4.S.1-2-3. The M4.W.3 markers are M4 shapes 0.096 um tall, four times the
minimum width, spread over the whole die, over the banks as well as the spine. The bank's own
GDS showed no such fault in three draws of 84 windows (runs "Whole sign-off of the rerouted
bank"), so the shapes are likely made at the top, by its grid or by the GDS merge, which
renamed 21 via cells of the bank's GDS. This was not traced. The spacing faults lie in the
crowded middle of the spine (x 450 to 510 um), where the router's markers were left.

Figures: 29,066 cells from synthesis (14,477 registers), 65,719 placed, 247,172 cells in all
levels, 2.73 m of wire.

Second routed layout
--------------------

The routing and final stages were run again by hand with the flow's scripts of b75f43e (an
hour for detailed routing, the final stage writing the top's LEF abstract), from the same
clock tree database, into a second folder, so that the whole run's inputs stayed intact.
Detailed routing ended with 0 markers after 48 minutes, and extraction then succeeded. The
flow's own timing on the extracted layout::

   worst slack max -56.01
   worst slack min -15.97
   tns max -960.29
   failing setup endpoints: 55
   failing hold endpoints: 204
   vt_share: 6_final.def: 65719 cells, SLVT 17447 (26.5%), LVT 10579, RVT 37693, SRAM 0

It replaced the first layout in the top's layout folder. A partial sign-off run judged it
(``--only`` with every layout group but drc, ``-D layout=`` naming the second folder):

gate simulation passed every run on the synthesized and the new final netlists (24 of 24),
power passed, with each bank counted at the 92.79 mW of its own run, and parasitics and
corners passed. Slack and electrical failed::

   fail setup/func/SS: -0.084825 ns (at least 0), u_bank7/req_credit to u_core_in.skid_first[154]$_DFF_P_/D; 97 of 34697 endpoints miss
   fail hold/func/FF: -0.031535 ns (at least 0), scan_in[12] to u_bank3/scan_in[0]; 302 of 34696 endpoints miss
   fail slew/func/SS: 96 pins over; worst load_slew51144/A 0.5453 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[19], scan_out[1], scan_out[3]

Routing, LVS, clocks and IR drop were still running when this record was written, so they
are not judged on the second layout.

The project's checks on both routed levels are in the record "Project checks on the routed
bank", section "Both levels routed": the M6 bands, the scan shift and the hand-off pass, and
the flat timing fails with setup -55.2 ps at SS and hold -16.0 ps.

DRC was not run on the second layout: at the top it took 90 minutes.
