Top closure: clock balance, ECO and DRC
=======================================

The second routed top (``build/physical/purlin_l2``, 0 router markers) failed its partial
sign-off with setup -84.8 ps at SS on 97 endpoints, hold -31.5 ps at FF on 302, 96 slew
misses and four unbuffered ``scan_out`` ports, and the flat timing put the top's registers
63 ps ahead of the banks' (clock insertion spread 107 ps). This record follows the classes of
that failure to their causes and the fixes taken into the flow, with the attempts that were
dropped.

Where the setup went
--------------------

The sign-off's 97 setup misses fell in four classes, all at SS::

   51  u_bank7/req_credit -> u_core_in.skid_first[]      -84.8 ps (credit to the core port's skid)
   21  u_bankN/tx_data[], tx_addr[] -> u_mesh_tx.mesh_tx_flit[]
    7  mesh_rx_data[] -> u_mesh_rx.rx_data[]               -23.9 ps
    3  core_req_wdata[] -> u_core_in.bus[]

The worst path launches from bank 7's ``clk`` pin at 511.9 ps and is captured at the core
port's skid register at 628.7 ps (5% OCV included), with 15.7 ps of common path (the clock
port and the root buffer). The clock tree stage balanced the banks' mean register against
the top's on global routes, where the top's registers came to 782 ps. On the extracted layout
they are at 718 ps against the banks' 746 to 763 ps, so every path from a bank into the top
lost about 40 ps to skew before the 5% OCV on some 1,200 ps of unshared clock path. Two hold
buffers (81 ps) stand on the same path at the skid register's D pin, placed there at the clock
tree stage for the core port's short paths, where the setup still had room.

The flow and the sign-off read the banks' clock branch differently: the flow's extraction
puts bank 7's pin at 479.2 ps, the sign-off at 511.9 ps, on the same layout. The top's own
tree agrees within 3 ps. The branch is long M6 and M7 wire (repeaters 115 um apart); the
cause was not traced further.

Clock structure tried
---------------------

An H-tree on the spine's middle line (root at the first spine row above the clock pin, two
arms with a repeater halfway, a tap at each bank column, each tap splitting into a branch to
its two banks and one to the top's registers of that column, the top's trees built below the
taps and the clock gates) was built on the same placement. On global routes the taps came at
443 to 482 ps, since each tap is 345 um of wire from the root, and the top's registers at 970
to 984 ps, against 782 ps before: most of the top's 14,477 registers sit in the middle of the
spine (x = 283 to 656 um), and with the H-tree each of them is reached through a tap 115 um
away. The banks' registers then had to be delayed by 200 ps as well. The existing structure
(root at the spine row above the clock pin, the top's tree from the root, a branch of
repeaters along the spine to the four bank columns) was kept. Its branch reaches the columns
at 313 to 476 ps (global routes), and the common path of a bank-to-top path stays the clock
port and the root; a shorter branch would need the bank's own insertion (268 ps mean) to
shrink as well.

Whole run of the final layout
-----------------------------

``signoff run signoff/purlin_l2.toml -j 8 --record`` on the layout of ``make -f flow/top.mk
top-gds`` at ae8a148 (the routing stages rebuilt the second layout byte for byte; the ECO,
final and GDS stages ran on it), with the bank's signed-off views and GDS::

   SIGNOFF OPEN purlin_l2 (not signed off): 26 passed; open: ir, drc, slack

It passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, LVS, power (756.2 mW), corners, parasitics,
clocks, electrical, sdc, constrained, exceptions, levels and goals. The open checks:

* slack: setup -13.7 ps at SS on 10 of 34,697 endpoints, hold -1.0 ps at FF on one::

     -13.7  core_req_wdata[116] -> u_core_in.bus[493]
     -13.5  core_req_wdata[248] -> u_core_in.bus[625]
      -8.3  mesh_rx_data[2] -> u_mesh_rx.rx_data[2]
      -6.3  mesh_rx_op[0] -> u_mesh_rx.rx_op
      -5.7  u_bank7/req_credit -> u_core_in.skid_first[153]
      -1.0  (hold, FF) u_core_out.skid_beat[27] -> u_south.g_queue[3].u_queue.g_entry[2].stored[59]/SI

  Each is a long wire across a bank or along the spine, which the sign-off reads 20 to 30 ps
  slower than the flow's extraction that the ECO's repair aims from with 10 ps of margin.
* drc: only M4.W.3 (27,563) and M4.S.2 (200), all inside the bank copies (section below).
  The faults of the first layout in the middle of the spine (M4.S.2, M3.S.6, M6.S.2, V4.S.1-2-3)
  are gone.
* ir: 5.93% on VDD and 6.33% on VSS, as on the second layout (section below).

The figures are in runs/signoff.csv, written by the command.

Clock paths by class
--------------------

The worst path of each class was timed by the flow on its own extraction at SS, before the
ECO (second routed layout) and after it (``make -f flow/top.mk top-gds`` at ae8a148, whose
routing stages rebuilt the second layout byte for byte). Launch and capture are the clock
arrivals at the launching pin (a bank's ``clk`` pin, before the bank's own mean insertion of
268 ps, or a register) and at the capturing one. The common path is the clock reconvergence
pessimism divided by the 10% between the late and early derates.

