Mutants of the top
==================

The top's draw of 30 mutants over all modules caught 25 in the CI run on a clean clone of
commit 390029f, one short of the specification's 85%. The five survivors were 9 (a stray
fill's match in the miss queue), 13 (victim exclusion), 19 (the CompAck arbiter's
rotation), 21 (the clock-gate enable of an invalidate queue entry) and 26 (the clock-gate
enable of a snoop buffer beat). The draw is fixed, and neither it nor the design was changed.
Two testbench cases were added instead, each from a rule of the interface specification.

Invalidations queued in the top
-------------------------------

Mutant 21 holds the clock gate of entry 1 of bank 1's invalidate queue open, so the entry
reloads the bank's ``inv_line`` at every edge. A line that waits in that entry is then
overwritten by the next line the bank sends, and ``core_inv`` shows the second line twice
and the first never. A monitor on a debug build of the snoop, random and dirty-miss runs never
saw two of bank 1's lines queued at once, because the banks' invalidations reached the top
a cycle apart and each left at once.

The snoop run now has bank 1 give up a line by SnpInvalid while the seven other banks give
up the victims of misses, with bank 1's own miss last. Bank 1's first line then waits
behind the other banks' in the round-robin while its second arrives. Twelve rounds sweep
the snoop's lead by 0 to 5 edges, and a lone SnpInvalid at round 6 moves the first line to
the queue's other entry. On the mutant::

   BENCH FAIL edge 7540: core_inv for line 04d567c0529 (bank 1 set 37), which this L2 does
   not hold

Stray fill flits
----------------

Mutant 9 holds ``read_pending`` of bank 1 at 1, so the top takes every FILL flit that names
bank 1's line buffer for a fill in flight. A whole stray fill is then forwarded to the bank,
which ignores it, and nothing shows. A lone stray first flit, which the specification also
drops, makes the top wait for the fill's second flit and hold every WbAck behind it. The
configuration run now evicts a dirty line, sends a lone first flit naming each bank's idle
line buffer, and reads the line again while the home holds its WbAck back for 150 edges.
The READ must be answered within 1,000 edges. On the mutant::

   BENCH FAIL edge 5934: READ of line 2b9e2205dd2 (bank 2 set 58) not answered 1000 edges
   after it was issued, though its WbAck is due within 160

Both cases pass on the RTL. The twelve runs took 19.1 s together in the bench check before
and 19.1 to 22.0 s after, on a loaded machine.

Result
------

``signoff run signoff/purlin_l2.toml -j 3 --only mutants`` on commit a4d7c36 took 1,090 s:

=========================  =================================  ======================================
Draw                       Before                             After (a4d7c36)
=========================  =================================  ======================================
all modules, 85% needed    25 of 30 (83.3%), CI at 390029f    28 of 30 (93.3%)
control, 70% needed        18 of 20 (90%), sign-off dde6f6f   18 of 20 (90%)
=========================  =================================  ======================================

In this run mutant 26 and mutant 23 were proved to change no output and were replaced by
30 and 31, both caught. In earlier runs the proof of 26 did not finish within its time and
26 counted as a survivor; the draw then gives 27 of 30 (90%), which still passes. The
check reports one failure besides, the row ``purlin_l2:mutants:all`` of the pending list,
under which nothing fails any more. The bank's draw was run again on the same commit and
still passes (see below).

Survivors not shown at the ports
--------------------------------

=======  ===================================================  =========================================
Mutant   Change                                               Why the ports cannot show it
=======  ===================================================  =========================================
13       bank 1's victim choice takes way 1 as excluded        Ways are excluded only for another line
         whenever way 0 is                                     buffer's miss in the same set. With one
                                                               line buffer per bank, a new miss that
                                                               finds the buffer busy cannot allocate and
                                                               waits, and a replay does not exclude its
                                                               own buffer, so no chosen victim changes.
19       the CompAck arbiter always counts bank 1 as after     Only the order in which CompAcks of
         the bank last served                                  different banks leave changes, and the
                                                               interface specification leaves every order
                                                               between banks free. A bank owes at most
                                                               one CompAck, so no bank starves.
26       bank 3's snoop buffer loads beat 1 at the beat-0      Beat 1 is always written one slot later,
         write too                                             before the snoop's response is requested,
                                                               so the register holds beat 1 whenever it
                                                               is read. The proof found it equivalent.
=======  ===================================================  =========================================

The control draw's survivors are 103 (the probe result takes bank 6's masks at every edge,
which the bank holds between answers) and 105 (bank 1 clears its wait for a line buffer
outside reset, which only adds lookups).

Bank's draw
-----------

``signoff run signoff/l2_bank.toml -j 3 --only mutants`` on the same commit took 359 s and
passes: 29 of 30 over all modules (96.7%, two others proved equivalent and one set aside by the
check's rule), and 19 of 20 in control logic (95%). Its survivors are 27 (one syndrome bit of
the way-4 tag decoder stuck at 1) and 96 (the reset term of one set's pseudo-LRU clock gate).
