Gate simulation from a random start
===================================

The first whole sign-off run (commit dde6f6f) failed every gate-simulation run of the bank
from the second random start and from all ones, at the first rising edge::

   fail gatesim synth/test=latency: fails from seed2, ones: %Error: purlin_l2_core_out.sv:132:
        Assertion failed in purlin_l2_tb.dut.u_core_out.source_holds_beat

The bank's gate simulation puts the bank's netlist under the top's RTL, so the top's
assertions run in it. Each was disabled by the module's ``rst_n``, which is the spine's
reset register behind the synchronizer. That register has no reset of its own, so from a
random or all-ones start it reads 1 before the first edge, and the assertion judged
registers that reset had not yet reached. A build of the bench with the same random-start
options showed it on the RTL alone: the latency run stopped at the first edge at
``source_holds_beat`` from the second start and at ``credit_in_range`` from all ones. The
bank's RTL holds no assertions.

Fix
---

Commit 857cecb disables every assertion of the top (``send_has_request``,
``credit_in_range``, ``source_holds_beat``, ``choice_holds_beat``, ``fill_credit_in_range``,
``snp_credit_in_range``, and ``no_overflow`` and ``no_underflow`` of every credited queue)
while the reset pin is low as well. The pin reaches the checking modules on the input
``pin_rst_n``, which only assertions read. The testbench drives ``rst_n`` low from time 0, so
every assertion is off from the first edge until the spine's register has been low for an
edge, and after reset each checks exactly what it checked before. Synthesis of the top at
857cecb gives a netlist identical to the one synthesized at 17:13 from the earlier RTL
(29,074 cells, 14,477 registers), with no trace of the new input.

Results
-------

Each level's gate simulation ran alone with three threads (``signoff run CONFIG -j 3 --only
gatesim``), on commit 857cecb into ``build/signoff/verif.gatesim.bank`` (482 s) and
``build/signoff/verif.gatesim.top`` (203 s), and again with the testbench of commit a4d7c36
into ``verif.gatesim.bank2`` (836 s) and ``verif.gatesim.top2`` (177 s). Each entry counts
runs that pass from three random starts and from all ones.

===================  =============================  =====================  ============
Netlist              Before (dde6f6f)               857cecb                a4d7c36
===================  =============================  =====================  ============
bank, synthesized    0 of 12 (assertion, edge 1)    12 of 12               12 of 12
bank, final          0 of 12                        0 of 12 (see below)    12 of 12
top, synthesized     12 of 12                       12 of 12               12 of 12
top, final           no netlist                     no netlist             no netlist
===================  =============================  =====================  ============

The top's own gate simulation had passed before as well, because its netlist carries no
assertions and its banks are simulated from their RTL, which has none.

The layout's own failure
------------------------

In the first run after the fix, the bank's final netlist (the routed layout as it stood at
20:11) failed every run from every start at edges 94 to 100, with no assertion involved::

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL edge 100: store
        id 0 to line 003a0793802 (bank 2 set 0) acknowledged with err
   fail final/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL edge 95: read id 0
        of line 22eed27da18 (bank 0 set 3) answered without a fill, though the line was not
        held at acceptance

The synthesized netlist passed every run, so the cause lay in the layout. The bank's layout
was rebuilt at 21:36, and the gate simulation was run again on it with the testbench of
commit a4d7c36, into ``build/signoff/verif.gatesim.bank2`` (836 s): 12 of 12 runs pass on the
synthesized netlist and 12 of 12 on the final one, from three random starts and from all
ones. The check then fails only on the row ``l2_bank:gatesim`` of the pending list, under
which nothing fails any more. The top has no routed layout, so its final netlist was not
simulated.

After the change, the bench passes at both levels (``make bench``: design 14 of 14, bench 15
of 15 at each level) and the four-state reset check passes on the RTL and on both
synthesized netlists (``make -f scripts/checks.mk xcheck``).
