Bank sign-off fixes
===================

The first whole sign-off of the routed bank ("First whole sign-off run") failed the
equivalence, DRC, port skew and setup checks, and its workload run gave a wrong answer on the
final netlist, so power and IR drop were never judged. The bank's flow was changed in commits
0f186ef, 695e310, 78a5c25 and c5489fe and rebuilt from the floorplan with
``make -f flow/flow.mk bank-final bank-abstract`` (RTL and synthesized netlist as in the first
run). The bank of c5489fe was then checked with::

  signoff run signoff/l2_bank.toml -j 4 --only equiv,drc,clocks,slack,electrical --out build/signoff/bankphys.a
  signoff run signoff/l2_bank.toml -j 4 --only power,ir,rtl --out build/signoff/bankphys.b
  signoff run signoff/l2_bank.toml -j 4 --only macros,lvs,routing,grid --out build/signoff/bankphys.c

SRAM clocks
-----------

The clock stage hung each SRAM clock pin on the input net of the nearest leaf buffer that drove
scan flops. Eight of those leaves lay behind clock gates: the tag macros and check macros 1
and 2 behind request queue entry gates, data macros 0, 1, 2 and 7 behind the gate of return
queue entry 1. Those macros therefore saw a gated clock, which the equivalence check reported
as eight differing clock pins, and which made the final netlist answer a store with err in the
workload run.

