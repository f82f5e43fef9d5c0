Top rebuilt with fewer grid cuts and a finer clock balance
==========================================================

The top was rebuilt from its grid stage on, with three changes to the flow, and judged by a
whole sign-off run and the project's checks. The bank is the signed-off one of the run record
"Whole sign-off of the rerouted bank" (6a335be), unchanged. Figures are the flow's own
extraction unless named otherwise.

Changes
-------

==========================  =======================================================================
Change (commit)             Cause and fix
==========================  =======================================================================
grid cuts (ffd6ccf)         The whole run at 141ae46 read 100 of the 856 windows of its DRC in 67
                            minutes, against 8.6 million cuts where the M7, M8 and M9 straps
                            cross. V8 arrays now stand at a 0.5 um cut pitch and V7 arrays
                            between M7 and M8 at 0.312 um: a seventeenth of the cuts (run
                            record "Top power grid and static drop", section "Fewer cuts").
slow input nets (1a21e46)   Sign-off read 348.9 ps of slew against 320 at the first cell of
                            ``mesh_rx_data[26]``. In its SPEF the net has 47 fF, 36 of them
                            coupling to ``mesh_rx_data[28]`` and ``mesh_tx_data[10]``, which ran
                            beside it at the minimum spacing for 190 um of M7; its neighbour
                            ``mesh_rx_data[27]`` has 24 fF for the same length. The flow's
                            extraction read it at 253 ps and the next worst input at 213 ps
                            (sign-off 285 ps). The ECO stage now gives each core or mesh input
                            net that reads over 200 ps at a first cell M7 wires of twice the
                            width and spacing, and routes it again.
bank columns (223cbea)      Flat timing of 141ae46 read bank column 2 (banks 2 and 6) 13 ps
                            before the banks' mean at SS and its inputs up to 9.6 ps early at FF,
                            since the ECO had given column 1, 10 ps early, a whole delay buffer
                            (23.5 ps) and column 2, 7 ps early, none. A column early by less than
                            three quarters of a buffer now gets the driver master that brings it
                            nearest the latest column, timed on the extracted wires; the top's
                            delay counts the columns' new arrivals and is rounded to the nearest
                            buffer of 22 ps (rounded up to 19 ps steps before). Bank outputs are
                            buffered from 20 ps before their budget, not 10.
==========================  =======================================================================

A first try gave all 674 core and mesh input nets the wide rule at the routing stage. Global
routing then read 38,782 tracks over 115% (23,814 without), with its peak of 186% at the mesh
port's pins, and detailed routing stalled in the middle of the spine: 1,344 markers after five
iterations and 385 after eight, where the same stage without the rule had 116 and 9. It was
stopped there, and the rule moved into the ECO stage for the slow nets alone.

Rebuild
-------

``make -f flow/flow.mk layout`` at 1a21e46 (four threads):

==========================================  ===================================================
Stage                                       Result
==========================================  ===================================================
global route, after its repair              setup -43.4 ps, hold -0.1 ps; 23,814 tracks over
                                            115%, as before
detailed route                              0 markers after 13 iterations, 15.7 minutes (22
                                            with the dense via arrays)
ECO, before                                 setup -70.5 ps (133 endpoints), hold -74.3 ps (1,292)
ECO, slow inputs                            14 input nets over 200 ps (the worst 212.7 ps) given
                                            the wide rule and routed again
ECO, bank columns                           columns 1, 2 and 3, early by 10.2, 7.2 and 15.1 ps,
                                            got a BUFx10, BUFx10 and BUFx6f driver: 0.4, 3.3 and
                                            3.7 ps from the latest column (bank pin slews 51 to
                                            66 ps, from 41 to 45)
ECO, top                                    5 delay buffers toward 816.9 ps (4.53 steps)
ECO, after its repair rounds                setup +18.6 ps, hold +7.2 ps, 0 router markers
final                                       setup +25.2 ps, hold -0.45 ps (1 endpoint at SS,
                                            an input to ``u_core_in``); 69,300 cells, SLVT 24.4%
