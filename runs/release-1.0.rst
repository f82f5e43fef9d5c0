Release 1.0
===========

Release 1.0 is commit 1e3f70b. Its layouts are those of 57f125d, made again from a clean clone:
no file that a layout stage reads changed between the two commits (the commits between them
changed the sign-off recipe of the make file, the README and run records). This record gives
what was run on the release commit, the verdict of each level, what stays open and why.

Clean clone and ``make signoff``
--------------------------------

A fresh ``git clone`` of 1e3f70b with an empty ``build/`` ran ``make signoff`` from 03:55 to
07:33 UTC on 2026-12-22, 3 h 38 min, with the bank's release run and a scratch trial of four
threads beside it for part of the time. The target synthesized both levels and laid out the
bank through its views in about five minutes, then ran
the bank's sign-off with ``--record`` on eight slots (42 min) while the top was laid out on
its four threads (about 40 minutes to GDS), then the top's sign-off with ``--record`` on eight
slots (2 h 44 min), then the project's checks (7 min). It exited 0. An excerpt of its console
output is in runs/excerpts/release_1.0.txt.

Layouts. Every file that the layout flow writes came out identical to that of the build of
57f125d, compared by SHA-256: for the bank ``6_final.def``, ``6_final.v``, the abstract and the
three timing views; for the top ``7_cts.def``, ``8_route.def``, ``9_eco.def``, ``6_final.def``,
``6_final.v`` and ``6_final.spef``; and the hand-off's timing views and pin table. The GDS files
of both levels differ only in the dates of their library and structure records (compared with
those fields left out). The flow's final figures are therefore those of 57f125d: bank setup
+6.01 ps and hold +12.41 ps with 42,175 cells (SLVT 15.8%); top setup +23.0 ps and hold
+2.03 ps with 69,296 cells (SLVT 25.1%).

=====================  ==============================================================================
Run                    Verdict and figures
=====================  ==============================================================================
bank, ``--record``     SIGNOFF PASS, 28 checks passed. Setup +7.7 ps at SS, hold +11.8 ps at FF,
                       92.787 mW, die 39,818 um2, 27,269 cells from synthesis; every figure as in
                       runs/signoff.csv, which the run left unchanged
top, ``--record``      SIGNOFF OPEN, 27 checks passed, open: ir and drc, each on its 'tool:' row of
                       signoff/pending. Slack 42 of 42 (setup +3.5 ps at SS, hold +3.5 ps at FF),
                       electrical 13 of 13, clocks 10 of 10, LVS 7 of 7, routing 6 of 6, levels
                       and goals passed; 756.1 mW; runs/signoff.csv unchanged
top, ir (open)         5.34% on VDD at bank 2 and 5.45% on VSS at bank 3 against 2%, drawn at the
                       midpoints of each bank's M6 supply pins
top, drc (open)        26,184 markers of M4.W.3 and 178 of M4.S.2 in the 856 windows read, all
                       inside the bank copies, where the SRAM cells are read as empty
check-floorplan        pass (bank outline, 14 macros, 54.0% utilization with the hold reserve)
check-channels         pass
top-drop               pass: 0.883% on VDD and 0.871% on VSS against the top's 2% share
xcheck                 pass, RTL and netlist (``mesh_tx_active`` after edge 79, ``core_req_ready``
                       after edge 91)
scan-shift             pass, the bank's 4 chains and the top's 36
flat-timing            pass: SS setup +12.5 ps, hold +8.1 ps; FF hold +6.3 ps; no bank port late
                       (worst margin 5.4 ps) or early (worst margin 1.6 ps) in any of the eight
                       placements; no register beyond 44.45 ps of the mean (757.7 ps at SS,
                       428.2 ps at FF)
check-m6               pass
handoff                pass: every view of both levels, its MANIFEST naming commit 1e3f70b
=====================  ==============================================================================

Release bars
------------

``signoff run signoff/l2_bank.toml -j 4 --release --out build/signoff_release/l2_bank`` ran in
the same clone from 04:43 to 05:59, beside the top's run: SIGNOFF PASS, 29 checks passed, the
record check among them (excerpt in runs/excerpts/l2_bank_release_1.0.txt).

The sign-off command refuses ``--release`` together with ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the release bars need a run of
their own after ``make signoff``: ``make release`` runs both levels that way.

Top under the release bars. The machine was replaced before the top's release run, so the
layouts were made again with ``make synth`` and ``make -f flow/flow.mk layout`` at ae0da25,
whose commits after 1e3f70b change only the README and records (no file that a layout stage
reads). Their files were not compared by hash with the release clone's, whose build folder
went with the old machine; the flow's final figures came out the same (bank 27,269 cells from
synthesis; top 69,296 cells, setup +23.00 ps, hold +2.03 ps, SLVT 25.1%). A plain whole run of
the bank on them (``signoff run signoff/l2_bank.toml -j 8``, 18 min) gave SIGNOFF PASS, 29
checks, with the same figures. Then ``signoff run signoff/purlin_l2.toml -j 8 --release --out
build/signoff_release/purlin_l2`` ran from 15:22 to 16:50 UTC (1 h 28 min, with a CI clone
beside it for 15 minutes): SIGNOFF FAIL, 28 checks passed, failed ir and drc, the two open
items of the pending list, with the same figures as the recorded run (DRC 26,184 markers of
M4.W.3 and 178 of M4.S.2 in 856 windows; IR 5.3414% on VDD at bank 2 and 5.4489% on VSS at
bank 3 against 2%). Every other check passed, the record check 19 of 19 among them: slack
(setup +3.5 ps, hold +3.5 ps), electrical, clocks, LVS, routing, levels and goals. This was
also a new try of both 'tool:' rows with the installed sign-off command (the same version as
in the recorded run); neither changed. Excerpt: runs/excerpts/purlin_l2_release_1.0.txt.

What stays open
---------------

* DRC of the top (tool row): the sign-off reads the SRAM cells inside the bank's GDS as empty, so
  the bank's M4 via pads onto the SRAM supply pins stand alone in every copy. Three attempts
  are recorded in run record "Top closure: clock balance, ECO and DRC", section "DRC: M4.W.3
  and M4.S.2 inside the banks". The bank's own whole run, which judges those places with the
  SRAMs' pins in, passed DRC.
* IR drop of the top (tool row): the sign-off draws each bank's current at the midpoints of its
  pins; ``make top-drop`` stands in (run record "Top power grid and static drop").
* The top's release run.
* Listed weaknesses, none of them a failed check: flat timing with the sign-off's parasitics
  reads 6 bank inputs early at FF at the top's drivers, none at the bank pins (run record "Top
  rebuilt with fewer grid cuts and a finer clock balance", section "Cause of the early inputs on
  the sign-off's extraction"); the bank's hold cells (8,944 of 42,175 cells), whose fix by scan
  order is recorded as a trial in run record "Hold cells" and is not in this release.
