CI on a clean clone
===================

``.ci/run`` was run on a fresh clone of commit 390029f, with an empty home folder, no
``build`` folder and an environment holding only ``PATH``, so that the platform locations
came from the script's defaults. It passed in 27 min 22 s (86 min of processor time), at
the flow's pinned thread counts (four for sign-off and synthesis, six for the bank's flow).

============================================  ==========================================
Step                                          Result
============================================  ==========================================
unit tests (ECC, PLRU, SRAM models, reset)    5 of 5 pass
``purlin_l2``: design, bench, coverage        pass; bench 15 of 15
``purlin_l2``: mutants                        open, 25 of 30 caught (83.3%, 85% needed)
``purlin_l2``: goals                          4 of 4 pass
``l2_bank``: design, bench, cover., mutants   pass; mutants 2 of 2 items
synthesis and placement of ``l2_bank``        pass, with the four placement checks
equivalence of the stitched bank and the top  EQUIVALENT
early sign-off of both levels                 PARTIAL, every check run passing
floorplan and scan check                      pass, 0 failures
============================================  ==========================================

The top's mutant draw takes 17 of the 27 minutes. The bench figures were read beats 1.001,
store beats 1.002, hit latency 10 and probe latency 14 cycles.

Survivors of the top's draw::

   survivor 9 (all): rtl/purlin_l2_miss_queue.sv:54: u_miss_queue.read_pending[1] stuck at 1
   survivor 13 (all): rtl/l2_plru_victim.sv:24: u_bank1.u_control.u_victim.excluded[1] stuck at 1
   survivor 19 (all): rtl/purlin_l2_arbiter.sv:31: u_mesh_tx.g_class[1].u_arbiter.after_last[1] stuck at 1
   survivor 21 (all): rtl/l2_clock_gate.sv:10: u_inv.g_queue[1].u_queue.g_entry[1].g_gated.u_gate.enable stuck at 1
   survivor 26 (all): rtl/l2_bank_snoop_buffer.sv:28: u_bank3.u_snoop_buffer.write_beat stuck at 1

Second run, after the bank's sign-off
-------------------------------------

``.ci/run`` was run the same way on a fresh clone of commit 00c1c10, while layout and
sign-off runs of both levels shared the machine. It passed in 29 min 39 s (91 min of
processor time). Every step passed, and the top's mutant draw, now with the new snoop and
configuration cases of the bench, caught enough to pass (1,006 s); the bank's took 442 s.
Both equivalence checks were EQUIVALENT and the floorplan check had 0 failures.

Third run, with both levels routed
----------------------------------

``.ci/run`` on a fresh clone of commit 705ddec, the same way, passed in 27 min 19 s (84 min of
processor time). Every step passed, both equivalence checks were EQUIVALENT and the floorplan
check had 0 failures. Later commits change only documents, run records and the pending list.

Fourth and fifth runs, after the outline joined the limits
-----------------------------------------------------------

With the bench's mutant draws on eight threads, ``.ci/run`` on a fresh clone of 2025e47 failed
after 12 minutes: the locked limits now hold each level's outline as a goal on
``die_area_um2``, which CI's bench run cannot measure without a layout::

   ERROR goals        4 of 5 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

CI's runs are now named as a variant of each level (``purlin_l2-ci``, ``l2_bank-ci``), whose
own pending row covers that goal alone; the whole runs measure it and do not see the row. On a
fresh clone of 9758731 CI passed in 21 min 9 s (89 min of processor time), every step passing,
the goals OPEN on that one row, both equivalence checks EQUIVALENT and the floorplan check at
0 failures.

A sixth run, on a fresh clone of c9d01c3 after the top's whole run had been recorded, passed in
19 min 20 s (85 min of processor time) the same way. Later commits change only the README.

Seventh run, on a new machine
-----------------------------

On a new machine, ``.ci/run`` on a fresh clone of baccea0 (environment holding only ``PATH``)
passed in 24 min 20 s, while a whole sign-off run of the top used four more cores beside it.
Every step passed: unit tests 5 of 5, bench 15 of 15 at both levels with the same figures
(beats 1.001, store beats 1.002, hit latency 10, probe latency 14), coverage and mutants of
both levels (top survivors 13, 19, 26, 103 and 105; bank survivors 27 and 96), the goals OPEN
on the die-area row alone, both equivalence checks EQUIVALENT and the floorplan check at 0
failures.

Eighth run
----------

``.ci/run`` on a fresh clone of 223cbea (environment holding only ``PATH``) passed in 27 min
1 s, while the top's flow ran its routing stage on four more cores. Every step passed with the
same figures as the seventh run: bench 15 of 15 at both levels (beats 1.001, store beats 1.002,
hit latency 10, probe latency 14), coverage and mutants of both levels, the goals OPEN on the
die-area row alone, both equivalence checks EQUIVALENT and the floorplan check at 0 failures.
The top's mutant draw took 729 s of it and the bank's 360 s. The commits after 223cbea change
the top's layout stages, which CI does not run, pending rows of checks that CI does not run,
and the records.

Ninth run, with the bench runs beside the builds
------------------------------------------------