==========================================  ===================================================

Flat timing
-----------

``make flat-timing`` on this layout (flow extraction of both levels) fails, on three items::

   SS func   setup +0.9 ps; hold -3.3 ps on 2 endpoints, core_req_wdata inputs to u_core_in.skid_second
             5 bank outputs late (worst u_bank6/rsp_data[127], 5.8 ps)
             12 registers more than 44.45 ps from the mean of 761.4 ps (spread 68.7 ps; the latest,
             u_north.g_queue[1].u_queue.g_entry[1].stored[52], 46.4 ps after it)
   SS shift  setup met, hold as in func
   FF func   setup +160.9 ps, hold +7.2 ps; 6 bank inputs earlier than 20 ps after the mean
             (worst u_bank2/req_wdata[228], 6.1 ps; 16 and 9.6 ps before)
   FF shift  as in func

The banks' mean insertion at SS now lies within 3.4 ps of each other (756.4 to 759.8 ps,
against 748.6 to 768.2 ps before), and the spread over all registers fell from 76.8 to 68.7 ps
at SS and from 59.0 to 52.1 ps at FF. The top's registers still have a mean of 775.8 ps, 17 ps
after the banks', and a spread of 54 ps of their own, so the latest of them lie 1.95 ps beyond
the bound. The ECO reads the top 42 ps after the banks (the banks through their timing view),
flat timing 17 ps: the top's delay was 4.53 buffers and rounded up.

Static drop and the project's other checks
------------------------------------------

On the same layout:

==========================================  ===================================================
Check                                       Result
==========================================  ===================================================
``make -f flow/flow.mk top-drop``           pass: VDD 0.883% at a clock leaf buffer in the
                                            spine, VSS 0.871% at bank 0, against 2.0% (0.834%
                                            and 0.734% with the dense via arrays); the bump
                                            sources generated from this grid equal the
                                            committed ones
``make scan-shift``                         pass: 4 bank chains, 36 top chains
``make check-m6``                           pass: bank 0 of 56,298 M6 shapes in a band, top 0
                                            of 6,757 M6 shapes over a bank outside one
``make -f flow/flow.mk check-pin-order``    pass on all four edges
``make -f flow/flow.mk check-channels``     pass
``make handoff``                            pass, every view of both levels made again from
                                            this layout
==========================================  ===================================================

