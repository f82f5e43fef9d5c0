Every result rebuilt on a replaced machine
==========================================

The machine was replaced, and its build folder with it. At 975da63, whose files differ from
02bb788 only in documents, ``make synth`` and then ``make signoff`` were run into an empty
build folder at the flow's pinned thread counts (six for the bank's flow, four for the top's,
eight slots for each sign-off run). Synthesis of both levels took under two minutes, and
``make signoff`` kept it. ``make signoff`` laid out the bank and then the top, signed off the
bank beside the top's layout and the top after it, and ran every project check, in
157 min 48 s.

Sign-off 1.6d judged both levels, the same version as on the layouts of 02bb788.

==================================  ==========================================================
Result                              This run (975da63)
==================================  ==========================================================
synthesis                           bank 27,269 cells, top 29,408 cells, SLVT 0%
bank final stage                    42,175 cells, SLVT 15.8%
bank sign-off, ``--record``         SIGNOFF PASS, 28 checks; setup +7.7 ps, hold +11.8 ps,
                                    92.787 mW
top final stage                     setup +26.4 ps, hold +8.7 ps, 77,623 cells, SLVT 21.3%
top sign-off, ``--record``          SIGNOFF OPEN, 27 passed; open: ir and drc, on their 'tool:'
                                    rows; setup +10.3 ps, hold +6.2 ps
top DRC                             25,940 M4.W.3 and 176 M4.S.2 markers in 856 of 4,278
                                    windows
top IR drop                         5.3414% on VDD, 5.4489% on VSS
``make top-drop``                   0.720% on VDD, 0.871% on VSS
flat timing                         SS setup +12.5 ps, hold +13.0 ps; FF hold +5.6 ps; worst
                                    port margin 2.9 ps, worst input early margin 6.3 ps
other project checks                floorplan, channels, xcheck, reset-edges (seeds 1 to 3),
                                    vt-share, scan-shift, check-m6, handoff: all pass
==================================  ==========================================================

Every figure in the table is the one that the layouts of 02bb788 gave (run record "Slews of
held nets and early bank inputs in the top's ECO"). The two ``--record`` runs wrote
runs/signoff.csv again and left it unchanged. The layouts were not compared file by file
with those of 02bb788, since the earlier build folder was lost with the machine.

Both 'tool:' rows were tried again in this run and stand as they were: the sign-off still
reads the SRAM cells of the bank's GDS as empty, and still draws each bank's current at the
midpoints of its supply pins.

The timing views of both levels are written in one router session for each corner, from
constraints without a driving cell, as the sign-off's notes on closing advise; this was read
in the flow's scripts (the bank's abstract stage and the top's views stage), not changed.

The excerpt of both sign-off runs is runs/excerpts/rebuild_975da63.txt.
