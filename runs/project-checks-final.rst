Project checks on the routed bank
=================================

This record holds the last runs of the project's own checks before the top was routed. The
bank is routed, extracted and streamed (its ``6_final`` of 21:36 on 20 December 2026, flow of
commit c5489fe). The top has reached its clock tree stage only (``7_cts`` of 21:48, flow of
commit d049214, which balances each bank's clock branch on global routes), so every figure of
the top rests on parasitics that the check estimates from its placement, and the checks that
need the routed top could not pass. The checks are those of commit bd424e1. The make targets
named below ran one after another from 22:14 to 22:17, the flat timing on three threads, and
together they are the run project-checks-final in the table of runs. A run of 21:24 on the
bank of 78a5c25 and the top's tree before d049214 is kept for comparison.

Flat timing across both levels
------------------------------

``make -f scripts/checks.mk flat-timing`` links the top's netlist over the bank's, reads the
bank's extracted SPEF into each of the eight copies and the top's estimate, and propagates the
clock through the top's tree into every copy's tree. Each corner and mode is a session of its
own, about 30 seconds each.

=========  =====  ==============  ==========  =============  ==========
Corner     Mode   Setup WNS (ps)  Setup ends  Hold WNS (ps)  Hold ends
=========  =====  ==============  ==========  =============  ==========
SS         func   -68.5           117         -46.7          252
SS         shift  7362.5          0           -46.7          252
FF         func   172.7           0           -27.5          523
FF         shift  7600.2          0           -27.5          523
=========  =====  ==============  ==========  =============  ==========

The same sessions hold every port of every copy to its budget. At SS in func, 88 of the
10,844 timed ports are late, the worst ``u_bank1/tx_data[132]`` by 38.1 ps, then
``u_bank1/tx_data[104]`` (35.1 ps), ``u_bank2/tx_data[132]`` (32.0 ps) and
``u_bank1/rsp_id[6]`` (30.0 ps). No port is late in the other three sessions. The earliest
arrival of each functional input, taken at the top's cell that drives the pin, must be 20 ps
after the mean clock arrival, and that of ``scan_in`` at the mean. 1,146 inputs are too early
at SS and 1,235 at FF, the worst ``u_bank1/req_wdata[225]``::

  bank inputs: 1235 earlier than 287.9 ps (scan_in 267.9 ps), worst margin -46.9 ps at u_bank1/req_wdata[225]
    early: u_bank1/req_wdata[225] at 241.0 ps, 46.9 ps early
    early: u_bank2/req_wdata[245] at 241.6 ps, 46.3 ps early

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every session now measures the clock insertion at the clock pin of every register of the top
and of the eight copies (76,901 registers, macros and clock gates left out), midway between
early and late, and fails when any register is more than 5% of the period (44.45 ps) from
the mean of all of them. The figures are the same in both modes.

==========  ==================  ==================  ==================  ==================
Registers   SS min / max (ps)   SS mean, skew (ps)  FF min / max (ps)   FF mean, skew (ps)
==========  ==================  ==================  ==================  ==================
all         398.2 / 576.0       499.5, 177.8        212.7 / 317.0       267.9, 104.3
top's own   398.2 / 452.8       426.2, 54.6         212.7 / 240.8       229.1, 28.0
u_bank0, 4  490.4 / 537.7       507.7, 47.3         258.9 / 296.6       272.2, 37.7
u_bank1, 5  528.7 / 576.0       546.0, 47.3         279.3 / 317.0       292.6, 37.7
u_bank2, 6  518.2 / 565.6       535.5, 47.3         273.5 / 311.2       286.8, 37.7
u_bank3, 7  459.8 / 507.1       477.1, 47.3         242.4 / 280.1       255.7, 37.7
==========  ==================  ==================  ==================  ==================

Each copy's own tree spreads its registers over 47.3 ps at SS, but the copies' means lie
68.9 ps apart and the top's own registers sit 73.3 ps ahead of the common mean. 25,997
registers are off the mean by more than the bound at SS and 1,086 at FF. The top's tree was
balanced on its global routes, which this estimate does not read, so these figures will move
with the routed top. The run of 21:24, on the top's earlier tree, had the copies' means
101.4 ps apart, a skew of 206.1 ps and 46,015 registers off the mean at SS. The mean of the
registers equals the mean arrival that the port budgets count from, to 0.1 ps, in every
session.

===============================  ==============  ==============
Figure (SS func unless named)    Run of 21:24    Run of 22:14
===============================  ==============  ==============
Setup WNS (ps)                   -110.4          -68.5
Hold WNS, SS and FF (ps)         -57.9, -38.4    -46.7, -27.5
Late bank ports                  179             88
Early bank inputs, FF            540             1,235
Clock skew, SS and FF (ps)       206.1, 117.7    177.8, 104.3
Registers off the mean, SS       46,015          25,997
===============================  ==============  ==============

Scan shift
----------

``make -f scripts/checks.mk scan-shift`` passes on the bank's ``6_final`` netlist (4 chains
of 1951, 1951, 1951 and 1950 flops) and on the top's ``7_cts`` netlist over it (36 chains,
the top's own of 3619, 3619, 3619 and 3618 flops). The top's final netlist does not exist
yet.

