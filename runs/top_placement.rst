Top placement at the slow corner
================================

The top level was carried through floorplan, power grid, scan swap, global
placement, scan stitching of its own four chains, repair and detailed placement
with ``make -f flow/top.mk place-top``. Timing is at the SS corner with ideal clocks
and placement parasitics, under the functional constraints (889 ps, 27 ps setup
uncertainty, 5% OCV). Cells are the top's own logic cells without taps, and the
area is theirs, the banks left out.

First placement on a stand-in bank view
---------------------------------------

Before the bank had an abstract, the top RTL of commit ff643fc was placed around
eight copies of a stand-in bank (229.824 x 181.44 um, pins on the north edge) whose
timing view followed the port budgets: inputs required by 60% of the period,
outputs valid at 30%. The die was 967.68 x 444.96 um with a 64.8 um spine. Every
failing endpoint was a bank input at the far ends of the spine::

  u_bank7/req_wdata[121] (l2_bank)  506.4  558.0  -51.6 (VIOLATED)
  u_bank7/cfg_inj_arm (l2_bank)     506.4  552.8  -46.4 (VIOLATED)
  u_bank2/rsp_credit (l2_bank)      506.4  537.1  -30.7 (VIOLATED)

The request bus was driven through the head select of the core-port skid, whose
select fanned out to about 350 multiplexer bits along the spine before each bit
ran 480 um to the farthest bank. The injection arm left the configuration
decoder in the middle of the spine, and the return credit came out of twelve
levels of the half station's round-robin decision. The RTL then gave the request
bus eight copies of its select, retimed the injection once and registered the
return credit (commit 7cf04f8).

The same run left 33.7% of the top's cells SLVT, over the specification's 28%:
timing-driven placement and the setup repair both reached for SLVT. The flow now
keeps SLVT out of the buffers for slew, load and fanout, and after the setup
repair swaps SLVT cells with more than 30 ps of slack back to their LVT twins,
most slack first, until a quarter of the cells are SLVT. On the next netlist this
took the share from 29.4% to 24.9% with the worst slack unchanged.

Spine height
------------

A trial global route of that placement (M2 to M7, over the banks only M7 and
the reserved M6 bands) overflowed on the horizontal layers alone: 5,867 gcell
edges short, M4 at 39% and M6 at 19% of their capacity, the vertical layers
nearly empty (RTL of the working tree after 7cf04f8, stand-in bank of 226.368 um).
In the first run about 4,000 nets crossed the spine at x = 360 and at x = 600 um.
With the spine at 73.44 um, the next height that keeps the north row on its
grid, the same netlist routed globally with no overflow, and at 82.08 um also
with none. The spine is now 73.44 um, and the die 453.6 um tall.

Bank budgets
------------

The bank's own timing view (placed views of the bank's flow) asks for far less
than the budget: its input setup arcs are 30 to 300 ps, where the budget leaves
329 ps. Placed against that view alone (RTL fd1d679, the bank's abstract of
226.368 um), the top met timing but delivered 40 bank inputs after 60% of the
period, the worst 34 ps late. The flow therefore places
and repairs against a budget view, the bank's view with every setup arc raised
to 328.6 ps (40% of the period less the uncertainty), and reports timing with
the bank's own view afterwards (``6_view_summary.txt``). The request, fill, snoop
and configuration buses, which every bank receives, were then held to M6 and M7
with their repeaters (dropped later, see below). Together these took the late
inputs from 40 to none.

Placement on the bank's abstract
--------------------------------

