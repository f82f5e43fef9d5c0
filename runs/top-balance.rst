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
