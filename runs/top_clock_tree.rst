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
