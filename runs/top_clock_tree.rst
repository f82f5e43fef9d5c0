Top clock tree, first trials
============================

The clock tree stage of the top (``make -f flow/top.mk top-cts``, script
``flow/top/cts.tcl``) builds the tree on the placed top with a skew limit of 30 ps,
times the port budgets from the tree's mean arrival, repairs setup at SS and
hold at SS and FF, and legalizes. It is not part of ``place-top``, because it
needs the bank's views from after the bank's own clock tree, and none exist yet.

On the bank's placed views (bank flow commit b3e8f2e) the bank's ``clk`` pin is
the whole unbuffered clock net of the bank, 1,427 fF, and carries no insertion
delay. Built on those (RTL 90ef0b3), the tree reached 14,485 sinks at 1,034 to
1,235 ps, 30 levels deep, with slews of 1,229 ps on the nets into the banks::

  [INFO CTS-0901]  Latency 1034.0 - 1234.7 ps, skew 200.7 ps, largest slew at a register 1228.8 ps

To see how the stage treats a bank with a tree of its own, a scratch copy of the
bank's SS and FF views was given a ``clk`` pin of 4 fF and a clock tree path of
250 ps (SS) and 120 ps (FF). The tree builder then drove every bank ``clk`` pin
250 ps ahead of the top's registers, as the bank's insertion delay asks::

  [INFO CTS-0901]  Latency 411.8 - 661.8 ps, skew 250.0 ps, largest slew at a register 45.0 ps
  [WARNING CTS-0912] The tree of clk has a skew of 18.7 ps, and routing may add 43.9 ps.

The timing after that trial is left unreported: in the scratch views the bank's
arcs still start at its pin, without the insertion delay that a view written
after the bank's tree contains, so every path into and out of a bank was off by
250 ps (hold -208 ps and setup -193 ps, all at bank pins and the half stations'
queues).

On the routed bank's views
--------------------------

The bank's views written after its own tree and routing (bank flow commit
58c208a) have a ``clk`` pin of 6 fF and clock tree paths of 225 ps (shortest) to
398 ps (longest) at SS. The top placed on them (RTL 726227a) met with 61.9 ps to
spare; the tree built on that placement (``make -f flow/top.mk top-cts``)::

  [INFO CTS-0901]  Latency 420.1 - 844.3 ps, skew 424.2 ps, largest slew at a register 44.6 ps
  [WARNING CTS-0912] The tree of clk has a skew of 23.1 ps, and routing may add 57.6 ps.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11255 buffers
  worst slack max -137.13
  worst slack min -58.59
  tns max -61594.34

The banks' ``clk`` pins are driven at about 350 ps and the top's registers at up
to 886 ps, so the tree itself is balanced but late. With the port budgets counted
from that mean arrival, the worst setup paths run from ``scan_in`` ports straight
to the banks' ``scan_in`` pins, which the banks capture 300 ps ahead of the top's
registers. The hold repair at SS and FF stopped at its buffer limit, leaving the
half stations' queue entries (from the banks' return pins), the request skid
(from the core port) and the mesh receive register (from the mesh port) short
by up to 59 ps. The same run with the tree builder's default options reached
376 to 783 ps, -111.1 ps of setup and -30.8 ps of hold, and a skew limit of
60 ps with clusters of 30 sinks 437 to 849 ps, -120.9 and -73.6 ps. The stage
is therefore not yet part of the flow's placement target, and these runs decide
nothing beyond what is open.

Open: the tree's latency of about 800 ps at the top's registers, most of it
ahead of the banks' pins, which sets how much OCV the hold paths at the port and
bank boundaries carry; the scan inputs that go straight to the banks' pins;
and hold repair within its buffer limit.

Why the top's registers were late
---------------------------------

