Whole sign-off of the rerouted bank
===================================

The sign-off command was run whole on ``l2_bank`` once, with ``--record`` and eight cores,
on the tree of commit e8acf4b: RTL of 857cecb, the synthesized netlist of the first whole run,
and the bank rebuilt to GDS by the bank's flow at c5489fe (runs "Bank sign-off fixes"). The
verdict is SIGNOFF PASS, with 27 checks passed in 26.6 minutes. The figures went into
runs/signoff.csv, which the sign-off command wrote itself.

Excerpts from its log::

   PASS  slack        36 of 36 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 711 s
   PASS  power        3 of 3 items passed, 1059 s
   PASS  ir           2 of 2 items passed, 1188 s
   PASS  clocks       10 of 10 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1474 s
           note: the deck ran on 84 of the die's 418 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 1596 s
   SIGNOFF PASS l2_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (dde6f6f)
     - this run (e8acf4b)
   * - setup slack, SS func
     - -16.4 ps
     - +7.7 ps
   * - hold slack, FF func
     - +8.9 ps
     - +11.8 ps
   * - port skew, SS
     - 71.2 ps (limit 44.45)
     - 30.0 ps
   * - clock latency and skew, SS
     - 283 ps, 120 ps
     - 289 ps, 47 ps
   * - clock slew, TT
     - 46 ps
     - 54.1 ps (limit 60)
   * - DRC faults judged
     - 31
     - 0
   * - static IR drop
     - not run
     - 0.50% VDD, 0.47% VSS (limit 1.0%)
   * - power, workload at TT
     - not run
     - 92.8 mW, 87.2 mW of it in the macros
   * - gate simulation
     - fails at time 0
     - 24 of 24 (12 runs on the synthesized and final netlists)
   * - mutants caught
     - 26 of 30
     - 29 of 30
   * - coverage, lines and branches
     - 98.3%, 96.2%
     - 98.3%, 96.2%
   * - cells: synthesized, placed
     - 27,269, 42,130
     - 27,269, 42,175
   * - utilization as sign-off counts it
     - 56.2%
     - 56.2%

What the pass leaves out:

- The SRAM timing views are typical only, so every path that touches a macro is an estimate.
- The SRAM cells are empty in the GDS, so DRC and LVS take them as black boxes drawn by their
  LEF pins, and DRC does not judge the bank's wires against the macros' pins and rails inside
  each pin box (runs "Bank sign-off fixes", section "M6 supply straps and M4 spacing").
- DRC ran on 84 of 418 windows of the die, as the command draws them. A second draw of 84
  windows (``--only drc --seed 2``, on the same layout) also found no fault, so up to 168 of the 418
  windows have been judged (the two draws may share windows).
- IR drop is static, fed at the bank's 24 M6 supply pins as ideal sources. The top's drop
  to those pins is the top's share.
- Timing is the bank's alone. Across both levels it is judged by the flat timing of the
  project's checks.

Second whole run, with the die area goal
----------------------------------------

Once the bank's outline joined its limits as a goal (``die_area_um2``), the same routed bank
(layout of e8acf4b, unchanged since) went through a whole run with ``--record`` again, from
the tree of 69530ac. It ended SIGNOFF PASS with 28 checks passed; the new ``goals`` check read
a die area of 39,818.1 um2, the 219.456 x 181.44 um outline. Every figure that it wrote to
runs/signoff.csv equals that of the first pass (setup +7.7 ps, hold +11.8 ps, 92.79 mW,
29 of 30 mutants), so the file did not change.

Third whole run, rebuilt on a new machine
-----------------------------------------

On a new machine with an empty ``build/``, ``make synth`` and ``make -f flow/flow.mk
bank-final bank-abstract`` at 6a335be rebuilt the bank from its RTL in about seven minutes at
the flow's six threads. Synthesis gave 27,269 cells and the routed bank 42,175 (SLVT 15.8%),
with the flow's final setup +6.0 ps and hold +12.4 ps. ``signoff run
signoff/l2_bank.toml -j 4 --record`` then ended SIGNOFF PASS with 28 checks passed and the
same figures as the first pass (setup +7.7 ps, hold +11.8 ps, 92.787 mW, die area 39,818 um2),
so runs/signoff.csv did not change. Its DRC drew 84 of 418 windows again and found no fault
beyond the 12 rules that stock blocks break. Its equivalence note says that 2,562 of 25,890
compare points (the check SRAM's write-data inputs among them) rest on 20,000 random cycles
rather than a proof.

Release run
-----------

``signoff run signoff/l2_bank.toml -j 8 --release --out build/signoff_release/l2_bank`` on the
same routed bank (the build folder's layout of 6a335be, unchanged since), from the tree of
dff0ae4, applied the release bars, under which an open item fails. It ended SIGNOFF PASS in
38 minutes with 29 checks passed (the record check among them: 18 of 18 figures within 2% of
runs/signoff.csv) and frozen, antenna, rebuilt, levels and faults not applicable, with the same
figures: setup +7.7 ps, hold +11.8 ps, 92.787 mW, die area 39,818 um2. Its own output folder
kept the bank's whole run under ``build/signoff/l2_bank``, which the top's levels check reads.
The top's release run has not been made: its DRC and IR drop stand open on 'tool:' rows, which
the release bars count as failures.