The same layout with the sign-off's parasitics of both levels (its SS and FF SPEFs in place of
the flow's, ``FLAT_TOP_SPEF`` and ``FLAT_BANK_SPEF``, each corner in its own run)::

   SS func   setup +7.5 ps; hold -5.0 ps on 1 endpoint (core_req_wdata[252] to u_core_in.skid_second[286])
             1 bank output late (u_bank4/tx_data[141], 5.6 ps); no register beyond the bound
             (top's mean 786.6 ps, 10.8 ps after the mean of both levels, latest 40.9 ps after it)
   FF func   setup +124.5 ps, hold +1.1 ps; 34 bank inputs early (worst u_bank2/req_wdata[228], 9.1 ps)
             (top's mean 445.1 ps, 2.2 ps before the mean of both levels)

Read so, the sign-off's extraction puts the banks' clock later against the top's than the
flow's does (30 ps at SS on the branch's long M6 and M7 wires, as the ECO's allowance assumes),
which clears the spread bound and moves the misses from SS holds at the top's inputs to FF
earliest arrivals at the banks' inputs. Either way the remaining items come from where the top's
registers stand against the banks' and from budgets that the ECO judges against each copy's
own clock pin, not against the mean of both levels that flat timing uses.

Trial: faster clock cells on the latest branch
----------------------------------------------

The twelve registers beyond the bound all hang behind one clock gate,
``u_north.g_queue[1].u_queue.g_entry[1].g_gated.u_gate`` (ICGx5, LVT), and two RVT buffers
after it (BUFx6f driving BUFx10, 54 and 51 ps). In a scratch copy of the final database, the
clock cells from each top register more than 28 ps after the top's mean (flow extraction, 15
registers) up to its clock gate were swapped to the next faster flavour (RVT to LVT, LVT to
SLVT; 6 cells, footprints unchanged, so no wire moves). The latest register then came 6.8 ps
earlier, and flat timing of that netlist on the same parasitics found no register beyond the
bound (the latest 38.1 ps after the mean at SS), but setup -2.4 ps (the reset synchronizer's
recovery from ``rst_n``) and hold -6.6 ps on 3 core inputs, since the swapped cells load the
tree above them differently; without the ECO's repair rounds after it, the swap alone does
not close.

Trials: the top's delay rounded down, and bank outputs buffered from 35 ps before their budget
-------------------------------------------------------------------------------------------------

The ECO measures a bank's registers as its clock pin's late arrival (derated by 5%) plus its
timing view's mean insertion, and the top's registers by their late arrival; flat timing takes
the middle of early and late. On this layout the ECO read the top 42 ps after the banks where
flat timing read 17 ps, and it read the banks' mean about 26 ps later than flat timing's mean,
so its bank-output buffering (due 20 ps before the budget by its own measure) left outputs up
to 5.8 ps late by flat timing's. Two variants of the ECO stage were run in a scratch copy from
the routed database of 1a21e46, each followed by the final stage and ``make flat-timing`` on
the flow's extraction:

======================================  ==========================  ==========================
Item (flat timing)                      Trial 1: four buffers and   Trial 2: four buffers;
                                        the chain's last buffer     outputs from 35 ps
                                        weaker for the rest;        before their budget
                                        outputs from 35 ps before
======================================  ==========================  ==========================
ECO after its repair rounds             setup +18.2, hold +6.2 ps   setup +21.2, hold +4.9 ps
final                                   setup +24.9, hold +1.6 ps   setup +25.0, hold +1.7 ps
SS: setup, hold                         +6.0, +10.0 ps              +12.5, +7.9 ps
SS: late bank ports                     0 (worst margin 9.3 ps)     0 (worst margin 5.1 ps)
SS: registers beyond the bound          22 (top's spread 65.0 ps)   0 (top's spread 54.4 ps)
FF: setup, hold                         +166.7, +6.2 ps             +177.2, +4.9 ps
FF: early bank inputs                   6 (worst 7.9 ps)            5 (worst 0.9 ps)
======================================  ==========================  ==========================

In trial 1 the chain's last buffer became a BUFx10 for 11.7 ps more delay, but it drives both
halves of the top's tree (49 fF), and the weaker edge spread the top's registers from 54 to
65 ps. Trial 2 leaves the top 22 ps earlier than on this layout by the ECO's measure (its mean
755.4 ps against the mean of both levels at 757.7 ps in flat timing, from 775.8 against
761.4), buffers 23 bank outputs, and misses flat timing only on five bank inputs at FF by at
most 0.9 ps.

Sign-off of the layout of 1a21e46
---------------------------------

``signoff run signoff/purlin_l2.toml -j 8 --record`` on this layout ended after 3 h 26 min with
SIGNOFF FAIL: 26 checks passed, slack failed, ir and drc were open on their 'tool:' rows.

==================================  =====================================================
Check                               Result
==================================  =====================================================
lock, size, structure, design,      pass (bench 15 of 15; mutants 2 of 2 items; LVS 7 of
bench, equivalence, rtl, coverage,  7; routing 6 of 6; grid 7 of 7; electrical 13 of 13;
placement, gate simulation,         macros 7 of 7; power 3 of 3; clocks 10 of 10; SDC
crossings, mutants, LVS, grid,      20 of 20; constraints 19 of 19; exceptions 3 of 3;
electrical, parasitics, corners,    goals 5 of 5)
macros, power, clocks, SDC,
constraints, exceptions, routing,
levels, goals
slack                               fails on one item: setup -2.2 ps at SS (func) on one
                                    of 34,701 endpoints, ``mesh_rx_data[12]`` to
                                    ``u_mesh_rx.rx_data[12]``; hold +6.8 ps at SS and
                                    +1.1 ps at FF; shift met