With the banks' ``clk`` pins as sinks, the tree builder balances the top's registers
against each pin plus the bank's longest insertion (``max_clock_tree_path``), not its
mean, and reaches the pins through five or six levels. The pins therefore came no earlier
than about 365 ps and the top's registers sat at least a whole longest insertion after
them, so the banks' registers ran ahead of the top's (by about 200 ps in the first trial,
pins at 350 ps and a mean insertion of about 310 ps against a mean top register of 874 ps). Taking the banks off the tree showed
what the top's own tree costs (views of 20:16, an intermediate of the bank's rework, which
is also why the figures of this section differ a little from the run below)::

  banks as sinks, -max_skew 30:    banks 500 to 510 ps, top registers 865 to 882 ps
  banks as sinks, -max_skew 120:   banks 365 to 421 ps, top registers 749 to 781 ps
  banks off the tree:              top registers 510 to 524 ps, 10 levels
  banks off, gates cloned:         top registers 468 to 479 ps, 8 levels

The rest of the top's latency has two causes. A half station's queue entry has one clock
gate for 270 flops spread along the whole port, and its subtree took five levels behind the
gate; the tree builder may now clone the gates (205 copies), which saves 40 ps and two
levels. The root sees the clock port's 190 um of wire up the channel between banks 1 and 2,
where no row stands, so the port and the root buffer take about 170 ps before any branch.

The far banks' pins stand 345 um from the root. Their branch, a trunk beside the root,
repeaters at most 115 um apart along the spine's middle on M6 and M7 and a buffer per bank
column, reaches them at about 525 ps on global routes, and with the bank's mean insertion
of some 270 ps their registers at about 800 ps. That sets the top's registers: the top is
delayed behind its root until it meets them, and the near columns are delayed behind their
column buffers. Placement estimates had put the top's registers 85 ps earlier against the
banks than global routes do, so the balance is taken on global routes, after the tree and
again after the setup repair, which moves the far columns by up to 38 ps.

Balanced tree
-------------

The stage now builds the top's tree with the banks off it, adds the bank branch, and
balances every bank's mean register (pin arrival plus the middle of the view's shortest and
longest clock tree path at the pin's slew) to the top's mean register within 15 ps.
The budget view takes the same mean insertion. On the views of 21:37 (bank flow commit
c5489fe) and the top placed from the working tree's RTL::

  clock balance 0: top registers 521.7 ps, bank registers 806.9 659.0 623.0 798.7 806.9 659.2 623.0 798.6
  clock balance: top registers 782.3 ps, bank registers 776.6 774.0 770.8 776.8 776.6 773.6 770.9 776.8
  worst slack max -78.08
  worst slack min -47.25
  tns max -5604.99
  vt_share: 7_cts.def: 63748 cells, SLVT 14732 (23.1%), LVT 11491, RVT 37525, SRAM 0

.. list-table::
   :header-rows: 1

   * - run
     - bank pins (ps)
     - top registers (ps)
     - bank registers against the top's
     - WNS (ps)
     - hold (ps)
     - hold cells
   * - first trial, banks as sinks (placement)
     - about 350
     - 420 to 886
     - about 200 ps early
     - -137.1
     - -58.6
     - 11,255 (limit)
   * - banks on their own branch (global routes)
     - 488 to 495
     - 782 (mean)
     - within 12 ps
     - -78.1
     - -47.3
     - 3,395 (cap of 6%)

Hold repair may use the HB delay cells now. It is capped at 6% more cells at this stage,
because more hold cells crowded the spine past what detailed routing could close (a run
with 13,800 of them began detailed routing at 291,000 violations and was stopped; with a
cap of 10%, 6,023 cells, the same WNS and hold, it still stalled near 4,000). The
paths from the scan inputs into the banks' scan pins are no longer among the twenty worst of
the stage's report, now that the banks are balanced and the budget view counts from the
bank's mean insertion.

What is still open: the latency itself, set by the far banks' branch and the root's port
wire (rows for a root buffer beside the clock pin would save about 75 ps); hold at the
stage's end, which the routing stage's repairs take on; and the setup paths between the far
banks and the middle of the spine (mesh transmit flit, request bus, fill data), which carry
the on-chip variation of some 1,500 ps of clock paths that share only the root.