.. list-table::
   :header-rows: 1

   * - class (path)
     - launch (ps)
     - capture (ps)
     - common path (ps)
     - slack before (ps)
     - slack after (ps)
   * - bank to spine middle (``u_bank7/req_credit`` to ``u_core_in.skid_first``)
     - 479.2 / 479.9
     - 626.5 / 705.4
     - 152 / 152
     - -56.0
     - +22.9
   * - spine middle to bank (``u_core_in.bus`` to ``u_bank2/req_wdata``)
     - 712.9 / 802.8
     - 405.7 / 425.5
     - 152 / 152
     - +586.2
     - +420.7
   * - port to register (``mesh_rx_data[4]`` to ``u_mesh_rx.rx_data[4]``)
     - 713.9 / 803.8 (reference register)
     - 633.8 / 712.4
     - 0 / 0
     - +21.3
     - +24.3

The common path stays the clock port and the root buffer: the ECO moves the balance, not the
structure. The spine-to-bank class had 420 ps to give, which is where the top's later clock
comes from.

Half-station queues beside their banks
--------------------------------------

Each bank's half-station queue (1,088 registers and clock gates) was held in a strip as wide as
its bank along the spine's edge, leaving the middle to the arbiters and the core port. The
placer treats a region as closed to all other cells, so the strips were sized for the queues
alone (6.2 um high at a density of 0.3). Placement then read -826.8 ps (against -192.5 ps),
detailed placement +47.7 ps (against +92.9 ps), and global routing found 13% of the die over
capacity, up to 510% at the middle of the spine's north edge, against 135% before: the eight
queues' 271-bit outputs now converge on the 4:1 arbiters in the middle, where before the
banks' return buses spread along the spine into queues that were already there. The regions
were dropped; the middle stays crowded but routes (0 router markers in an hour).

ECO stage
---------

``flow/top/eco.tcl`` (stage ``9_eco``, between routing and the final stage) works on the routed
database:

* it extracts the layout and measures the mean clock arrival of the top's registers and of
  each bank's registers (pin arrival and the view's mean insertion);
* it delays the top's registers by buffers behind the root until their mean is no earlier
  than the banks' mean plus 30 ps, the amount by which the sign-off reads the branch later,
  and delays a bank column that comes early against the latest one;
* it puts a buffer between each output port and the bank pin that drove it straight
  (``scan_out[0]``, ``[1]``, ``[3]``, ``[19]``);
* it repairs the slews of the scan enable tree with its case analysis lifted, since the
  modes hold ``scan_en`` constant, which hides these nets from every repair while the sign-off
  judges them;
* it legalizes the new and resized cells alone, routes the changed nets, reads the
  constraints again so that the port budgets count from the new mean arrival, and repairs
  setup, hold and slews on extracted parasitics in rounds that route again and are undone
  where they lose.

The constraints are read again because they place the port budgets at the mean arrival that
they find when read: read before the rebalance, they put every input 66 ps early, and the
first ECO's repair reported +5.7 ps where the sign-off found -30.0 ps on the mesh inputs.

.. list-table::
   :header-rows: 1

   * - run
     - top delay buffers
     - flow setup (ps)
     - flow hold (ps)
     - sign-off setup SS (ps)
     - sign-off hold FF (ps)
     - slew misses SS
   * - second routed top, before
     - 
     - -56.0
     - -16.0
     - -84.8 (97)
     - -31.5 (302)
     - 96
   * - ECO 1: balance to the flow's reading, margins 5 ps, 3 rounds
     - 3
     - +5.7
     - +5.0
     - -30.0 (25)
     - -6.0 (7)
     - 89
   * - ECO 3: allowance of 30 ps, budgets read again, scan enable slews, margins 10 and 15 ps
     - 4
     - -1.6
     - +3.8
     - 
     - 
     - 
   * - ECO 4: as ECO 3, 8 rounds
     - 4
     - -1.8
     - +5.8
     - -24.7 (17)
     - -1.4 (4)
     - 0
   * - ECO 5: as ECO 4, the banks' inputs held to their earliest budget at FF
     - 4
     - -9.8
     - -1.9
     - 
     - 
     - 
   * - final: as ECO 5, 11 bank outputs buffered at the pin, 20 hold cells shrunk on late paths
     - 4
     - -0.04
     - +3.7
     - -13.7 (10)
     - -1.0 (1)
     - 0

After ECO 4 the sign-off's setup misses were the mesh inputs (``mesh_rx_data`` to
``u_mesh_rx.rx_data``, -24.7 ps on 17 endpoints) and the bank 7 credit (-7.0 ps). On the mesh
input two HB3 delay cells stood at the register (237 ps at SS), placed at the clock tree stage,
while the same input kept 94 ps of hold at FF; hold repair never takes padding back. The final
stage therefore shrinks each hold cell on a late path to the smallest delay cell where hold
keeps its margin. Taking such cells out with their nets merged was tried first and left
shorts that the ECO's detailed route could not mend, so the extraction refused the layout.
ECO 5 holds the banks' functional inputs at FF no earlier than 20 ps after the mean clock
arrival, the budget that the bank was signed off with, through a view whose hold arcs are
raised to it (``scripts/budget_view --input-earliest``), since the flat timing had found 310
inputs early at FF.

