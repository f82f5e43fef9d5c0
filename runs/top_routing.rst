Top routing to GDS
==================

The routing stage (``make -f flow/top.mk top-route``, script ``flow/top/route.tcl``)
routes the top globally on M2 to M7 (the clock on M4 to M7, the port nets and the banks'
clock branch held to M6 and M7), repairs setup at SS and hold at SS and FF on the global
routes, routes in detail, repairs again on extracted parasitics with a detailed route after
each round, and then fills the rows with FILLER cells. The final stage (``top-final``)
checks placement, the banks and the supplies, writes ``6_final.odb``, ``.def`` and ``.v``
and extracts ``6_final.spef``; ``top-gds`` merges the cells' drawn layouts and the bank's
GDS into ``6_final.gds``. ``make -f flow/flow.mk layout`` now runs these after the bank's
views.

Crowding in the spine
---------------------

The first routes on the routed bank's views of 17:23 never closed. Detailed routing began
at 252,000 to 291,000 violations and was still at 203,000 after its first round, most of
them shorts on M2, M4 and M6 in the spine. The router's slew repair on global routes had
added 19,296 buffers in 18,142 nets, against about 2,000 in the placement stages::

  [INFO RSZ-9972] Found 14159 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 19296 buffers in 18142 nets.

These are the router's own cures against neighbours that switch beside a net over or into a
hardened block. No sign-off check asks for them, so the flow turns them off (a hook in the
tools folder); the same repair then inserts about 2,200 to 2,500 buffers. Hold cells added
to that: 13,800 of them (hold repair uncapped at the clock tree stage) again began detailed
routing at 291,000 violations. Hold repair is now capped at 10% more cells at the clock
tree and 2% on global routes, the filler cells go in after detailed routing, and the global
route runs without the 0.3 layer adjustment that the bank uses, which overflowed here
(GRT-0116).

.. list-table::
   :header-rows: 1

   * - run
     - buffers of the slew repair on global routes
     - hold cells before detailed routing
     - violations after the first round
     - end
   * - bank views of 17:23, cures on
     - 19,296
     - 13,838
     - 291,396
     - stopped at 226,182
   * - bank views of 17:23, cures on, no hold repair
     - 19,296
     - 0
     - 260,771
     - stopped at 221,600
   * - bank views of 21:31, cures off
     - 2,454
     - 6,345 + 1,376
     - 84,957
     - 2,657 after four rounds, stopped when the views changed
   * - bank views of 21:37, cures off, hold cap 6%
     - 2,241
     - 3,395 + 1,396
     - 6,021 after three rounds
     - 724 after 25 minutes (nine rounds)

The last row's run then repaired once on extracted parasitics, which the router undid
because that round's detailed route left 77 more violations, and stopped at the filler
placement: an LVT cell needs fillers of its own flavour beside it (``DPL-0050 No fillers
found for LVTN``). On its extracted parasitics before that repair::

  [INFO RCX-0910] Routed: setup slack -55.146, total -866.350, hold slack -16.328, pins at or over limits 35.
  [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -54.701, total -596.012, hold slack -16.312, pins at or over limits 32; violations of design rules, antennas, connections 682 0 285.

The fillers now come in all three flavours, the detailed route is bounded to 20 minutes,
and the repair on extracted parasitics is left out (no round of it was kept). The final
stage saves the routed layout, then lets the router mend its remaining markers and saves
again.

Routed top of this evening
--------------------------

The layout in ``build/physical/purlin_l2`` (flow commit 8a60b0f, bank views and GDS of
21:37 from bank flow commit c5489fe, the top's netlist of ``make synth-top`` at 17:13) was
built with ``make -f flow/flow.mk top-gds`` through the clock tree, then the routing stage,
the final stage and the GDS merge were run by hand with the same settings, because a make
call would have placed the top again after a change of blank lines in the scripts. Its
detailed route was at 746 violations after six rounds, but the 20-minute bound fell inside
the seventh round, whose nets were still torn up::

  [INFO DRT-0199]   Number of violations = 746.
  [INFO DRT-0199]   Number of violations = 20731.
  [WARNING DRT-9910] 20731 violations are left after 6 rounds; the router was stopped.

The final stage's mending took this to 15,551 markers, and extraction then refused the
layout for 100 opens and 100 touching nets among 348 faults, so ``6_final.spef`` was not
written::

  router markers left after mending: 15551
  [ERROR RCX-0577] 348 faults of the layout; no parasitics are kept.

Placement, the eight banks, antennas (the technology LEF has no antenna rules) and the
supplies passed the final stage's own checks; 1,859,918 filler cells fill the spine's rows.
The GDS merge wrote ``6_final.gds`` with 266 kinds of cell, the bank's SRAM macros left
empty as in the bank's own GDS.

On global routes, before detailed routing, the routing stage's repair left::

  worst slack max -62.90
  worst slack min -22.58

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - router violations
   * - clock tree, global routes
     - -78.1
     - -5.6
     - -47.3
     -
   * - routing stage, global routes after repair
     - -62.9
     -
     - -22.6
     -
   * - detailed route of 25 minutes, extracted (previous run)
     - -55.1
     - -0.87
     - -16.3
     - 724
   * - detailed route of 20 minutes, after mending
     - not extracted
     -
     -
     - 15,551

Sign-off of the layout
----------------------

``signoff run signoff/purlin_l2.toml -j 4 --only placement,macros,grid,routing,lvs,parasitics,slack,clocks,electrical --out build/signoff/topphys.a``
on that layout, as far as it had come at 23:44::

  PASS  grid         7 of 7 items passed, 833 s
  PASS  macros       7 of 7 items passed, 1047 s
  FAIL  lvs          5 of 7 items passed, 1271 s
        fail shorts: 57 shorts: _01052_ to _13424_, net40450 to net51470, ...
        fail opens: 228 of 71899 nets open: _00048_ (u_mesh_tx.mesh_tx_flit[307]$_SDFF_PP0_/QN on M1 at 464.281 248.094 um does not reach _33863_/A), ...
  PASS  placement    4 of 4 items passed, 1284 s
  ERROR parasitics   0 of 1 items passed, 1331 s
        error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 3882622, syntax error

Grid and macros pass on the bank's new views: every bank supply pin, now two 0.544 um
straps per net and pair, reaches the top's grid through its own V6 array. The opens and
shorts are the unfinished round of detailed routing, all in the spine's middle; one open
net gives an empty connection list in the extracted parasitics, so parasitics, slack,
clocks and electrical ended in error and judged nothing. Routing had not ended at the time
of writing, and a drc run (``--only drc --out build/signoff/topphys.drc``) was stopped
unfinished. Power and ir were not run.

What is open: a detailed route that ends on a whole round (a bound in rounds, or the 25
minutes of the earlier run, which ended at 724 violations), then the violations in the
spine's middle (x 400 to 550 um), where the half stations, the core port and the hold cells
of the banks' return buses meet; timing on extracted parasitics (-55.1 ps setup and -16.3 ps
hold in the earlier run); and ``6_final.spef``.
