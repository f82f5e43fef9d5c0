Bank placement at the slow corner
=================================

The bank partition was carried through floorplan, power grid, scan swap, global
placement, scan stitching, repair and detailed placement with
``make -f flow/flow.mk place-bank``. Timing is at the SS corner with ideal clocks and
placement parasitics, under the functional constraints (889 ps, 27 ps setup
uncertainty, 5% OCV, the SRAM derate). Areas include the 15,753 um2 of macros, and
cells are logic cells without taps.

First placement of the bank RTL
-------------------------------

The first netlist of the bank RTL (commit 1430ee4, 30,663 cells from synthesis)
was placed in the planned 200.448 um outline. It filled 61% of the core, not 54%,
because the cells came to about 6,200 um2 against the plan's estimate of 3,600.
Repair reached for SLVT freely, including the scan flops, and left 30.3% of the cells
SLVT. The worst paths ended at the check macros and at the pending-row registers::

  u_control.l_double[6]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  837.16  890.98  -53.82 (VIOLATED)
  u_control.pending_row[1][97]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  831.13  881.50  -50.38 (VIOLATED)
  u_check_ram0.u_macro/wd_in[25] (fakeram7_256x32)  812.00  855.87  -43.87 (VIOLATED)

The check macro path ends in a chain of four inverters over about 120 ps of wire,
because check macros 0 and 3 stood in the far corners while the encoder sits near
the middle. A run that barred SLVT altogether missed by 205 ps, so SLVT stays in
repair and its share is managed instead.

Fixes
-----

- The width became a multiple of 1.728 um sized for 54% (133 steps on this netlist,
  131 on the next one).
- Check macros 0 and 3 moved from the south corners to the height of check macros
  1 and 2, still facing their pairs across the side channels.
- Flops stay RVT. After setup repair, cells with slack move from SLVT to LVT, most
  slack first, until a quarter of the cells are SLVT. Each swap is kept only if the
  cell's own worst slack stays at 10 ps or more.

With the same netlist the worst slack became -36.0 ps (TNS -9.7 ns, 521 failing
endpoints), all of it logic depth in the RTL: decode, merge and encode ahead of the
check macros, and the corrected-row select ahead of the pending rows. The next
RTL (commit 431b181) shortened those paths, and in the 226.368 um outline it met
setup with 20.6 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - core use
   * - first placement (RTL 1430ee4)
     - 200.448 x 181.44
     - -53.8
     - -12,765
     - 30.3%
     - 61%
   * - SLVT barred (RTL 1430ee4)
     - 229.824 x 181.44
     - -205.3
     - -192,666
     - 0%
     - 53%
   * - macros moved, SLVT recovery (RTL 1430ee4)
     - 229.824 x 181.44
     - -36.0
     - -9,738
     - 25.0%
     - 53%
   * - current RTL (431b181)
     - 226.368 x 181.44
     - +20.6
     - 0
     - 11.8%
     - 54.0%

The SLVT-barred run used the working copy after commit 578fe8d with only that
setting changed. The floorplan check passes on the stitched layout of the last run: 8,658 scan flops
on four chains of 2,163 to 2,165 flops, scan_en on a buffer tree, macros, pins,
keep-outs and M6 bands as planned.

Lookup channel
--------------

