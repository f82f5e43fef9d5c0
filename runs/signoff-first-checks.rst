First sign-off checks of both levels
====================================

The sign-off command was run on both levels for the checks that need no layout: the lock,
the design descriptions and the testbench on the RTL (``--only lock,design,bench``, each
level into its own folder under ``build/signoff``), and the constraints and taps before
routing (``--early``), on the synthesized netlists and on the placed DEFs of the physical
flow. The bank is tested where it stands, as ``dut.u_bank0`` to ``dut.u_bank7`` of the top's
testbench. The runs of 15:20 to 15:28 read the working tree at commit c0a2d5f.

Testbench
---------

The first runs, at 15:00, passed the lock and the design and failed the workload run::

   fail run/test=workload: BENCH FAIL edge 10073: full-beat stores give 0.834 beats per
   cycle, the specification asks for 1, after: FIGURE store_beats_per_cycle 0.834

The testbench now prints its figures and leaves the judgement to the goals, so that a
shortfall no longer hides them. The miss moved from the bench run to the goal
``bench_store_beats_per_cycle`` in ``signoff/pending``.

==========  =====  ======  ==============  ============  ===========  ===========
Level       Lock   Design  Bench runs      Beats/cycle   Store beats  Hit, probe
==========  =====  ======  ==============  ============  ===========  ===========
purlin_l2   PASS   PASS    12 of 12 pass   1.001         0.998        10, 14
l2_bank     PASS   PASS    12 of 12 pass   1.001         0.998        10, 14
==========  =====  ======  ==============  ============  ===========  ===========

``--only bench,goals`` on the top gives ``OPEN goals 3 of 4 items passed``, the store
throughput of 0.998 against 1 being the open item.

Constraints before routing
--------------------------

Every early run gave SIGNOFF PARTIAL, its best verdict, with sdc, constrained and
exceptions passing in both modes at the three corners.

=================================  ============  ===============  ==========
Level and input                    Checks        Timed endpoints  Exceptions
=================================  ============  ===============  ==========
l2_bank, synthesized netlist       4 passed      20,374           2
l2_bank, placed and stitched DEF   5 passed      35,972           2
purlin_l2, synthesized netlist     4 passed      41,323           4
purlin_l2, placed DEF              5 passed      70,005           4
=================================  ============  ===============  ==========

The top's ``rst_n`` is timed by its maximum delay alone, as intended (``note: timed by
set_max_delay alone, with no port budget: rst_n``), and that bound covers 48 endpoints: the
reset synchronizer and the registers behind its asynchronous clears.

CI
--

``make ci`` was run in a clean export of commit 0b6b4f0 with an empty home folder and no
``build`` folder, with ``THREADS=4``. It passed in 6 minutes: unit tests, the bench at both
levels (OPEN on the pending row), synthesis of the bank, its placement and scan stitching,
the equivalence of the stitched netlist, synthesis of the top, both early runs and the
floorplan check.

Failed or unchecked
-------------------

Mutants could not start. With no mutant on, the workload run fails on the RTL as the
mutation tool reads it (the capability tag of the second beat is lost, tags 00 against 10),
while every other run passes there::

   error run: with no mutant on, run test=workload of purlin_l2_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL edge 8370: read id 1 of line 0000000200a (bank 2
   set 1) beat 1: data or tags differ (tags 00, expected 10 ...)

Some value that the RTL leaves undefined decides a stored tag. The RTL was changed to
write the second beat's capability tags as whole registers (commit 7ee2a8e), and mutants
then ran on the working tree of 15:48, each level into its own folder:

==========  ==================  =============  =======  ============
Level       General draw        Needed         Control  Time
==========  ==================  =============  =======  ============
purlin_l2   16 of 30 (53.3%)    85%            pass     24.7 min
l2_bank     24 of 30 (80%)      85%            pass     5.8 min
==========  ==================  =============  =======  ============

Both general draws miss, and their survivors (``mutants/mutants.csv`` of each run) wait for
better tests; both stand in ``signoff/pending``. CI runs mutants from commit a8965e2 on:
``make ci`` in a clean export of commit 912e14a, as above, passed in 34 minutes, with both
bench runs OPEN on the pending mutant rows. Gate simulation, coverage and every layout check were
not run.
