Top rebuilt at a placement density of 0.45, with strong output drivers
=====================================================================

The top was rebuilt from synthesis on the grid of the run record "Top power grid and static
drop" (M8 and M9 straps at a 6.25 um pitch). Its first rebuild, at the flow's target placement
density of 0.55, did not converge in detailed routing: 2,796 markers were left when the router
stopped for slow convergence after 35 minutes, most of them M2 and M4 end-of-line, short and
spacing markers in the middle of the spine (x = 400 to 600 um, y = 200 to 260 um), and a second
call left 2,463. This record covers the cause, the rebuild at 0.45 and the ECO change that
followed its flat timing.

Crowding in the middle of the spine
-----------------------------------

The placed and clock-tree stages were rerun in a scratch copy up to global routing and its
repair (four threads, about two minutes each), one setting changed a trial, and each trial
read at the global router's congestion report and the timing after its repair:

=================================  ==================  ============================  ===========
Trial                              setup after repair  global route over 115%        hold
=================================  ==================  ============================  ===========
density 0.55, padding 1 (flow)     -170.2 ps           6% of the die, peak 151%,     -12.9 ps
                                                       110,047 tracks
same, routability-driven placement -170.2 ps           the same                      -12.9 ps
density 0.45, padding 1            -43.4 ps            7% of the die, peak 135%,     -0.1 ps
                                                       23,814 tracks
=================================  ==================  ============================  ===========