A trial global route of that placement (M2 to M6, 0.3 adjustment on every layer,
outside the flow's stages) left 2,441 tracks over the adjusted capacity, all within
the raw capacity, and named the mouth of the 17.92 um channel between the tag macros
the tightest spot: the gcells at (122, 130) um asked for 120% of what detailed routing
can fill, and 0.7% of the die was above 100%.

Both tag macros face that channel with 520 pins each. Widened to 25.92 um, the
overflow fell to 2,126 tracks and the tightest spot moved over data macro 3 (123%,
0.5% of the die above 100%), where only M5 and the M6 gaps cross the macro. Setup
slack was +42.4 ps in that run.

.. list-table::
   :header-rows: 1

   * - lookup channel
     - overflow (tracks)
     - die above 100%
     - WNS (ps)
   * - 17.92 um
     - 2,441
     - 0.7%
     - +20.6
   * - 25.92 um
     - 2,126
     - 0.5%
     - +42.4

Power grid
----------

A static analysis of the placed bank (the router's grid analysis, default switching
activity, 81 mW of which 44 mW in the macros, the platform's layer resistances, every
M6 strap a source) gave these worst drops on VDD:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
   * - M5 straps 0.12 um every 5.4 um
     - 6.63%
   * - M5 straps every 2.7 um
     - 4.38%
   * - the same, no row pieces between macro backs
     - 2.73% (VSS 2.71%)
   * - M5 straps 0.216 um every 2.7 um (trial only)
     - 1.84%
   * - M5 straps 0.12 um every 1.35 um (trial only)
     - 1.38%

The worst spots were the short rows between the backs of check macros 0 and 1 (and 2
and 3), then the row ends beside check macro 2 under a reserved M6 band, where the
M5 straps carry the current 13 um from the nearest M6 pair. The flow now uses
2.7 um straps and removes row pieces narrower than 12 um. The specification's share
for the bank is 1.0%, judged at sign-off with the workload's activity and the kit's
resistances, which this analysis does not use, so the figure is an estimate and the
denser grids stay options.

One line buffer
---------------

With LINE_BUFFERS = 1 synthesis gives 26,248 cells (7,843 flops), and the floorplan
check failed the 226.368 um outline::

  a width of 127 steps (219.456 um) gives 54.0%
  FAIL  utilization 52.4% with the hold buffer reserve (51.7% placed), target 54 +- 1.5%

At 219.456 um the check passes at 54.0%, setup meets with 19.7 ps to spare, 9.7% of
the 29,503 logic cells are SLVT, the trial global route leaves 1,875 tracks over the
adjusted capacity (0.3% of the die above 100%), and the static analysis gives a worst
drop of 2.99% on VDD and 2.91% on VSS at 79 mW. The four chains hold 1,960 and 1,961
flops.

Equivalence and early sign-off
------------------------------

The equivalence check first refused the placed netlist, because the scan input of
every swapped flop (the first named was u_control.pending_row[1][0]) had no driver.

From the scan swap on, each scan input now takes its own flop's output until the
chains are stitched. The placed netlist of commit 461f0e0 is then proved equal to the
RTL with scan_en held at 0, and the early sign-off run on its
DEF passes (lock, placement taps, exceptions, constrained, sdc). In that run setup
meets with 35.2 ps to spare, and 10.0% of the 29,787 logic cells are SLVT.

Far-edge row
------------

The abstract showed obstruction shapes up to 0.023 um below the outline: the lower
rail of the row on the far edge was centred on the outline, with its vias to the M5
straps. Moving the core up by a row failed at once, because the macros on the far
edge would then stand outside the core.

The flow now removes that row instead, and the floorplan check counts supply wires
outside the outline (48 on the earlier layout, none now). On the netlist of the RTL
at commit de02664 the bank meets setup with 52.0 ps to spare, 14.9% of its 30,374
logic cells are SLVT, and the floorplan check passes at 54.2%.

Input pins
----------

The placed timing view gave the top a median load of 9.4 fF at each input pin, up to
21 fF, which is the bank's own wire and fanout behind the pin. The request and fill
buses reach all eight banks, so the top pays that eight times a bit. The detailed
placement stage now puts a BUFx2 at every input pin (moving the buffers that global
placement had already put on two data bits to their pins) and keeps them through
repair. In the view every input but scan_en, which is constant in this mode, is
now 0.70 fF at the median and 0.96 fF at most. Setup meets with 14.5 ps to spare and
hold at the slow corner with 18.3 ps, since every input path gained a buffer.

Checks seen to fail
-------------------

The checks that the global placement stage runs before it places were each given a
bad input on a copy of the scan stage's database, outside the flow:

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - the clock on a port that does not exist
     - constraints of l2_bank_func.sdc do not all apply (port 'clk_missing' not found)
   * - output delays of the mesh group left out
     - 324 unconstrained endpoints: fill_credit snp_credit tx_addr[0] ...
   * - data macro 1 moved onto data macro 0
     - macros u_data_ram1.u_macro and u_data_ram0.u_macro overlap
   * - one cell's VDD pin disconnected
     - 1 supply pins are not connected

The floorplan check rejects tests/cases/rotated_macro.def (data macro 5 turned by 90
degrees), which ``make -f flow/flow.mk check-floorplan-case`` repeats.

Not checked
-----------

Hold is not repaired before the clock tree, and all hold figures here use ideal
clocks. On the placement of commit b3e8f2e the worst hold slack is +17.0 ps at SS, and
at FF (a session with the fast libraries, same constraints) all 1,656 timed macro
inputs meet hold with 14 ps or more (the other 144 are the tag macros' unused bits,
held constant), so the reserve
of two hold buffers an input is an allowance for the clock tree's skew, not a measured
need. The clock tree and routing are recorded in "Bank clock tree and first route".
The drop figures are estimates as said above.