From 0a019cf, ``make ci`` runs the bench runs (``ci-bench``) and the builds and checks of the
netlists (``ci-build``: synthesis, the bank's placement and scan stitching, equivalence, the
early sign-off runs and the floorplan check) as two jobs, each step of the builds on one job.
``.ci/run`` on a fresh clone of 0a019cf (environment holding only ``PATH``) passed in 23 min
2 s, against 27 min 1 s for the eighth run, while the top's whole sign-off run went on beside
it (its routing check and a timing session, two to three cores) and a sign-off timing group on
three more. Every step passed as before: unit tests 5 of 5, bench 15 of 15 at both levels
(beats 1.001, store beats 1.002, hit latency 10, probe latency 14), coverage and mutants of
both levels, the goals OPEN on the die-area row alone, both equivalence checks EQUIVALENT, both
early sign-off runs PARTIAL with every check run passing, and the floorplan check at 0
failures. The builds ended while the top's mutant draw ran (884 s here, against 729 s in the
eighth run with fewer runs beside it), so the draws now set CI's time.

Tenth run
---------

``.ci/run`` on a fresh clone of 57f125d (environment holding only ``PATH``, ``HOME`` naming a
folder that does not exist) passed in 19 min 51 s, while the top's whole sign-off run went on
beside it on eight slots. Every step passed as in the ninth run: unit tests 5 of 5, bench 15 of
15 at both levels (beats 1.001, store beats 1.002, hit latency 10, probe latency 14), coverage
and mutants of both levels, the goals OPEN on the die-area row alone, both equivalence checks
EQUIVALENT, both early sign-off runs PARTIAL with every check run passing, and the floorplan
check at 0 failures. The top's mutant draw took 785 s and the bank's 343 s. The commits since
0a019cf change the top's ECO stage and its budget view, which CI does not run, a pending row of
a check that CI does not run, and the records.

Eleventh run, with nothing beside it
------------------------------------

``.ci/run`` on a fresh clone of 5448395 (environment holding only ``PATH``, ``HOME`` naming a
folder that does not exist) passed in 17 min 52 s with no other run on the machine. Every step
passed as in the tenth run, with the same bench figures (beats 1.001, store beats 1.002, hit
latency 10, probe latency 14), both equivalence checks EQUIVALENT and the floorplan check at 0
failures. The top's mutant draw took 706 s and the bank's 322 s. The commits since 57f125d add
records, the README, a trial script that no flow stage sources, and pictures.

Twelfth run, on a new machine
-----------------------------

``.ci/run`` on a fresh clone of ae0da25 (environment holding only ``PATH``, ``HOME`` naming a
folder that does not exist) passed in 14 min 32 s on a machine that had been replaced since
the eleventh run, while the top's sign-off run under the release bars went on beside it on
eight slots. Every step passed as in the eleventh run, with the same bench figures (beats
1.001, store beats 1.002, hit latency 10, probe latency 14), both equivalence checks
EQUIVALENT, the goals OPEN on the die-area row alone and the floorplan check at 0 failures.
The top's mutant draw took 627 s. The commits since 5448395 add records, the README, the
make targets for the release runs and a make file change that CI does not run.

Thirteenth run, after the reset change
--------------------------------------

``.ci/run`` on a fresh clone of 37cf882 (``HOME`` an empty folder) passed in 15 min 48 s, while
the top's sign-off run of the layouts of ef70323 finished beside it on one to eight slots.
``make ci`` now runs ``make reset-edges`` after the unit tests: seeds 1 to 3 passed. The bench
figures are as before (beats 1.001, store beats 1.002, hit latency 10, probe latency 14), both
equivalence checks were EQUIVALENT and the floorplan check found 0 failures. The top's mutant
draw took 672 s.

Fourteenth run, after the ECO change
------------------------------------

``.ci/run`` on a fresh clone of 810be99 (environment holding only ``PATH``, ``HOME`` an empty
folder) passed in 14 min 44 s, while the top's whole sign-off run of its layout of 02bb788 ran
beside it on up to eight slots. The commits since 37cf882 change the top's ECO and final
stages, which CI does not run, and a make file that CI reads. Reset edges passed on seeds 1
to 3, the bench figures are as before (beats 1.001, store beats 1.002, hit latency 10, probe
latency 14), both equivalence checks were EQUIVALENT and the floorplan check found 0
failures. The top's mutant draw took 625 s.

Fifteenth run, on a replaced machine
------------------------------------

``.ci/run`` on a fresh clone of 975da63 (environment holding only ``PATH``, ``HOME`` an empty
folder) passed in 15 min 15 s (88 min of processor time) on a machine that had been replaced
since the fourteenth run, with nothing else running. The commits since 810be99 change
documents and run records only. The unit tests passed 5 of 5 and reset edges passed on seeds
1 to 3, the bench figures are as before (beats 1.001, store beats 1.002, hit latency 10,
probe latency 14), both equivalence checks were EQUIVALENT, the goals were OPEN on the
die-area row alone and the floorplan check found 0 failures. The top's mutant draw took 647 s.