drc                                 open: all 856 windows read in 2 h 12 min on eight slots;
                                    markers of two judged rules, 25,976 of M4.W.3 and 178
                                    of M4.S.2, all inside the bank copies (the 'tool:' row)
ir                                  open: 5.34% on VDD at bank 2, 5.45% on VSS at bank 3,
                                    drawn at the banks' pin midpoints (the 'tool:' row);
                                    4.37% and 4.61% with the dense via arrays
record                              17 figures written to runs/signoff.csv
==================================  =====================================================

The electrical check passes: the wide rule on the 14 slow inputs cleared the slew miss of
141ae46. The routing check ended last, 3 h 26 min after the run began, its strips run one at
a time.

The failing path starts at the input's budget, 445 ps after a register at the mean: its wire
carries 40 fF at the sign-off's extraction and takes 110.9 ps with a slew of 171 ps, and an
HB4 hold cell adds 162.7 ps before ``u_mesh_rx.rx_data[12]``. That net is one of the 14 that
the ECO gave the wide rule: twice the width and spacing lowered its resistance but not the
delay of its hold cell, and the ECO's own extraction read the path within its 25 ps margin.

The sign-off's slack, electrical and clocks checks were also run on the layout of the second
trial above (``--only slack,electrical,clocks``, ``-D layout=`` naming the scratch copy, its own
``--out``): slack passes all 42 items (setup +8.5 ps, hold +4.1 ps), electrical all 13 and
clocks all 10. The path through
``mesh_rx_data[12]`` on that layout was not traced. The ECO stage takes trial 2's settings at
b443674; that layout has not had a whole run.

Rebuilt at b443674
------------------

``make -f flow/flow.mk layout`` at b443674 reran the ECO, final and GDS stages in the build
folder from the routed database of 1a21e46. The ECO ended as in the second trial (setup
+21.2 ps, hold +4.9 ps), the final stage read setup +25.0 ps and hold +1.65 ps with 68,204 cells
(SLVT 25.5%), and ``make flat-timing`` read the trial's figures again: at SS setup +12.5 ps,
hold +7.9 ps, no late bank port, no register beyond the bound; at FF hold +4.9 ps and five bank
inputs early by at most 0.9 ps (worst ``u_bank6/req_tag[3]``). ``make -f flow/flow.mk
top-drop`` read 0.883% and 0.871%, and ``make handoff`` passed with every view made from this
layout. It has had no sign-off run beyond the trial's slack, electrical and clocks groups.

Bank inputs asked for 26 ps at the ECO (57f125d)
-------------------------------------------------

The five bank inputs that flat timing read early at FF on the layout of b443674 (worst
``u_bank6/req_tag[3]``, 447.3 ps against 448.2 ps) all reach banks of columns 1 and 2. Flat
timing counts an input's earliest arrival from the mean clock arrival over the registers of
both levels (428.2 ps at FF), and the ECO's fast budget view counts it from the bank's own
mean, which for banks 1, 2, 5 and 6 lay 3.1 to 5.5 ps before that (bank 1 at 422.7 ps, bank 6
at 425.1 ps). The ECO read no hold miss (its worst hold slack +4.9 ps), and flat timing read
``u_bank6/req_tag[3]`` 22.2 ps after its own bank's mean and 19.1 ps after the mean of both
levels. The fast budget view, which only the ECO
stage reads, now asks for 26 ps after the bank's mean (``--input-earliest 26``, from 20): the
20 ps of the bank's budget and 6 ps for the spread of the banks' means. The rule that writes
both budget views now also depends on the flow's make file, so that a changed argument writes
them again; the slow view came out the same, and ``make -f flow/flow.mk layout`` reran only
the ECO, final and GDS stages (16 minutes on four threads).