Reserved M6 bands
-----------------

``make -f scripts/checks.mk check-m6`` reads both routed DEFs and fails plainly while the
top's ``6_final.def`` is missing, as it is now. Run by hand on the top's latest saved trial
route (a detailed route of its placement of 17:13, written to DEF from the trial's
database) it passes::

  pass  bank signal: 0 of 56298 M6 shapes in a reserved band
  pass  bank supply: 0 of 2062 M6 shapes in a reserved band
  pass  the top holds 8 copies of l2_bank
  top: 257410 M6 signal shapes, 8298 of them over a bank
  pass  top signal: 0 M6 shapes of 0 nets over a bank outside its reserved bands

Hand-off views
--------------

``make handoff`` finds every view of the bank (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC files of both modes) and copies them into ``build/handoff/l2_bank``. It fails
on the top, naming its GDS, LEF abstract, netlist and SPEF as missing. The top's flow writes
no Liberty views, which the target notes without failing, and no abstract yet.

Other checks
------------

The four-state reset check (``make -f scripts/checks.mk xcheck``) passes on the RTL and on the
synthesized netlists of both levels, with every control output known in all 408 cycles. The
floorplan check of the bank passes on its ``5_stitch.def``, now with the six keep-outs
between the supply straps told apart from the seven reserved bands, and the channel check of
the top passes on its ``6_detail.def``. The SLVT share of the bank's ``6_final.def``
(``scripts/vt_share``) is 15.8% of 42,175 cells, against 28%.

Failing cases
-------------

======================  =====================================================  ===========================================================
Target                  Bad input                                              Result
======================  =====================================================  ===========================================================
check-m6-case           a bank wire and a via inside a band, top wires         ``req_addr[3]`` and ``rsp_data[7]`` in a band; top wires
                        between the bands of an R0 and an MX copy              over ``u_bank0`` and ``u_bank4`` outside the bands
flat-timing-skew-case   the tree root of ``u_bank3`` given 400 ps, at SS       ``u_bank3`` registers up to 333.2 ps off the mean
flat-timing-early-case  functional inputs due no earlier than 150 ps, at FF    5,294 inputs early, worst ``u_bank1/req_wdata[225]``
handoff                 the top's views, not written yet                       four views named missing
vt-share-case           a netlist with three SLVT cells of four                75.0% against 28%
======================  =====================================================  ===========================================================

Not checked
-----------

The top has neither a routed layout nor extracted parasitics, so its timing figures are
estimates and the M6 band check, the scan shift on the final netlists and the hand-off of the
top are still to be run on it, with the targets above, once ``build/physical/purlin_l2/6_final.*``
exists. The bank's SPEF leaves 7 loads of
3 nets without resistors to their drivers (the timer's STA-3192), which the flat timing
tolerates. The SRAM macros keep their typical views, derated by 10% each way.

Both levels routed
------------------

The checks ran again once both levels were routed and extracted: the bank's ``6_final`` of
21:36 (flow c5489fe) and the top's second routed layout ("First whole sign-off of the routed
top", section "Second routed layout"), at commit 705ddec, one after another from 01:23 on
21 December 2026: ``make check-m6 scan-shift flat-timing handoff``.

=========  =====  ==============  ==========  =============  ==========
Corner     Mode   Setup WNS (ps)  Setup ends  Hold WNS (ps)  Hold ends
=========  =====  ==============  ==========  =============  ==========
SS         func   -55.2           149         -16.0          12
SS         shift  7390.6          0           -16.0          12
FF         func   155.9           0           -15.9          205
FF         shift  7636.6          0           -15.9          205
=========  =====  ==============  ==========  =============  ==========

At SS in func, 77 of the 10,844 timed bank ports are late, the worst ``u_bank5/rsp_data[159]``
by 56.6 ps. At FF, 1,245 functional inputs arrive earlier than 20 ps after the mean, the worst
``u_bank2/req_tag[5]`` by 51.0 ps. Clock insertion over all 76,901 registers::

  SS: min 658.3 ps, max 765.4 ps, mean 719.2 ps, skew 107.0 ps, 11,334 registers off the mean by more than 44.45 ps
  FF: min 358.1 ps, max 456.3 ps, mean 409.7 ps, skew 98.2 ps, 881 registers off the mean

Each copy's own tree spreads over 37.7 ps at FF, and the copies' means lie within 26 ps of one
another at FF (406.2 ps for ``u_bank6``, 431.9 ps for ``u_bank7``). The earliest registers
are the top's half-station queue entries, about 51 ps ahead of the mean. The flat timing
therefore fails at SS and FF. The other checks pass:

- ``check-m6``: bank 0 of 56,298 signal and 0 of 2,062 supply M6 shapes in a band; top 295,591
  M6 signal shapes, 5,476 of them over a bank, none outside a band.
- ``scan-shift``: 4 bank chains and 36 top chains on both final netlists.
- ``handoff``: every view of both levels collected. The top has no Liberty views, which its
  flow does not write, and the target notes that without failing.
