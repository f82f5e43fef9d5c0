Slews of held nets and early bank inputs in the top's ECO
=========================================================

The top's layout of ef70323 failed two checks that the layout of release 1.0 had passed: the
sign-off's electrical check read two pins of the ``test_mode`` tree over the 0.32 ns slew
limit at SS, and ``make flat-timing`` read 4 functional bank inputs early at FF. Commit
02bb788 changed the top's ECO and final stages for both, and the top was laid out again from
its routed database of ef70323 (``make -f flow/flow.mk layout``, which reran the ECO, final
and GDS stages alone). Every figure below is from that layout unless another is named.

Slews on the test_mode tree
---------------------------

Both modes hold ``test_mode`` and ``scan_en`` still by case analysis (0 in functional mode, 1
in scan shift). The timer then gives their nets no slew past the first cell on them. A probe
on the final database of ef70323 read, at ``load_slew53350/Y`` (an HB1xp67 driving 58 um to
``load_slew78089/A``):

=====================================  =========================  =========================
Parasitics                             case analysis as the mode  ``test_mode`` and
                                                                   ``scan_en`` released
=====================================  =========================  =========================
flow's final extraction                0.0 ps (A pin 190.2 ps)    404.4 ps (load 411.2 ps)
sign-off's own SS extraction           0.0 ps                     339.7 ps (load 345.6 ps)
=====================================  =========================  =========================

The sign-off read 0.340 and 0.346 ns, the released figures. So no repair and no report of the
flow saw these pins: the ECO's slew repair released ``scan_en`` alone, and the routed repair
rounds and the final stage's report ran in the functional mode. The cell was a BUFx3 after the
clock tree and routing stages. A replay of the ECO's first repair from the routed database of
ef70323 left it a BUFx3, so one of the routed repair rounds, which resized some hundreds of
cells up and down, took it down to HB1xp67; which round did it was not traced. On the bank's
final layout the same probe, with both ports released, read no pin over (worst 293.9 ps at
``u_return_queue.g_entry[0].u_gate.u_cell/SE``), as the bank's sign-off found.

Change (02bb788):

- The ECO's slew repair before its first route releases both ports.
- After the routed repair, a finishing pass extracts the layout and counts the pins over
  their slew, capacitance and fanout limits with both ports released; it repairs them with a
  10% slew margin, and routes and repairs timing again, for up to three passes.
- The final stage writes its limit report with both ports released and stops, deleting its
  database, if any pin is over. Run on the ECO database of ef70323, it stopped on the two pins
  (0.411 and 0.404 ns on the flow's extraction).

On the new layout the ECO's first released repair already mended the tree: the finishing
pass counted no pin over in its first and second passes, and the final stage's released report
is empty.

Early bank inputs at FF
-----------------------

``make flat-timing`` holds each functional bank input, read at the top's cell that drives it,
to no earlier than 20 ps after the mean clock arrival of all registers of both levels. The
repairs held each input at the bank pin instead, to 26 ps after its own bank's mean through the
FF budget view. On ef70323, ``u_bank6/fill_data[158]`` is driven by an SLVT BUFx3 some 75 um
from the pin, whose wire took 40.1 ps at FF: the check read the driver at 444.5 ps against
451.7 ps, while the budget view read the pin 27.8 ps inside its hold budget.

Change (02bb788): the finishing pass reads each functional input's driver at FF, against the
mean of both levels plus 20 ps and a 3 ps margin. The mean counts the top's registers one by
one and each bank copy's 7,803 registers (counted in the bank's routed netlist) at its pin's
arrival plus the middle of the bank view's shortest and longest clock path; that middle lies
about 5 ps after the registers' true mean, so the bound errs late. Each early input gets a
BUFx2 next to its pin, so that its driver comes after the wire; the buffers are kept from the
repairs. On the final database of ef70323 a probe of this reading put the mean at 434.4 ps,
against the 431.7 ps of flat timing, and read the same 4 inputs early against it, and one more
(``u_bank6/snp_tag[31]``, 1.1 ps early against that later mean; flat timing had it 1.6 ps
clear); 25 inputs lay within 10 ps of the bound, every one with over 220 ps of setup slack
at its pin.

The ECO of the new layout, pass 1::

   pass 1: 0 pins over their limits with the held ports released; 7 functional bank inputs earlier than 457.2 ps at FF (mean of both levels 434.2 ps, bound 454.2 ps, margin 3.0 ps)
     early: u_bank1/req_wdata[30], driver at 448.4 ps
     early: u_bank2/req_be[23], driver at 457.1 ps
     early: u_bank2/req_wdata[146], driver at 453.0 ps
     early: u_bank5/req_wdata[30], driver at 448.4 ps
     early: u_bank6/fill_data[158], driver at 444.2 ps
     early: u_bank6/req_be[23], driver at 457.1 ps
     early: u_bank6/req_wdata[146], driver at 453.0 ps
   pass 2: 0 pins over their limits with the held ports released; 0 functional bank inputs earlier than 457.3 ps at FF (mean of both levels 434.3 ps, bound 454.3 ps, margin 3.0 ps)

Layout
------

=================================  =====================  =====================
Figure                             ef70323                02bb788
=================================  =====================  =====================
final stage setup at SS            +16.0 ps               +26.4 ps
final stage hold at FF             +8.7 ps                +8.7 ps
cells                              77,236                 77,623
SLVT                               21.4%                  21.3%
pins over limits, ports released   2                      0
=================================  =====================  =====================