==========================================  ===================================================
Item                                        Result (flow extraction)
==========================================  ===================================================
ECO, before its repair                      hold -74.3 ps on 1,478 endpoints (1,292 with the
                                            view of 20 ps)
ECO, after its repair rounds                setup +21.1 ps, hold +6.3 ps, 0 router markers
final                                       setup +23.0 ps, hold +2.03 ps; 69,296 cells (from
                                            68,204), SLVT 25.1%
``make flat-timing``                        pass in both modes at both corners: at SS setup
                                            +12.5 ps, hold +8.1 ps, no late bank port (worst
                                            margin 5.4 ps at ``u_bank2/rsp_data[96]``), no
                                            register beyond the bound (spread 56.9 ps); at FF
                                            setup +177.7 ps, hold +6.3 ps, no early bank input
                                            (worst margin 1.6 ps at ``u_bank2/req_wdata[141]``)
``make -f flow/flow.mk top-drop``           pass: 0.883% VDD, 0.871% VSS
``make scan-shift``, ``make xcheck``,       pass
``make check-m6``, check-floorplan,
check-channels, check-pin-order,
``make handoff``
==========================================  ===================================================

The ECO's hold repair inserted 3,162 hold cells over its rounds on this layout; the final
count is 1,092 cells above that of b443674.

``make -f flow/flow.mk top-hold-cells`` on this layout counts 8,796 hold cells in the top at SS
(7,751 on the layout of 141ae46, run record "Top rebuilt at a placement density of 0.45, with
strong output drivers"): 5,153 on scan inputs (4,147), 1,801 behind input ports (1,805), 843
before bank inputs (513), 620 behind bank outputs (989), 306 between registers (250) and 73 on
paths that mix a register and a scan input (47). At FF the padding before bank inputs is 42.3
ps on average over 934 loads, at most 81.6 ps.

Sign-off of the layout of 57f125d
---------------------------------

``signoff run signoff/purlin_l2.toml -j 8 --record`` on this layout ended after 3 h 0 min with
SIGNOFF OPEN: 27 checks passed, and only ir and drc failed, each on its 'tool:' row.

==================================  =====================================================
Check                               Result
==================================  =====================================================
lock, size, structure, design,      pass (bench 15 of 15; LVS 7 of 7; routing 6 of 6;
bench, equivalence, rtl, coverage,  grid 7 of 7; electrical 13 of 13; clocks 10 of 10;
crossings, placement, gate          slack 42 of 42; SDC 20 of 20; constraints 19 of 19;
simulation, mutants, LVS, grid,     exceptions 3 of 3; macros 7 of 7; power 3 of 3;
electrical, parasitics, slack,      goals 5 of 5; levels 1 of 1)
corners, macros, power, exceptions,
clocks, constraints, SDC, routing,
levels, goals
slack                               setup +3.5 ps at SS (func), ``u_bank7/req_credit`` to
                                    ``u_core_in.skid_first[324]``; hold +7.4 ps at SS and
                                    +3.5 ps at FF, both on scan inputs of the half
                                    stations' queues; shift met
drc                                 open: 856 windows, 26,184 markers of M4.W.3 and 178 of
                                    M4.S.2, all inside the bank copies (the 'tool:' row)
ir                                  open: 5.34% on VDD at bank 2, 5.45% on VSS at bank 3,
                                    drawn at the banks' pin midpoints (the 'tool:' row)
record                              17 figures written to runs/signoff.csv
==================================  =====================================================

The worst setup path is the class that the plan's review named first: a return credit from the
farthest bank into the core port's skid buffer, across the spine. No station stands beside the
bank columns yet.

Flat timing with the sign-off's parasitics
------------------------------------------

The same layout timed flat with the sign-off's SPEFs of both levels in place of the flow's
(``FLAT_TOP_SPEF`` and ``FLAT_BANK_SPEF``, each corner in its own run):

   SS func   setup +7.7 ps, hold +7.5 ps, no late bank port (worst margin 2.0 ps), no register
             beyond the bound
   FF func   setup +161.0 ps, hold +3.5 ps; 6 bank inputs early (worst u_bank5/req_wdata[250],
             6.1 ps; 34 by up to 9.1 ps at 1a21e46)

The sign-off's extraction reads the outer bank columns (banks 0, 3, 4 and 7, 456.4 to
459.9 ps) 19 to 22 ps after the inner ones (banks 1, 2, 5 and 6, 437.1 to 438.1 ps) at FF,
where the flow's reads 10 to 15 ps, so the inner banks' means lie 7.5 to 8.2 ps before the
mean of both levels (445.3 ps) against the 6 ps that the ECO allows. The project's check, run
on the flow's extraction as its make target defines, passes; this reading with the sign-off's
extraction is a weakness that stays listed. The ECO balances the columns at the flow's
extraction, and the outer columns' longer M6 and M7 branch wires read slower in the sign-off's.