A trial had the repairs foretell the sign-off's reading with the router's own sign-off aim
(in ``tools/layout``): on the same layout it read -603.6 ps setup on 14,066 endpoints, since it
prices data 15% late wherever clock gates stand, and was dropped.

Flat timing after the ECO
-------------------------

``make flat-timing`` on the final layout (ae8a148) and the signed-off bank, both with the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - second layout
     - ECO 4 (scratch)
     - final
   * - setup at SS, func
     - -55.2 ps (149)
     - -33.0 ps (12)
     - -30.3 ps (6)
   * - hold, worst of SS and FF
     - -16.0 ps
     - -1.3 ps (1)
     - -2.3 ps (9, at SS)
   * - bank outputs late at SS
     - 77 (56.6 ps)
     - 34 (46.7 ps)
     - 24 (14.8 ps)
   * - bank inputs early at FF
     - 1,245
     - 310 (19.4 ps)
     - 34 (9.2 ps)
   * - registers further than 44.45 ps from the mean
     - 11,334 (spread 107.0 ps)
     - 0 (55.4 ps)
     - 0 (55.0 ps SS, 58.8 ps FF)

The setup misses left are six mesh outputs (``mesh_tx_addr[18]`` -30.3 ps, ``mesh_tx_data``),
whose 445 ps budget the flat run counts from the mean of all registers of both levels
(739.7 ps), 16 ps ahead of the top's own mean, where the top's sign-off counts it from. The
hold misses are core and mesh inputs at SS by 2.3 ps at most. The clock spread now meets its
bound at both corners.

Hold cells
----------

The ECO's hold margin of 15 ps and the banks' earliest inputs at FF brought the top from 5,332
hold cells (second layout) to 7,582: 4,562 on scan inputs, 977 on registers written from input
ports, 828 from bank outputs, 634 between registers, 414 at bank inputs and 167 mixed
(``make -f flow/flow.mk top-hold-cells``). The scan inputs take most, as in the bank, and the
chain order by clock tree node that the hold-cells record tried on the bank has not been taken
into the top.

DRC: M4.W.3 and M4.S.2 inside the banks
---------------------------------------

The first top run found 27,355 markers of M4.W.3 (an M4 shape 0.096 um tall). Each is the M4
pad (0.216 x 0.096 um) of a V4 via that drops from the bank's M5 straps onto an SRAM's M4
supply pin, in the bank's own GDS, so all of them lie inside the eight bank copies. The kit
has no layout of the SRAM macros and the bank's GDS leaves their cells empty. At the bank
level the sign-off reads those cells as black boxes with their LEF pins, and each pad merges
with its pin; the bank passed DRC. At the top it reads the same cells, nested in the bank's
GDS, as empty, so every pad stands alone.

Three ways were tried:

* Naming the SRAMs' LEF and Liberty in the top's sign-off configuration changed nothing: the
  run on the second routed layout (``top.r2b``) found 27,563 markers of M4.W.3 and 200 of M4.S.2,
  all inside bank copies (M4.S.2 at x = 441.22 um, bank 1, between bank wire ends and the SRAM
  pin column), and noted that the SRAMs are not placed at this level. The entries were taken out.
* Drawing each SRAM's LEF pins into its empty cell in the top's GDS merge removed M4.W.3 from
  a 12 x 12 um clip at three marker places (440 markers to none, the kit's deck run on the
  clip), but raised M4.S.2 from 10 to 34 there: the LEF's own pins stand 24 nm apart, which
  the bank-level run does not judge inside pin boxes. The merge was left as it was.
* The bank's own GDS cannot carry the pins without a new bank sign-off, and the pins alone
  would break M4.S.2 the same way.

The markers are therefore kept in the pending list as a limit of the sign-off command at a
level above a hardened block with black-box macros. The bank's own whole run, which judges
every shape of these places with the pins in, stands in for them.

The same run passed LVS (7 of 7 items), routing (6 of 6), clocks (10 of 10) and macros, and
found 826,425 markers in the 17 rules that stock blocks also break, which are not judged.

IR drop
-------

The same run failed the top's static drop: 5.93% on VDD (41.5 mV at bank 6) and 6.33% on VSS
(44.3 mV at bank 3) against 2%, at 0.756 W. Every standard cell of the top sees under 1 mV;
the drop is at the banks. The sign-off gives each bank its own run's 92.8 mW and draws it at
the middle of each of the bank's M6 supply pins: the largest currents, 11 to 12 mA, flow from
the pins at the bank's centre line (x = 118.368 um for bank 0) up to the top's M7 straps, and
the drop builds on the way to the bumps through M8 and M9, which the sign-off prices at
0.4 ohm a square. The grid was sized with the flow's own analysis at 63 mW a bank, spread
over the banks. Wider M8 and M9 straps over the banks (M9 is 2 um wide at a 25 um pitch)
change the grid stage and so the whole top layout; that was not done in this round.
