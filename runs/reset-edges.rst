Reset taken at clock edges
==========================

The reset synchronizer ``l2_reset_sync`` cleared both of its flops asynchronously, so its
output fell as soon as ``rst_n`` fell, at no fixed time against ``clk``. The top passed that
output on as ``port_rst_n``, the synchronous reset of every port register, and the D inputs
of ``top_rst_n`` and of the eight ``bank_rst_n`` registers sampled it too. A fall late in a
cycle reached some of these D inputs before their setup time and others after it, so at one
edge ``core_rsp_valid`` or ``mesh_tx_valid`` could load 1 while their control fields took
reset, and any of them could go metastable. The top's constraints bounded only the latest
arrival of the fall, one period from the pin, not its spread. A simulation in which ``rst_n``
changes with the clock cannot show this, and the testbench's reset test lowers it 0.3 of a
period after a falling edge, so it went unseen.

Fix
---

Commit aa8af76 drops the asynchronous clear: the two flops sample ``rst_n`` at every rising
edge, both ways, and only the first sees the pin change between edges. ``port_rst_n``,
``top_rst_n`` and the bank reset registers all take the reset from the second flop, so every
register takes it at a rising edge, and the port registers all at the same one. When
``rst_n`` falls before edge e, the port registers are reset at edge e+2 (before, at edge e).
The release is unchanged: the synchronizer releases at the second edge after ``rst_n``
rises. The testbench expects the outputs low from the third edge after the fall, and its
mesh stop, after a fatal drop of the link, waits for ``mesh_tx_active`` to fall before it
watches for a rise; the first run without that change brought the link up on the L2's old
``mesh_tx_active`` and stalled (seed 3). The four-state check judges the outputs from the port
registers' first reset edge, the third in reset.

The synthesized bypass for ``test_mode`` is an OA222 with a consensus term, so the timer sees
an arc from ``rst_n`` to the port and reset registers in functional mode that cannot change
them. With ``rst_n``'s input delay taken from the mean clock arrival, as the other ports' are,
that arc read -667 ps at the top's clock tree stage, since the input delay carried the tree's
latency that the maximum delay leaves out. The input delay of ``rst_n`` is therefore 0 at the
ideal clock, and the maximum delay of one period bounds every path from the pin.

Check
-----

``make reset-edges`` runs the testbench's reset test on the RTL (seeds 1 to 3) under a monitor
of ``port_rst_n``, ``top_rst_n``, ``bank_rst_n`` and each bank's own reset register, and fails
on any change that does not fall on a rising edge of ``clk`` in functional mode, on fewer than
three resets asserted in functional mode, or on a failing testbench. The test lowers
``rst_n`` between edges with requests, fills and snoops in flight, four times in functional
mode. ``make reset-edges-case`` runs it on the old synchronizer (tests/cases)::

   FAIL  port_rst_n went to 0 at 855.557 ns, 0.712 ns after the last rising edge of clk
   FAIL  port_rst_n went to 0 at 3530.007 ns, 0.712 ns after the last rising edge of clk
   reset edges: 40 changes of the reset registers in functional mode, 5 of them off a rising edge

On aa8af76 each seed passes with 40 changes, none off a rising edge, and the testbench
passing. The sign-off's bench on the RTL passed 15 of 15 runs. The four-state check, with
``rst_n`` low for the first 8 edges and the mesh side raising ``mesh_rx_active`` one edge
after it saw ``mesh_tx_active``, reports::

   xcheck: reset released after edge 8
   xcheck: mesh_tx_active high after edge 78
   xcheck: mesh_rx_active raised after edge 79
   xcheck: core_req_ready high after edge 81
   xcheck: every control output known after reset

The synchronizer releases after edge 10, so ``mesh_tx_active`` rises 68 edges after it. The
documents gave edges 79 and 91, which the check had printed as the edge at which it raised
``mesh_rx_active`` and the first edge at which it looked at ``core_req_ready``, after its ten
credit pulses; it now reports the edges themselves.
