First whole sign-off run
========================

``make signoff`` was started once on the working tree of commit dde6f6f, with the bank's
layout as the bank's flow had last built it (flow commit 8cb3d88: clock tree, routing and
GDS) and the top placed only. It ran the sign-off command whole on ``l2_bank`` and on ``purlin_l2``. Both verdicts are SIGNOFF FAIL. The project's
own checks were not reached in that run.

Bank
----

Passed: lock, design, bench (15 of 15), coverage (lines 98.3%, branches 96.2%), size,
structure, crossings, placement, macros, grid, routing, LVS, corners, parasitics,
electrical, sdc, constrained and exceptions.

Failed or in error:

- mutants: 26 of 30 caught (86.7%), which passes; only the pending row had gone stale.
- gatesim: every run on the synthesized and final netlists, from the second random start
  and from all ones.
- equiv: 8 of 1,814 macro inputs differ from the synthesized netlist, all of them SRAM clock
  pins.
- rtl: 2,434 of 7,808 registers undecided, and the same eight clock pins.
- power and ir: the workload run fails on the final netlist (a store is acknowledged with
  err at edge 94), so there is no activity to analyse.
- drc: 24 of M4.S.2 (M4 spacing) and 7 of M6.W.2 (M6 wider than 0.64 um, at the bank's
  1.536 um supply straps).
- slack: setup -16.4 ps at SS on 12 of 17,331 endpoints; hold +8.9 ps at FF; shift meets.
- clocks: port skew 71.2 ps at SS against 44.45 ps, 74 of 3,077 port registers over.
- record: no row for the bank in runs/signoff.csv yet.

Excerpts from the report::

   fail gatesim synth/test=latency: fails from seed2, ones: %Error: purlin_l2_core_out.sv:132:
        Assertion failed in purlin_l2_tb.dut.u_core_out.source_holds_beat
   fail equiv macros: 8 of 1814 macro inputs differ from the synthesised netlist:
        u_tag_ram1.u_macro/clk, u_tag_ram0.u_macro/clk, u_data_ram7.u_macro/clk, ...
   error power run: the workload test=workload fails on the final netlist: BENCH FAIL edge 94:
        store id 0 to line 003a0793802 (bank 2 set 0) acknowledged with err
   fail slack setup/func/SS: -0.016366 ns (at least 0), req_tag[2] to
        u_request_queue.g_entry[0].stored_tag[2]$_DFF_P_/D; 12 of 17331 endpoints miss

Figures: 27,269 cells from synthesis, 42,130 placed, utilization 56.2% as sign-off counts it,
clock latency 283 ps and skew 120 ps at SS, clock slew 46 ps.

Diagnosis, not yet tested:

- The gate simulations stop at time 0 on assertions of the top's RTL, which are disabled by
  the top's reset register. From a random start that register reads 1 before the first
  edge, so the assertion judges state that reset has not set yet. The assertions need a
  disable that holds from the first edge.
- The eight SRAM clock pins that differ are those that the clock tree stage hangs on a leaf
  buffer of the register tree. If one of those leaves lies behind a clock gate, the macro is
  clocked by a gated clock, which would also explain the error answer on the final netlist.
  The clock stage must choose leaves of ungated branches only.
- The bank's M6 supply straps are wider than the layer's maximum width and must be split
  into straps of at most 0.64 um.

Top
---

Every layout check ended in error because the top has no routed database yet
(``files.def: there is no file build/physical/purlin_l2/6_final.def``). Lock, design, bench,
coverage (lines 98.7%, branches 97.3%), size and goals passed; mutants caught 23 of 30
(76.7%).
