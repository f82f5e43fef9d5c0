Bank clock tree and first route
===============================

After placement met timing, the bank was carried on through the clock tree and one
detailed route (``make -f flow/flow.mk bank-clock bank-route``, flow commit
089e163, RTL at commit bc7330e, LINE_BUFFERS = 1). Timing uses the SS and FF corners
together, 27 ps setup and 8 ps hold uncertainty, 5% OCV and the constraints re-read
on the built tree. This is a first pass: there is no repair after the detailed route,
no antenna step, no GDS and no sign-off run.

Clock tree
----------

The register tree has 7,810 sinks, 385 leaf buffers, a latency of 287 to 307 ps and
20.5 ps of skew at SS, with clock wires priced on M5. The 14 SRAM clock pins were taken
off the clock net before the tree was built and then hung on the input of the nearest
leaf buffer, so each macro is clocked one buffer ahead of the registers that drive it.
Hold repair at both corners then added 6,870 hold buffers, and setup and hold met
(+0.8 ps and +1.1 ps) with 39,408 logic cells, 12.8% of them SLVT.

Most of the hold buffers serve two kinds of endpoint. In the first build of the tree,
1,031 of the endpoints that failed hold before repair were register inputs fed
straight from an input pin, whose budget lets the data change right at the mean
clock arrival (a minimum input delay of 0), and 722 were scan inputs, fed from the
previous flop's output over a few microns. Only 2 were macro inputs.

First route
-----------

Global routing on M2 to M6 with a 0.3 adjustment left 2,912 tracks over the adjusted
capacity, all within the raw capacity, and detailed routing finished with no violation.
The first detailed route had one: an M4 spacing marker in the 0.04 um sliver between
the obstructions of data macros 3 and 4, which now abut at the centre line.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - failing setup ends
     - hold WNS (ps)
     - failing hold ends
   * - after the clock tree (placement parasitics)
     - +0.8
     - 0
     - +1.1
     - 0
   * - global routes (estimate)
     - -124.5
     - 185
     - -11.6
     - 64
   * - detailed routes (extracted)
     - -66.0
     - 147
     - -7.2
     - 3

The failing setup paths all end at the write data of data macros 0 and 2, the two on
the west side of the far edge::

  u_control.l_operation[79]$_DFF_P_       -> u_data_ram0.u_macro/wd_in   -66.0
  u_control.inject_pos1[3]$_DFFE_PP_      -> u_data_ram2.u_macro/wd_in   -61.5
  u_request_queue.read_select[2]$_SDFF_PP0_ -> u_data_ram0.u_macro/wd_in -57.7

They run through the error injection flip and the write data select, then across the
bank to the far corner, and the early macro clock takes one buffer delay off them.

Repair on the global routes
---------------------------

The routing stage now repairs setup and then hold on global-route parasitics, places
the changed cells and routes them incrementally before the detailed route (flow
commit 3599ccc). Hold repair there added another 2,044 hold buffers. The extracted
layout then meets at both corners with no router violation:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - failing ends
   * - global routes, before repair
     - -124.5
     - -11.6
     - 185 setup, 64 hold
   * - global routes, after repair
     - -8.3
     - +12.0
     - not counted
   * - detailed routes (extracted)
     - +6.2
     - +6.2
     - 0

The routed bank has 41,372 logic cells, 13.7% of them SLVT, and 22,110 um2 of cells
and macros.

Final database and views
------------------------

The final stage (flow commit 58c208a) checks placement, antennas (none found; the
kit's technology file has no antenna rules) and supplies on the routed bank, extracts
it again and saves 6_final with its SPEF; setup and hold stay at +6.2 ps. KLayout then
merges the kit's drawn cells into 6_final.gds. The SRAM macros have no drawn layout in
the kit and keep their LEF shapes there. The abstract and the SS, TT and FF timing views
are now written from this routed and extracted bank.

Keeping the input pin buffers fixed through the clock tree and routing as well was
tried and dropped. It kept every input below 1 fF, but the buffers could then not be
sized for the request bus's fanout, and the routed bank missed setup by 17.0 ps on
paths from req_be[21] and req_valid. With the buffers free after placement, three
data inputs (req_wdata[134], [139] and [143]) show 8 to 13 fF in the views.

Sign-off slack and electrical checks
------------------------------------

``signoff run signoff/l2_bank.toml --only slack,electrical`` on the final DEF of
commit 58c208a failed both groups: setup missed by 1.3 ps on 2 endpoints, 42 scan
enable pins were over the 320 ps slew limit, and scan_out[1] and [2] came straight
from a flop. The functional constraints hold scan_en constant, so no repair saw its
slews. The stitching stage now buffers each scan_out at its pin, builds the scan enable
tree with the case lifted and 200 ps slews, and keeps that tree from later repairs
(commit 8cb3d88). Then the electrical group passes (13 of 13 items), hold meets with
8.9 ps, and setup misses by 16.4 ps on 12 of 17,331 endpoints (the flow's own figure is
-8.6 ps on 2). Every failing path starts at an input pin::

  req_tag[2] (in)  0.8415
  input7623/Y      0.9095   (the pin buffer)
  hold11358/Y ... hold11365/Y   eight hold buffers, 0.9438 to 1.1696
  u_request_queue.g_entry[0].stored_tag[2]$_DFF_P_/D   1.1697

Hold repair put a chain of about 260 ps on these input paths, which the 60% input
budget then cannot carry. The routed bank has 42,130 logic cells, 11.3% of them SLVT,
after about 10,000 hold buffers in all.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - slew
     - port buffers
   * - final of 58c208a
     - -1.3
     - +5.7
     - 42 pins over
     - 2 ports bare
   * - final of 8cb3d88
     - -16.4
     - +8.9
     - pass
     - pass

Not checked
-----------

Fill density, DRC and LVS on the GDS, and the sign-off checks beyond slack and
electrical were not run. One input hold path was read at FF on the final layout: the
input delay counts from a reference register clocked at 127.9 ps, while the request
queue's registers are clocked at 168.1 ps, so that path needs about 40 ps of delay
and carries three hold buffers. The longer chains on the setup-failing paths were
not traced to their stage; hold buffers put in at the clock tree stay through the
route stage's repair. A hold margin of 4 ps in place of 10 cut the hold buffers from
about 10,000 to 9,244 but left the flow's routed setup at -14.2 ps instead of -8.6, so
the margin stays at 10 ps.