Trial: 29 ps at the ECO
-----------------------

The ECO, final and GDS stages were run again from the routed database of 57f125d in a scratch
folder with the fast budget view at ``--input-earliest 29`` (3 ps more), to see whether the
allowance closes the early inputs that the sign-off's extraction shows. The final stage read
setup +25.3 ps and hold +1.57 ps with 68,044 cells (SLVT 25.6%). ``make flat-timing`` on the
flow's extraction passes as at 26 ps, with the same worst early margin (1.6 ps at
``u_bank2/req_wdata[141]``). The sign-off's parasitics group was stopped after half an hour,
once its extraction had written both SPEFs; flat timing at FF with them reads 5 bank inputs
early, worst ``u_bank2/req_wdata[141]`` by 4.4 ps (6 by up to 6.1 ps at 26 ps). The same inputs
stay early while the allowance grows, so the ECO does not see them as short of hold: their
earliest arrival is not set by the arc that the allowance raises. The cause was not found in
this session, and the flow keeps 26 ps.

Cause of the early inputs on the sign-off's extraction
------------------------------------------------------

Two flat sessions at FF on the layout of 57f125d, one with each level's flow extraction and one
with the sign-off's SPEFs of both levels, reported the clock arrival at the banks' ``clk`` pins
and the whole clock path to one register of bank 0 (outer column) and of bank 1 (inner column).
The mean register arrival of each bank copy, from the project's flat check on the same layout:

==================  ===============  ===============  ===============  ===============
extraction, corner  top registers    inner banks      outer banks      outer - inner
==================  ===============  ===============  ===============  ===============
flow, SS            755.4 ps         756.7 - 760.0    756.5 - 759.4    within 3.5 ps
flow, FF            420.2 ps         422.7 - 425.2    435.1 - 437.1    10 to 14 ps
sign-off, SS        766.1 ps         767.8 - 769.4    776.3 - 779.9    7 to 12 ps
sign-off, FF        433.9 ps         437.1 - 438.1    456.4 - 459.9    18 to 23 ps
==================  ===============  ===============  ===============  ===============

Two causes add up:

* The ECO balances the columns at SS, and the columns are built of different things. An outer
  column (banks 0, 3, 4, 7) reaches its pins over three BUFx24 repeaters on long M6/M7 wire and
  two or three delay buffers; an inner column (banks 1, 2, 5, 6) over shorter wire and seven to
  nine delay buffers. At FF the cells speed up far more than the wires, so the inner columns,
  level at SS within 3.5 ps, come 10 to 14 ps early at FF on the flow's own extraction.