At 0.55 the placer packs the queues, arbiters and core port between the middle four bank
columns, where every bank's request and return buses meet, and the repair's buffers then lengthen
the long paths further. At 0.45 the same cells spread over more rows of the spine: the tracks
over 115% fell to a fifth and the repair came within 43 ps. The trials at 0.40, 0.50 and at 0.45
with two sites of padding were cut off with the machine and were not read. The flow's density
is now 0.45 (settings of the top's flow).

The layout picture (``doc/images/purlin_l2_placed.png``) and the estimated congestion
(``doc/images/purlin_l2_congestion.png``, ``make -f flow/top.mk top-image-congestion``) of the
rebuilt top show the spine's cells still between the middle four bank columns, most crowded
near banks 1 and 2, with the outer quarters of the spine nearly empty.

Rebuild at 0.45
---------------

``make -f flow/flow.mk layout`` at 791e189 on a new machine: synthesis, the bank (42,175 cells,
the signed-off bank's count and timing) and the top. The figures are the flow's own extraction
unless named otherwise.

==========================================  ===================================================
Stage                                       Result
==========================================  ===================================================
clock tree (global routes)                  setup -76.4 ps, hold -19.6 ps; 6% of the die over,
                                            44,316 tracks over 115%
global route, after its repair              setup -43.4 ps, hold -0.1 ps; 23,814 tracks over 115%
detailed route                              0 markers after 6 iterations, 22 minutes
ECO, before                                 setup -70.5 ps (133 endpoints), hold -74.3 ps (1,292)
ECO, clock balanced                         top's registers delayed by 5 buffers, bank columns
                                            1 and 3 by one; setup -60.1 ps, hold -18.7 ps
ECO, after its repair rounds                setup +14.0 ps, hold +6.1 ps, 0 router markers
final                                       setup +21.9 ps, hold -0.8 ps (2 endpoints);
                                            67,495 cells, SLVT 25.4%
==========================================  ===================================================

Sign-off's slack, electrical and clock groups on that layout (``--only
slack,electrical,clocks``, cut off in its last mode) read setup +2.5 ps and hold +4.9 ps at SS
and hold +1.3 ps at FF in the functional mode.

Flat timing of that layout (``make flat-timing``) failed::

   SS func  setup -26.8 ps on 10 endpoints, all mesh outputs; hold -5.8 ps on 4 core and mesh inputs
            5 bank outputs late (worst u_bank2/rsp_data[107], 4.7 ps)
            11 registers more than 44.45 ps from the mean (spread 77.0 ps)
   FF func  25 bank inputs earlier than 20 ps after the mean (worst u_bank5/req_wdata[21], 11.1 ps)

The worst mesh output::

   821.6  clock at u_mesh_tx.mesh_tx_flit[123] (launch, late)
    61.6  QN, then INVx1, INVx1, INVx1          (118.0 ps to here)
    38.7  load_slew55358 BUFx10_ASAP7_75t_L     38.9 fF
   111.1  load_slew31368 BUFx3_ASAP7_75t_SL     43.8 fF, slew 132.9 ps
    63.5  wire to mesh_tx_data[119]            slew 218.4 ps
   required 1143.1: a bank 3 register at 709.6 ps, 445 ps output budget, 16.5 ps of common path

The flat run counts an output's budget from the register nearest the mean of both levels'
registers, a bank register that shares only the clock's root with the launching register, while
sign-off at the top counts it from a top register and passed it. Timing repair had left buffers
of x3 to x5 to drive every core and mesh output's 180 um of M7 across a bank.

ECO change
----------

The ECO stage now gives each core or mesh output port with less than 60 ps of setup slack an
x12 buffer or an x11 inverter of the same flavour as its driver (19 ports on this layout). The
ECO, final and GDS stages were rerun at 141ae46:

==========================================  ===================================================
Stage                                       Result
==========================================  ===================================================
ECO, after its repair rounds                setup +12.9 ps, hold +5.9 ps, 0 router markers
final                                       setup +25.0 ps, hold +0.1 ps; 68,357 cells,
                                            SLVT 25.2%
static drop (``make -f flow/top.mk          VDD 0.834% at a clock leaf buffer in the spine,
top-drop``)                                 VSS 0.734% at bank 0, against 2.0%
==========================================  ===================================================

Flat timing of this layout (``make flat-timing``)::

   SS func   setup +3.7 ps, hold +3.2 ps; 5 bank outputs late (worst u_bank2/rsp_data[107], 5.1 ps)
             11 registers more than 44.45 ps from the mean of 762.0 ps (spread 76.8 ps; the latest,
             u_north.g_queue[1].u_queue.g_entry[1].stored[52], 46.1 ps after it)
   SS shift  setup and hold met
   FF func   setup +162.8 ps, hold +5.9 ps; 16 bank inputs earlier than 20 ps after the mean
             (worst u_bank2/fill_tag[1], 9.6 ps); every register within 44.45 ps (spread 59.0 ps)
   FF shift  setup and hold met

Setup and hold across both levels are met in both modes at both corners; the bank port budgets
and the clock spread at SS are not.

What the rest of the flat misses come from
------------------------------------------

The three classes left follow from where the top's registers sit against the banks'. The ECO
balances the top's mean register against the banks' mean plus 30 ps, because sign-off reads
the banks' clock branch (long M6 and M7 wire) about 30 ps later than the flow's extraction;
the paths from the banks into the top are the late ones at the top's sign-off. With the flow's
extraction of both levels, the flat run then finds the top's registers 14 ps after the mean
of all 76,901 registers (775.8 against 762.0 ps at SS) and bank 2, the earliest copy, 13 ps
before it. The delay buffers of the balance come in steps of about 19 to 22 ps, and five of
them put the top's mean 18 ps past the ECO's target.

* The 11 registers off the mean are the top's latest leaves, 1.7 ps beyond the bound.
* The 16 early bank inputs at FF go to banks 2 and 6, whose registers are the earliest: the
  budget counts from the mean of both levels, which lies about 14 ps after bank 2's own mean, so
  an input that the ECO held to 20 ps after its bank's mean arrives early against the
  common one.
* The 5 late bank outputs start at the banks' latest output registers and run to the top's
  first cells; the ECO buffers a bank output that its own extraction finds within 10 ps of the
  budget, and these come within 5 ps of it in the flat run.

Flat timing read with sign-off's parasitics of both levels in place of the flow's (the layout
before the ECO change) put every register within 44.45 ps of the mean at SS and met hold there,
but found 122 bank inputs early at FF (worst 17.1 ps): sign-off's slower branch moves the banks
later and the common mean with them. Both readings point to the same fixes, not yet run: balance
bank columns and the top in finer steps than one BUFx12f, hold each bank input to its budget
counted from the mean of every copy rather than its own bank's, and raise the ECO's output
margin for bank outputs from 10 to 20 ps.

Project checks on this layout
-----------------------------

On the layout of 141ae46, besides the flat timing and the static drop above: ``make
scan-shift`` passed on all 36 chains of the top's final netlist and the bank's 4, ``make
xcheck`` passed, ``make check-m6`` found no bank M6 shape in a band and none of the top's
6,718 M6 signal shapes over a bank outside one, ``check-floorplan``, ``check-channels`` and
``check-pin-order`` (1,388 pins on four edges) passed, and ``make handoff`` collected every
view of both levels, the top's timing views made again from this layout.

Sign-off of this layout
-----------------------

``signoff run signoff/purlin_l2.toml -j 4 --record`` on the layout of 141ae46 passed 14
checks in its first 74 minutes (lock, size, structure, design, equivalence, rtl, coverage,
bench 15 of 15, placement, grid, gate simulation, crossings, LVS and macros) and was then
stopped, because its DRC would not have ended in time for this record: after 67 minutes, mostly on
two of the run's four slots while the other checks held the rest, it had read 100 of the 856
windows that it draws, holding 942 MB of the windows' 5,490 MB of GDS. At that pace, about 1.3
minutes a window on each slot, the whole draw would take some five hours on four slots; the
whole run at ae8a148, on eight slots, read its DRC in about 90 minutes. The M8 and M9 straps
at a 6.25 um pitch cross each other and the M7 straps some 33,000 times, and each crossing
took the densest via array that the cut pitch allows: 20,953 V8 arrays of 306 cuts and 12,178
V7 arrays of 182 cuts, 6.4 and 2.2 million cuts in all, against about 0.5 million V8 cuts on
the grid before. Each window is read flat, so every cut is a shape to the deck, but how much
of the deck's time the cuts take was not measured.

The checks that were left ran as groups, each with its own ``--out``, on the same layout:

==================================================  ==========================================
Group                                               Result
==================================================  ==========================================
``--only mutants``                                  pass: 27 of 30 caught (one more proved
                                                    equivalent), 18 of 20 in control logic;
                                                    survivors 13, 19, 26, 103 and 105
``--only ir`` (with power)                          open: 4.37% on VDD at bank 6, 4.61% on VSS
                                                    at bank 7, against 2%, at the 1,485 and
                                                    1,296 bump points
``--only routing,corners,parasitics,slack,clocks,    slack: every timing item passes, setup
electrical,sdc,constrained,exceptions,levels,       +5.9 ps and hold +7.5 ps at SS (func), hold
goals,faults``                                      +1.7 ps at FF (func), shift met; the check
                                                    fails only on the stale pending row for
                                                    slack, which is now removed. electrical:
                                                    fails, one pin over the 320 ps slew limit
                                                    at SS in both modes (rebuffer82959/A,
                                                    348.9 ps, on mesh_rx_data[26]). routing
                                                    (0 router violations), parasitics, corners,
                                                    clocks, sdc, constrained, exceptions and
                                                    levels pass. goals: error, since this group
                                                    measures none of the bench's figures nor
                                                    the die area; not judged on this layout.
==================================================  ==========================================

The drop at the sign-off fell from 5.93% and 6.33% on the grid before, as the trials of the
run record "Top power grid and static drop" foresaw (4.76% and 4.93% there). It is still drawn
at the banks' pin midpoints, so the row in ``signoff/pending`` now starts with 'tool:' and
``make top-drop`` stands in.

Fewer cuts at the strap crossings
---------------------------------

The grid stage was run once more in a scratch copy with V8 arrays at a 0.5 um cut pitch (16
cuts a crossing) and V7 arrays between M7 and M8 at 0.312 um (14 cuts), the V6 arrays as
they are. That grid has 335,248 V8 and 170,492 V7 cuts, about a seventeenth of the present
ones, and ``drop.tcl`` on its grid stage read 0.720% on VDD and 0.871% on VSS, against 0.605%
and 0.734% with the dense arrays. The whole top was then built on it in the same scratch copy:
detailed routing ended with 0 markers, and the ECO stage with setup +13.1 ps and hold +6.2 ps
(flow extraction); its merged GDS is 384 MB, as large as the present one's, so the GDS's size
does not come from the cuts. Its DRC was not timed: a DRC group on it first runs the routing
check, which takes over an hour at the top. It was not taken into the flow here: it
changes the grid stage and every stage after it, and the layout that the groups above judged
would no longer be the flow's.

Hold cells of this layout
-------------------------

``make -f flow/flow.mk top-hold-cells`` on the layout of 141ae46 counts 7,751 hold cells in the
top at SS (5,332 on the layout of the run record "Hold cells"): 4,147 on scan inputs, 1,805
behind input ports, 989 behind bank outputs, 513 before bank inputs, 250 between registers
and 47 on paths that mix a register and a scan input. Of the layout's 68,357 cells, 5,720 are
delay cells (HB1 to HB4).