The last runs placed the top RTL of commit 9904772 around the bank's abstract of
219.456 x 181.44 um (bank flow commit 9cf83b6). The die is 926.208 x 453.6 um,
2.04:1, with channels of 10.368 um; ``scripts/check_channels`` passes on it.
The first of them had M8 straps at a 25 um pitch; from
``reports/6_view_summary.txt`` and the stage log::

  worst slack max 22.37            (budget view)
  worst slack max 27.0             (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 22.4 ps
  vt_share: 6_detail.def: 59074 cells, SLVT 14712 (24.9%), LVT 8444, RVT 35918

The second, with the M8 pitch at 10 um (see below) and nothing else changed,
placed differently, since global placement weighs the routing room that the
grid leaves, and ended 29 ps worse::

  worst slack max -6.9             (both views)
  tns max -144.2
  bank inputs due at 533.4 ps: 1 late, worst margin -3.1 ps
  vt_share: 6_detail.def: 58930 cells, SLVT 14689 (24.9%), LVT 8472, RVT 35769

Its worst paths run from the input ``core_rsp_ready`` (due at 315 ps) through
the output stage's hold select to the 270 bits of ``u_core_out.out_beat``.
A second run of the same inputs gave the same figures to the picosecond.

The setup repair now aims 10 ps past the required time (``setup_margin``), so
that a placement does not pass or fail by a few ps. Repeating only the last
stage of that placement with margins of 10 and 20 ps gave +9.5 and +7.9 ps; the
flow keeps 10 ps, and the full run gave::

  worst slack max 9.52             (budget view)
  worst slack max 9.5              (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 14.4 ps
  vt_share: 6_detail.def: 58964 cells, SLVT 14703 (24.9%), LVT 8658, RVT 35603

.. list-table::
   :header-rows: 1

   * - run
     - bank view
     - spine (um)
     - WNS (ps)
     - TNS (ps)
     - late bank inputs
     - SLVT
   * - RTL ff643fc
     - stand-in, budgets
     - 64.8
     - -51.6
     - -10,983
     - 500 or more
     - 33.7%
   * - working tree after 7cf04f8
     - stand-in, budgets
     - 73.44
     - -28.1
     - -285
     - not counted
     - 24.9%
   * - RTL 9904772, M8 at 25 um
     - budget view
     - 73.44
     - 22.4
     - 0
     - 0
     - 24.9%
   * - RTL 9904772, M8 at 10 um
     - budget view
     - 73.44
     - -6.9
     - -147
     - 1
     - 24.9%
   * - RTL 9904772, M8 at 10 um, 10 ps margin
     - budget view
     - 73.44
     - 9.5
     - 0
     - 0
     - 24.9%

Placement after the bus trees
-----------------------------

The RTL then chose each half station's next bank a cycle ahead into registers
copied per slice, and built the return and mesh selects as and-or trees that
join neighbouring banks first (commits 7441f9c to 1240a99). The bank's views
were rebuilt with a buffer behind every input pin (bank flow commit f3e601b),
which took the input pins from 15 fF to under 1 fF (scan_en aside). Placed at
commit a2b7a7a on those views::

  worst slack max 13.93            (budget view)
  worst slack max 13.9             (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 60.2 ps
  vt_share: 6_detail.def: 51969 cells, SLVT 8700 (16.7%), LVT 3797, RVT 39472

The trial global route now has 5.9% of the die above what detailed routing can
fill, at most 119%, against 8% and 162% before. On its parasitics the worst slack
is -224.0 ps (TNS -84.8 ns), mostly the north half station's queue entries, and
after the repair on those parasitics it is +19.5 ps with a TNS of 0.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS placed (ps)
     - WNS on global routes (ps)
     - after repair on them (ps)
     - TNS after repair (ns)
     - cells
   * - 9904772, 10 ps margin
     - 9.5
     - -359.2
     - -80.6
     - -32.2
     - 58,964
   * - a2b7a7a
     - 13.9
     - -224.0
     - 19.5
     - 0
     - 51,969

The next placement, of commit 0d0cc36 on the bank's views rebuilt by the bank
flow of f3e601b from the bank RTL of that commit range, missed by 17.7 ps (TNS
-260 ps, 32 ends), every failing end a core-port input into the request skid::

  core_req_op[1] (in)                    315.0 input external delay
  load_slew38827/Y (BUFx2_ASAP7_75t_R)   526.4   first repeater in the spine
  u_core_in.skid_valid[0]$_SDFF_PP0_/D   831.8   against 814.1 required

The input pins stand on the south edge, so their nets cross a bank before the
first repeater, and the request's decode, the credit check and the skid's count
(an adder) follow in the spine. The same logic met by a few ps on a2b7a7a, and
this path is reported to the RTL side. Bank inputs were 3.1 ps inside their
budget, and the trial route was at -96.3 ps (TNS -5.1 ns) after its repair.

Placement seeds and the port pins
---------------------------------

Three placement seeds (``global_placement -random_seed``, 1 being the flow's
default) on the same netlist and views showed how far a placement alone moves
the result, and what the port pins' spread costs. Holding the core and mesh port
nets to M6 and M7, the only layers they can use over a bank, gives the estimate
their real wire; packing the port pins from 0.384 to 0.256 um apart narrows the
core port from 300 to 200 um, and with it the span of the skid's and output
stage's 270-bit enables:

.. list-table::
   :header-rows: 1

   * - ports
     - seed 1 (ps)
     - seed 2 (ps)
     - seed 3 (ps)
   * - 0.384 um apart, nets free
     - -17.7
     - 1.0
     - -63.7
   * - 0.384 um apart, nets on M6 and M7
     - -45.6
     - 40.6
     - 10.2
   * - 0.256 um apart, nets on M6 and M7
     - 32.7
     - 41.3
     - 36.7

The flow keeps the last row. Its run with the default seed (RTL 0d0cc36)::

  worst slack max 32.69            (budget view)
  worst slack max 32.7             (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 55.8 ps
  vt_share: 6_detail.def: 51621 cells, SLVT 9318 (18.1%), LVT 3711, RVT 38592

The trial route of it is at -171.7 ps before and -91.7 ps (TNS -2.5 ns) after the
repair on its parasitics, with 6.0% of the die above what detailed routing can
fill (at most 119%).

Latest placement
----------------

The RTL of commit 90ef0b3 sends a core request with a decode and a few gates
behind the pins and no count in the skid, and the bank's abstract (bank flow
commit b3e8f2e) leaves its M6 supply pins out of its M6 obstruction. Placed with
the flow as it stands::

  worst slack max 51.91            (budget view)
  worst slack max 56.5             (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 51.9 ps
  vt_share: 6_detail.def: 51707 cells, SLVT 8871 (17.2%), LVT 4190, RVT 38646

The trial route is at -182.3 ps before and -101.2 ps (TNS -2.7 ns) after its
repair, with 6.2% of the die above what detailed routing can fill (at most 119%).
The drop estimate gives 2.39% on VDD and 2.41% on VSS at the clock gates, the
banks unchanged at 1.45% and 1.20%.

Trial detailed route and the bus layers
---------------------------------------

A trial detailed route of the placement of 90ef0b3 (``make -f flow/top.mk
top-droute-trial``, M2 to M7) left 224,820 violations after two rounds, 141,000
of them on M6 in the spine (106,171 shorts among them), and the router gave up::

  [WARNING DRT-9910] 224820 violations are left after 2 rounds; this layout does not close.

The same placement with every net free to choose its layers routed with no
violation, and with only the port nets held to M6 and M7 also with none. The
request, fill, snoop and configuration buses, held to M6 and M7 with all their
repeaters (about 12,600 nets), had filled the spine's M6, which the global
route's count did not show. The flow no longer holds them. Placed again without
that hold (RTL 90ef0b3)::

  worst slack max 42.31            (budget view)
  worst slack max 42.3             (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 55.9 ps
  vt_share: 6_detail.def: 51648 cells, SLVT 8506 (16.5%), LVT 1317, RVT 41825

On the trial global routes it is at -179.4 ps before and -12.3 ps (TNS -0.1 ns)
after the repair on their parasitics, against -101.2 ps with the hold, and the
trial detailed route ends with no violation.

Placement on the routed bank's views
------------------------------------

The bank's views from after its own tree and routing (bank flow commit 58c208a)
carry the bank's clock insertion, 225 ps at the shortest at SS. The timer then
captures at a bank's ``clk`` pin that much early, as the top's tree will drive it,
so the budget view takes it off the raised setup (103.7 ps instead of 328.6 ps).
Placed on those views (RTL 726227a)::

  worst slack max 61.92            (budget view)
  worst slack max 61.9             (the bank's own view)
  bank inputs due at 533.4 ps: 0 late, worst margin 64.5 ps
  vt_share: 6_detail.def: 51310 cells, SLVT 8073 (15.7%), LVT 6182, RVT 37055

The trial global route is at -207.3 ps before and -43.4 ps (TNS -5.3 ns) after
the repair on its parasitics, with 6.3% of the die above what detailed routing
can fill (at most 118%), and the trial detailed route ends with no violation.
The drop estimate gives 2.42% on VDD and 2.33% on VSS at the clock gates, and at
the banks 1.45% and 1.20%. The clock tree on this placement is in its own
record.

Grid drop
---------

``make -f flow/top.mk top-drop`` feeds each supply at its bump sources and
gives each bank 63 mW, the power of the bank's placed netlist at TT with 10%
activity (placed bank of commit 9cf83b6, read with the kit's TT views), with
M8 and M9 at 0.4 ohm a square. The analysis takes a bank's current at a single
point, so the figure at the banks is pessimistic. With M8 straps at a 25 um
pitch the worst bank point dropped 16.7 mV on VDD (2.65% of 0.63 V), over the
top's share of 2%. Halving the pitch helped most:

.. list-table::
   :header-rows: 1

   * - M8 pitch (um)
     - VDD at the banks
     - VSS at the banks
   * - 25
     - 2.65%
     - 2.04%
   * - 12.5
     - 1.68%
     - 1.17%
   * - 10
     - 1.45%
     - 1.20%
   * - 6.25
     - 1.07%
     - 0.97%

The grid now has M8 at 10 um. On the placement of 9904772 (547 mW in all) the
median cell sees 0.3% and the banks at most 1.45%; the worst points, 1.78% on
VDD and 2.39% on VSS, are the half stations' clock gates, each carrying the clock
power of 270 flops before any clock tree. On those of a2b7a7a and 0d0cc36 the
banks are the same and the clock gates reach 2.77% and 2.37%, and 2.61% and
2.36%.

What is still open
------------------

A trial global route of the first placement on the abstract (``make -f
flow/top.mk top-route-trial``) has no overflow, but 8% of the die asks for more
than detailed routing can fill, up to 162% in the M6 bands over the banks next
to the spine. On the global routes' parasitics the worst slack is -279.9 ps and
the TNS -144.2 ns. The failing ends are where the banks' buses meet in the
middle of the spine: the mesh output register (94 of the 500 worst ends), the
core-port output register and its skid (164), the half stations' arbitration
registers (89) and their queues (60). Long nets there take detours and M2, which
placement's estimate does not see. Each bank's 270-bit return bus and 317-bit
mesh bus runs to the middle of the spine, and bit i of every bank lies at the
same x, so up to four copies of each bit cross any point of the spine.

The same target then repairs on those parasitics, as the routing stage will,
without routing again. On the second placement this went from -400.4 ps (TNS
-157.3 ns) to -61.3 ps (-17.9 ns), the rest at the mesh output register (73 of
the 500 worst ends), the far banks' fill inputs (231) and the south half station
(79). On the last placement it went from -359.2 ps to -80.6 ps (TNS -32.2 ns).
Holding the banks' buses to M4 to M7 instead of M6 and M7, or halving the
spine's M6 straps, placed within 6 ps of the second placement's slack but left
-188.8 and -129.9 ps after the repair on global routes, so neither was kept.
The and-or trees of a2b7a7a (above) removed most of it; what is left for the
routing stage is the drop at the clock gates, which the clock tree should spread.

Not checked here: clock tree, hold at FF, scan shift timing, detailed routing, and
the drop with the sign-off's own power and extraction.
