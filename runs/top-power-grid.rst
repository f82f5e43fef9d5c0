Top power grid and static drop
==============================

The whole sign-off of the top at ae8a148 read a static drop of 5.93% on VDD and 6.33% on
VSS against the top's share of 2.0%, worst at the middle of bank 6 and bank 3::

    FAIL  drop/VDD  5.9271 % (at most 2), 41.5 mV at u_bank6 (578.016, 352.56)
    FAIL  drop/VSS  6.329 % (at most 2), 44.3 mV at u_bank3 (807.84, 97.68)

Cause
-----

The sign-off's analysis puts each bank's current at the middle of each of the bank's 24 M6
supply pins. Each bank's 92.8 mW therefore enters the top's grid at 12 points a net, about 11 mA a point, all on the bank's vertical centre line.
Its current report shows this at once: the largest currents, 9 to 12 mA, run along M6 from
x = 118.368 um (the centre of banks 0 and 4) to the nearest M7 strap 1 um away, and up that
M7 strap to the nearest M8 strap, 2 to 5 um away. At the sign-off's sheet resistances (M6
0.38, M7 to M9 0.401 ohm a square, V6 and V7 8.2 ohm a cut) each um of 0.544 um M6 or M7
costs 0.7 ohm, about 8 mV at 11 mA, so most of the drop lies within a few um of these points.
Banks 1, 2 and 3, whose centres lie 2 to 2.7 um from an M7 strap, read 40 mV; banks 0 and 4,
1 um from one, read 28 mV.

The bank's own grid draws its current along the whole length of each M6 pin, through its
M5 straps at a 2.7 um pitch. The router's own analysis does the same: it spreads an
instance's current over the nodes of its supply pins.

Grid trials
-----------

Each grid was built from the same floorplan and judged in two ways, with only the banks'
power (8 x 92.79 mW at 0.7 V) and the sign-off's sheet and cut resistances: the router's
analysis, which spreads each bank's current over its pins, and the same analysis with each
bank pin cut down to a 0.544 um square at its midpoint and the straps redrawn as top-level
wires, which puts the current where the sign-off puts it. The second reading came within
0.3 and 0.6 points of the sign-off's on the old grid.

=========================================================  ===============  ==============
Grid (M8 and M9 straps 2 um wide, pitch of a VDD-VSS pair)  spread over pins  at midpoints
=========================================================  ===============  ==============
M8 10 um, M9 25 um (ae8a148)                                1.88% / 1.55%     6.17% / 6.92%
M8 10 um, M9 6.25 um                                        0.77% / 0.92%     5.54% / 5.85%
M8 6.25 um, M9 12.5 um                                      0.80% / 1.07%     5.34% / 5.59%
M8 6.25 um, M9 6.25 um (kept)                               0.60% / 0.73%     4.76% / 4.93%
same, plus an M7 pair at each bank's centre and M8 pairs    0.66% / 1.23%     4.65% / 4.59%
over the bank's M6 pairs (macro grids)
M8 20 um, M9 25 um (the drop check's failing case)          2.95% / 2.24%
=========================================================  ===============  ==============

Figures are VDD / VSS. The rules cap M8 and M9 at 2 um, 1 um apart, so a 6.25 um pair pitch
(1.125 um apart) is near the densest grid: each net covers a third of each layer. The trial
with an M7 pair at each bank's centre moved the M7 straps over the banks under 304 port pins
and read no better at the midpoints, since the current of 12 points on one line must still
spread through M8 and M9, at about 1.2 ohm a square for each net, to bump columns some 25 um
away: about 0.6 ohm for each 22 mA pair of points, or 13 mV (1.8%), before any local drop.
No grid tried comes near 2% at the midpoints.

Fix
---

The grid stage now draws M8 and M9 straps at a 6.25 um pitch (settings of the top's flow).
The bump sources in the sign-off configuration were generated again from the new grid: each
16 um pad now covers two or three straps of its net, 1,485 VDD and 1,296 VSS source points.

``make top-drop`` (run by ``make signoff``) checks the routed top with the router's analysis:
every layer and cut at the sign-off's resistance, each bank at its signed-off power of
92.8 mW, the top's own cells at 10% activity, and the bump sources at 0.7 V. It fails above
2.0% on either net. On the trial grid with M8 at a 20 um pitch it failed at 2.945% and
2.236%.

Because the sign-off draws each bank's current at its pins' midpoints, which no grid tried
could feed within 2%, the top's ``ir`` row in ``signoff/pending`` starts with
'tool:', and this check stands in for it.

Fewer cuts
----------

The 6.25 um grid first took the densest via arrays that the cut pitch allows where its straps
cross: 20,953 V8 arrays of 306 cuts and 12,178 V7 arrays of 182 cuts, 6.4 and 2.2 million cuts
over the die, against about 0.5 million before. The top's whole sign-off run at 141ae46 then
read only 100 of the 856 windows of its DRC in 67 minutes (run record "Top rebuilt at a
placement density of 0.45, with strong output drivers"), since each window is read flat and
every cut is a shape to the deck.

The grid stage now gives the M8 to M9 crossings arrays at a 0.5 um cut pitch (16 cuts) and
the M7 to M8 crossings arrays at 0.312 um (14 cuts); the M6 to M7 arrays keep their 0.078 um
pitch. That is 335,248 V8 and 170,492 V7 cuts, a seventeenth of the count. In a scratch build
of the whole top on this grid, ``drop.tcl`` read 0.720% on VDD and 0.871% on VSS at the grid
stage (0.605% and 0.734% with the dense arrays), detailed routing ended with 0 markers, and the
ECO stage with setup +13.1 ps and hold +6.2 ps on the flow's extraction. The flow took it in
at ffd6ccf; the figures of the routed top on it are in the run record "Top rebuilt with fewer
grid cuts and a finer clock balance".