Flat timing
-----------

``make flat-timing`` on the new top layout and the bank's layout of ef70323 passed in all four
sessions: setup +12.5 ps and hold +13.0 ps at SS, hold +5.6 ps at FF, no bank port late (worst
margin 2.9 ps at SS, ``u_bank2/rsp_err``), no input early (worst margin 6.3 ps at FF,
``u_bank1/req_wdata[26]``), and no register beyond 44.45 ps of the mean of both levels (SS
757.1 ps, FF 431.6 ps; spread 62.6 ps at SS, 64.6 ps at FF)::

   bank inputs: 0 earlier than 451.6 ps (scan_in 431.6 ps), worst margin 6.3 ps at u_bank1/req_wdata[26]

The same reading at FF with the sign-off's own parasitics of both levels (the sign-off's
extractions of this top layout and of the bank's layout of ef70323, read by the flat timing
script by hand; not a project check) met setup and hold (+6.3 ps) and kept every register
within 44.45 ps of the mean (440.0 ps), but found 3 inputs early by up to 1.9 ps::

   bank inputs: 3 earlier than 460.0 ps (scan_in 440.0 ps), worst margin -1.9 ps at u_bank5/req_wdata[139]
     early: u_bank5/req_wdata[139] at 458.1 ps, 1.9 ps early
     early: u_bank1/req_wdata[26] at 459.8 ps, 0.2 ps early
     early: u_bank5/req_wdata[26] at 459.8 ps, 0.2 ps early

On the release layout the same reading had found 6 early by up to 6.1 ps. The sign-off's
extraction puts the banks' registers later against the top's than the flow's does, which the
ECO's reading, on the flow's extraction, does not see. It stays a listed weakness.

Project checks
--------------

On the bank's layout of ef70323 and the top's of 02bb788, in the order of ``make signoff``:

=====================  =================================================================
Check                  Result
=====================  =================================================================
check-floorplan        passes
check-channels         passes
top-drop               passes, VDD 0.720% at bank 5, VSS 0.871% at bank 0 (2.0%)
check-pin-order        passes, 1,388 pins on four edges
xcheck                 passes on the RTL and both synthesized netlists
reset-edges            passes, seeds 1 to 3
vt-share               passes, bank 15.8% of 42,175 cells, top 21.3% of 77,623
scan-shift             passes, 4 bank and 36 top chains
flat-timing            passes (above)
check-m6               passes
handoff                passes, every view of both levels
=====================  =================================================================

The top's views of 02bb788 give the clock tree paths from ``clk`` at zero slew as 650.9 to
744.7 ps at SS, 482.3 to 563.7 ps at TT and 375.7 to 455.5 ps at FF, with a pin load of
27.4 fF at SS.

Sign-off
--------

The bank's layout and its whole run (SIGNOFF PASS, 28 checks, run record "Reset taken at clock
edges") are unchanged. ``signoff run signoff/purlin_l2.toml -j 8 --record`` on the top's
layout of 02bb788 (1 h 36 min) gave SIGNOFF OPEN, 27 checks passed, only ir and drc open on
their 'tool:' rows::

   PASS  electrical   13 of 13 items passed, 3221 s
   PASS  slack        36 of 36 items passed, 3225 s
   OPEN  drc          3 of 5 items passed, 4206 s
           fail rule/M4.S.2: 176 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.3: 25940 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   OPEN  ir           0 of 2 items passed, 5584 s
           fail drop/VDD: 5.3414 % (at most 2), 37.4 mV at u_bank2 (578.016, 101.04)
           fail drop/VSS: 5.4489 % (at most 2), 38.1 mV at u_bank3 (807.84, 97.68)
   SIGNOFF OPEN purlin_l2 (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +10.3 ps at SS and hold +6.2 ps at FF (from +10.3 and +3.2 ps on ef70323). All
25,940 M4.W.3 and 176 M4.S.2 markers lie inside the eight bank boxes (a count of the run's
marker file against the banks' placements); the windows read are 856 of 4,278, as before. The
excerpt is runs/excerpts/purlin_l2_02bb788.txt. CI on a clean clone of 810be99 passed in
14 min 44 s beside this run (run record "CI on a clean clone", fourteenth run).

Open
----

- DRC and IR drop stay on their 'tool:' rows.
- The flat reading with the sign-off's parasitics finds 3 inputs early by up to 1.9 ps (above).
- The layout was made by rerunning the ECO, final and GDS stages on the routed database of
  ef70323. A second layout of the top from the same synthesized netlist into an empty folder
  (``make -f flow/flow.mk top-gds TOP_OUT=...``, at 83032f2) gave DEF files of the clock
  tree, route, ECO and final stages identical by SHA-256 to these, so the stages repeat
  exactly at their thread counts. No run this time synthesized the design anew.
- The bank's flow repairs its slews under the modes' case analysis, releasing ``scan_en``
  alone at scan stitching, and its final stage writes no limit report. On its layout of
  ef70323 the released probe above and the bank's sign-off read no pin over.
- Three of five top layouts from new syntheses after the reset change did not close (run
  record "Reset taken at clock edges", section "New layout"); no new synthesis was tried.
