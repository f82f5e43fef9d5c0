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

Open: the top's tree latency of about 660 ps at its own registers, 14 levels,
is to be looked at on the bank's real views, together with the depth behind the
half stations' clock gates (the builder reports the gates 242 ps ahead of the
last register).
