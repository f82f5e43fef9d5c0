Equivalence of the netlists with the RTL
========================================

The synthesized ``l2_bank`` netlist of commit 6440e0f (``LINE_BUFFERS`` = 1) was proved
equal to its RTL with ``make equivalence`` in a clean export of that commit, in 19 s on four
threads. The reference is the RTL as read by synthesis, without the scan outputs, which are
taken off a copy of the netlist too. The 14 SRAM macros are compared at their pins, scan
enable is held at 0 and the run starts from four clocks of reset. The log excerpt is in
``tools/logs/``.

::

   No difference was found.
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... inputs held at
   constants: scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0; ...
   golden_x: dont_care (an x in the golden may be any value); ... boxes, compared at their
   pins alone: 14

The first attempt, on the netlist of commit 5950429, required the netlist to agree with the
RTL for every value of the RTL's unknown bits. It had found no answer after 13 minutes and
was stopped. The reference holds unknown bits wherever the RTL reads past the end of an
array whose depth is no power of two (the request queue of six entries, the return queue
and the victim choice of three); the netlist takes some value there, and no single value
agrees with every one the RTL allows. The job now lets an unknown bit of the RTL take any
value, which is what such a read means.

==========================  ================  =====================  ===========
Netlist                     Unknown RTL bits  Verdict                Time
==========================  ================  =====================  ===========
5950429, synthesized        every value       none (stopped)         over 13 min
6440e0f, synthesized        any value         EQUIVALENT (exit 0)    19 s
6440e0f, global placement   any value         REJECTED (exit 3)      2 s
6440e0f, scan stitched      any value         EQUIVALENT (exit 0)    2 s
==========================  ================  =====================  ===========

The placed netlists come from the physical flow in the same export (global placement,
then scan stitching by location). Right after global placement the scan inputs of the
swapped flops are still open, and the checker refuses an open input that it must compare::

   Verdict: REJECTED (exit 3): candidate-undriven-net in/netlist.v:127872: instance
   u_control.pending_row[1][0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), open pin SI has no source

The stitched netlist of the same placement is proved equal, so CI proves that one.

Top level
---------

The synthesized ``purlin_l2`` netlist of commit a2b7a7a was proved equal to its RTL with
``make equivalence-top`` in a clean export of that commit, in 10 s, with the eight banks black
boxes compared at their pins and the same job settings as the bank's::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... inputs held at
   constants: scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0; ...

The bank's synthesized netlist of the same export was proved again (EQUIVALENT).

Unchecked
---------

The registers were proved as free registers in mode replace, not paired one to one. Scan
shift is not compared, since the chains are stitched in layout and the scan outputs are
left out; the physical flow's own scan checks cover them.