* The sign-off's extraction reads the long clock wires slower than the flow's, though each
  net's total capacitance and resistance agree within a few percent (the trunk: 48.6 against
  50.0 fF, 3,051 against 3,078 ohm). At FF the clock port's wire up the channel takes 35.8 ps
  against 28.5 ps, and the outer branch's repeater wires 3 to 4 ps more each: bank 0's pin is
  reached at 327.8 ps against 303.7 ps (+24.1), bank 1's at 302.6 against 287.0 ps (+15.6).

So the inner banks' means lie 7.5 to 8.2 ps before the mean of both levels at FF on the
sign-off's extraction, and their inputs, whose earliest arrival the ECO holds to 26 ps after
their own bank's mean, miss the flat check's 20 ps after the mean of both levels. Counted from
their own bank's mean, every one of the six is later than 20 ps: ``u_bank5/req_wdata[250]``
21.4 ps, ``u_bank2/req_wdata[141]`` 23.0 ps, ``u_bank5/req_wdata[92]`` 23.3 ps,
``u_bank5/fill_data[127]`` 24.4 ps and ``req_tag[7]`` of banks 1 and 5 27.2 and 26.5 ps. The
bank's own signed-off hold therefore holds at those inputs, and the flat hold of the real
paths into the bank registers is met (+3.5 ps at FF). What stays open is the spread between
the columns at FF, against the specification's one common mean. This also explains why 29 ps
at the ECO left the same inputs early: the allowance counts from each bank's own mean, which is
not where the miss lies.

The flat check takes an input's earliest arrival at the output of the top's cell that drives
it and leaves the wire across the bank's pin out, so that figure errs on the early side. A third
and fourth session timed the same six inputs as the ECO does (the top over the bank's fast
budget view, whose hold arcs ask for 26 ps after the bank's own mean, at FF), once with the
flow's top SPEF and once with the sign-off's, reporting the earliest arrival at the driver's
output and at the bank's pin:

==========================  ================  ================  =================  ===============
input                       driver, sign-off  pin, sign-off     slack at the pin   pin, flow
==========================  ================  ================  =================  ===============
u_bank5/req_wdata[250]      459.2 ps          483.0 ps          +17.0 ps           474.7 ps
u_bank2/req_wdata[141]      460.9 ps          491.5 ps          +24.6 ps           483.6 ps
u_bank5/req_wdata[92]       461.1 ps          489.6 ps          +23.6 ps           481.4 ps
u_bank5/fill_data[127]      462.2 ps          485.5 ps          +19.5 ps           475.0 ps
u_bank1/req_tag[7]          464.3 ps          483.3 ps          +17.8 ps           475.5 ps
u_bank5/req_tag[7]          464.3 ps          489.8 ps          +23.8 ps           481.5 ps
==========================  ================  ================  =================  ===============

The driver figures equal those of the flat check with the sign-off's parasitics, and the wire
across the pin adds 19 to 31 ps at FF. At the pins, where the bank's budget is defined, the six
arrive 17.7 to 26.2 ps after the flat check's earliest time (465.3 ps, the mean of both levels
plus 20 ps), and 17.0 to 24.6 ps after the ECO's requirement (26 ps after their own bank's
mean, with the hold uncertainty and the clock path's common part counted). The ECO saw them
with that much slack, which is why a larger allowance left them unchanged. The flat check's
reading with the sign-off's parasitics stays a listed weakness, since the check is not changed,
and its cause is the measuring point: no input was found early at a bank pin.

A fix for the columns' spread needs columns that keep their balance across corners: the inner columns' delay made of
wire like the outer ones' (a detour on the clock layers in place of delay buffers), or the
columns balanced on both corners' arrivals with the top's registers set between them. Balancing
at FF alone would make the inner columns 10 to 14 ps late at SS, where the worst late bank
output keeps 5.4 ps. Neither was tried in this session; the weakness stays listed.