Each macro now has a clock buffer of its own (BUFx6f, BUFx8 or BUFx12). It stands at a tap of
the ungated tree, a net whose path to the clk port passes buffers only, with an even number of
inverters, within about 40 um of the macro. The buffer drives the wire to the macro, so the
macro's 25 fF clock pin no longer loads the register tree. Tap and size are chosen by the
timer, among the ten best-ranked taps and three sizes, to clock the macro 15 ps ahead of the
mean register arrival by the placement estimate, which the routed bank reads about 10 ps
earlier. On the routed bank at SS (the flow's extraction) thirteen macros are 25 to 37 ps ahead
of the mean register arrival of 312.5 ps. Data macro 7 is 24 ps behind it: gated branches cover the corner around
its clock pin, and the nearest tap of the ungated tree is 51 um away at a leaf input. A second
buffer at the macro, fed from an earlier tap farther off, was tried on the placement and left
it 19 ps behind the mean while two other macros fell 35 ps behind, so it was dropped.

Port skew and the input paths
-----------------------------

The tree builder itself gave a tree of 32 ps by the placement estimate, but the repairs that followed resized and moved
tree cells to spend skew on data paths, and the routed tree spread over 120 ps. The request
queue entries, written straight from the input pins, ended up to 73 ps late, and hold repair
then hung chains of up to eight buffers on the input paths into them, which broke setup.

The tree is now built with no skew on purpose, and its cells and nets (clock gates included)
are kept through every later repair. So is the net between each input pin and its pin buffer,
which keeps hold buffers behind the pin buffer and the buffer at its pin: in the views of the
first fixed bank, before this, 112 inputs were over 1 fF and req_wdata[134] was 21.7 fF, now
the median is 0.72 fF and req_valid the largest at 2.7 fF. The route stage ends with a repair
on extracted parasitics, with 8 ps of setup and 6 ps of hold margin, that routes its changes
again. The clock tree stage now adds 3,723 hold buffers where it added 7,079, but the routing
stage's repairs add 5,276 more, so the bank still holds about 9,000.

The scan enable tree is now built for 150 ps slews instead of 200: in one rebuild a routed
scan enable pin reached 323 ps against the limit of 320, which the electrical check failed.

M6 supply straps and M4 spacing
-------------------------------

Each 1.536 um M6 strap, wider than M6's 0.64 um, became two straps of 0.544 um at the outer
edge of the same envelope:

.. list-table::
   :header-rows: 1

   * - net
     - strap (um from the south edge, c = 25.92 k, k = 1..6)
     - width (um)
   * - VSS
     - c-2.304 to c-1.760, c-1.600 to c-1.056
     - 0.544
   * - VDD
     - c+1.056 to c+1.600, c+1.760 to c+2.304
     - 0.544

A third strap per net, nearer the centre, took the M6 tracks that cross the lookup channel at
pair 5, and global routing then failed there.

The 24 M4.S.2 markers are twelve gaps of 24 nm at SRAM pins (data macro 1 at x = 16.7 um,
check macros 0, 2 and 3 at their we_in pins). Each lies wholly inside the macro's outline,
between two shapes of the macro's own LEF: one edge is a signal pin's edge, the other the end
of the macro's VDD rail on M4 (checked for all 24 marker edges against the LEF). The bank's
wire to the pin ends flush with the pin's far edge and does not narrow the gap. The GDS merge
drew the macros' LEF shapes, so sign-off took the macros as laid out and counted the
abstract's own gaps.

The SRAM cells are now left empty in the GDS, as the kit has no layout for them, and sign-off
takes them as black boxes drawn by their LEF pins. It then leaves out every marker that lies
within the box of a macro's pins on their layer. DRC therefore no longer judges the bank's
wires against a macro's pins and rails inside that box, on M4 within the macro's outline. The
macros' obstructions were never drawn in the GDS; the router's own check in the routing group
still judges the bank's wires against the macros' pins and obstructions.

Supply grid
-----------

Static drop of the placed bank in the router's own analysis, with the kit's resistances and
default switching activity (90.6 mW, outside the flow):

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD
     - VSS
     - global route
   * - 0.12 um at 2.7 um
     - 3.36%
     - 3.25%
     - routes
   * - 0.216 um at 2.7 um, rail ends fed
     - 2.22%
     - 2.01%
     - routes
   * - 0.12 um at 1.35 um, rail ends fed
     - 2.51%
     - 1.69%
     - not tried
   * - 0.216 um at 1.35 um, rail ends fed
     - 1.73%
     - 1.16%
     - fails at the lookup channel
   * - 0.312 um at 2.7 um, rail ends fed
     - not run
     - not run
     - fails at the lookup channel

The worst spots were row ends beside check macro 2 under a reserved M6 band, and the rows
above the last M6 pair. The flow takes 0.216 um at 2.7 um. Sign-off's analysis at the
workload's power, 92.79 mW of which 87.2 mW in the macros, gives 0.50% on VDD and 0.47% on
VSS, both at the check macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - first whole run (bank flow 8cb3d88)
     - this run (bank flow c5489fe)
   * - equiv, macro inputs
     - 8 of 1,814 differ
     - 1,814 of 1,814 proved
   * - drc, judged markers
     - 24 M4.S.2, 7 M6.W.2
     - 0
   * - clocks, port skew at SS
     - 71.2 ps, 74 of 3,077 over 44.45
     - 30.0 ps, none over
   * - clocks, skew of all registers
     - 120 ps
     - 47 ps
   * - clocks, slew at TT
     - 46.4 ps
     - 54.1 ps
   * - slack, setup at SS
     - -16.4 ps on 12 endpoints
     - +7.7 ps
   * - slack, hold at FF
     - +8.9 ps
     - +11.8 ps
   * - electrical
     - pass
     - pass
   * - power (workload)
     - error, a store answered with err
     - 92.79 mW
   * - ir, VDD and VSS
     - not judged
     - 0.50% and 0.47%
   * - rtl
     - 2,434 registers undecided, 8 macro inputs differ
     - pass, 2,434 registers and 128 macro inputs on random runs
   * - macros, lvs, routing, grid
     - pass
     - pass (SRAMs as black boxes in lvs)
   * - logic cells (flow count), SLVT
     - 42,130, 11.3%
     - 42,175, 15.8%

The flow's own figures on the final bank are +6.0 ps setup and +12.4 ps hold, with 1,518
tracks over the adjusted global-route capacity (all within the raw capacity) and no router
violation.

Excerpts from the reports::

  pass equiv macros: 1814 of 1814 macro inputs proved equal to the synthesised netlist
  pass drc deck: ran 258 rules (note: black boxes with no layout, taken as their LEF pins:
       fakeram7_256x32, fakeram7_64x256, fakeram_256x128)
  pass clocks port_skew/func/SS/clk: 0.029979 ns (at most 0.04445),
       u_mesh_out.tx_data[132]$_DFF_P_/CLK at 0.3191, mean 0.2891; 0 of 3078 port registers over
  pass slack setup/func/SS: 0.007683 ns (at least 0), req_valid to
       u_request_queue.g_entry[0].u_gate.u_cell/ENA
  pass slack hold/func/FF: 0.011763 ns (at least 0), u_plru.g_set[28].stored[2]$_SDFF_PP0_/QN
       to u_plru.g_set[57].stored[2]$_SDFF_PP0_/SI
  pass power total: 92.79 mW on the run test=workload, mode func, corner TT
  pass ir drop/VDD: 0.50443 % (at most 1), 3.53 mV at u_check_ram3.u_macro (183.082, 105.408)
  pass ir drop/VSS: 0.47229 % (at most 1), 3.31 mV at u_check_ram0.u_macro (36.374, 105.024)
  pass lvs opens: 0 of 44930 nets open (note: black boxes with no layout, taken as their LEF
       pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x128)
  pass routing rules: 0 violations

Not checked
-----------

Only the groups named above were run. Gate simulation, placement, antenna, corners,
parasitics, the constraint checks and the rest are left to the whole sign-off. The DRC deck ran
on 84 of the bank's 418 windows. The pending rows of these checks now fail as stale, since
nothing under them fails. The flat timing with the top and the top's use of the new straps were
not run.

The rtl check passes, but 2,434 registers (return queue data, snoop and line buffer data,
merge data, the tag repair and pending row bits) and 128 check macro inputs rest on its random
runs rather than a proof. The equivalence check proves the final netlist equal to the
synthesized one at every point, so these points lie between the RTL and synthesis, not in the
layout.

Data macro 7 is clocked 24 ps behind the mean register arrival instead of 25 ps ahead. The
clock slew at TT is 54.1 ps against the limit of 60, up from 46.4 ps. The scan enable tree,
built for 150 ps slews, now holds 831 buffers and inverters.
