First synthesis of both levels
==============================

Both levels were synthesized from commit 5950429 with ``make synth`` in a clean export of
that commit, at the slow corner with RVT and LVT cells and four threads. The bank was read
with its 14 SRAM macros as Liberty cells, and the top with ``l2_bank`` as a black box. The
slack is synthesis's own estimate of the layout (wires, clock tree and port buffers), which
rests on the typical-only SRAM views, so it is an estimate.

Results
-------

==========  ======  =========  ===========  ===========  ==========
Level       Cells   Registers  Area (um2)   Slack (ps)   Estimate
==========  ======  =========  ===========  ===========  ==========
l2_bank     30,001  8,658      20,331       +3           25,000
purlin_l2   29,649  14,046     5,825        +3           17,000
==========  ======  =========  ===========  ===========  ==========

The bank's count holds its 14 macros (15,418 um2 of its area); its standard cells number
29,987. The top's count is of its own cells, without the eight banks. No cell is SLVT
(``scripts/vt_share``: 0.0% at both levels). The script was seen to fail on a copy of a
bank netlist with every cell renamed to its SLVT twin (100.0%, exit 1).

::

   Note: [FLOW-040] 30001 cells, 8658 of them registers, area 20331.0; the clock of 889 ps is
   met with 3 ps to spare, by an estimate of the layout
   Note: [FLOW-040] 29649 cells, 14046 of them registers, area 5824.9; the clock of 889 ps is
   met with 3 ps to spare, by an estimate of the layout

What drives the counts
----------------------

Both levels are far above their estimates, and flops drive both. Every flop is a
``DFFHQN``, whose only output is inverted, and the registers keep their true values for
the equivalence check, so about one inverter stands beside every second flop (4,084
``INVx1`` in the bank). The bank's flops, from the register record:

=======================  ======
Unit                     Flops
=======================  ======
request queue            2,083
pipeline control         1,713
line buffers (two)       1,616
return queue             1,095
data path                580
snoop buffer             520
PLRU state               448
mesh output              318
port registers           285
=======================  ======

At the top, the two half stations hold 9,264 of the 14,046 flops. The plan counted about
6,500 flops for three-entry half-station queues; the queues now hold four entries each, so
that one bank streams a beat per cycle across the credit loop. The core port holds 1,619
flops, the mesh port 1,950 and the invalidation path 715.

Hold buffers are not in these counts. They are estimated under `Line buffers`_ below.

Unchecked
---------

No layout was made from these netlists for this record, so the slack is not measured
after placement, and the hold buffers below are estimated.

Line buffers
------------

The bank was synthesized at each accepted ``LINE_BUFFERS`` value with a synthesis-time
override (``make synth-bank BANK_PARAMETERS=LINE_BUFFERS=N``), from the same commit.
Hold buffers are estimated, since no bank has been through clock tree synthesis at the
fast corner yet: one for every four flops (scan shift paths, flop to flop) and one for
every three of the 1,656 SRAM input pins (about 550), which the early SRAM clock does not
cover. The estimate is to be replaced by the routed bank's count.

==============  ======  =========  ===========  ============  ==========
LINE_BUFFERS    Cells   Registers  Slack (ps)   Hold buffers  Total
==============  ======  =========  ===========  ============  ==========
1               27,201  7,738      +6           2,486         29,687
2               30,001  8,658      +3           2,716         32,717
3               32,417  9,578      +5           2,946         35,363
==============  ======  =========  ===========  ============  ==========

Each line buffer costs about 920 flops and 2,600 to 2,800 cells. ``LINE_BUFFERS`` = 1
brings a bank nearest 25,000 cells, still about 19% over it; no value in the accepted range
reaches the estimate, for the reasons above.
