Project checks on the routed bank
=================================

This record holds the last runs of the project's own checks before the top was routed. The
bank is routed, extracted and streamed (its ``6_final`` of 21:11 on 20 December 2026, flow of
commit 78a5c25). The top has reached its clock tree stage only (``7_cts`` of 21:11, from the
top's flow as it stood in the working copy at that time), so every figure of the top rests on
parasitics estimated from its placement, and the checks that need the routed top could not
pass. The checks are those of commit 757da7f. The make targets named below ran one after
another from 21:24 to 21:27, the flat timing on three threads, and together they are the run
project-checks-final in the table of runs.

Flat timing across both levels
------------------------------

``make -f scripts/checks.mk flat-timing`` links the top's netlist over the bank's, reads the
bank's extracted SPEF into each of the eight copies and the top's estimate, and propagates the
clock through the top's tree into every copy's tree. Each corner and mode is a session of its
own, about 30 seconds each.

=========  =====  ==============  ==========  =============  ==========
Corner     Mode   Setup WNS (ps)  Setup ends  Hold WNS (ps)  Hold ends
=========  =====  ==============  ==========  =============  ==========
SS         func   -110.4          91          -57.9          699
SS         shift  7271.2          0           -57.9          699
FF         func   184.4           0           -38.4          1,594
FF         shift  7581.7          0           -38.4          1,594
=========  =====  ==============  ==========  =============  ==========

The same sessions hold every port of every copy to its budget. At SS in func, 179 of the
10,847 timed ports are late, the worst ``u_bank6/scan_out[2]`` by 38.7 ps, then
``u_bank6/scan_out[3]`` (37.8 ps), ``u_bank1/scan_in[2]`` (32.3 ps) and
``u_bank6/rsp_data[127]`` (29.9 ps). No port is late in the other three sessions. The
earliest arrival of each functional input, taken at the top's cell that drives the pin, must
be 20 ps after the mean clock arrival, and that of ``scan_in`` at the mean. 315 inputs are too
early at SS and 540 at FF, the worst ``u_bank2/req_wdata[153]``::

  bank inputs: 540 earlier than 286.7 ps (scan_in 266.7 ps), worst margin -40.9 ps at u_bank2/req_wdata[153]
    early: u_bank2/req_wdata[153] at 245.8 ps, 40.9 ps early
    early: u_bank0/rst_n at 252.8 ps, 33.9 ps early

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Every session now measures the clock insertion at the clock pin of every register of the top
and of the eight copies (76,901 registers, macros and clock gates left out), midway between
early and late, and fails when any register is more than 5% of the period (44.45 ps) from
the mean of all of them. The figures are the same in both modes.

==========  ==================  ==================  ==================  ==================
Registers   SS min / max (ps)   SS mean, skew (ps)  FF min / max (ps)   FF mean, skew (ps)
==========  ==================  ==================  ==================  ==================
all         369.7 / 575.7       497.8, 206.1        199.1 / 316.7       266.7, 117.7
top's own   369.7 / 465.0       436.2, 95.3         199.1 / 248.9       233.8, 49.8
u_bank0, 4  469.2 / 504.9       486.6, 35.7         247.5 / 279.6       261.1, 32.1
u_bank1, 5  530.6 / 566.3       548.0, 35.7         279.8 / 311.9       293.4, 32.1
u_bank2, 6  540.1 / 575.7       557.4, 35.7         284.6 / 316.7       298.3, 32.1
u_bank3, 7  438.7 / 474.3       456.0, 35.7         231.0 / 263.1       244.6, 32.1
==========  ==================  ==================  ==================  ==================

Each copy's own tree spreads its registers over 35.7 ps at SS, but the top's tree reaches the
copies' ``clk`` pins up to 101 ps apart, and the top's own registers sit 61.6 ps ahead of the
common mean. 46,015 registers are off the mean by more than the bound at SS and 2,092 at FF.
The mean of the registers equals the mean arrival that the port budgets count from, to
0.1 ps, in every session.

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

  pass  bank signal: 0 of 56679 M6 shapes in a reserved band
  pass  bank supply: 0 of 2062 M6 shapes in a reserved band
  pass  the top holds 8 copies of l2_bank
  top: 257410 M6 signal shapes, 8298 of them over a bank
  pass  top signal: 0 M6 shapes of 0 nets over a bank outside its reserved bands

Hand-off views
--------------

``make handoff`` finds every view of the bank (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC files of both modes) and copies them into ``build/handoff/l2_bank``. It fails
on the top, naming its GDS, LEF abstract, three Liberty views, netlist and SPEF as missing.

Other checks
------------

The four-state reset check (``make -f scripts/checks.mk xcheck``) passes on the RTL and on the
synthesized netlists of both levels, with every control output known in all 408 cycles. The
floorplan check of the bank passes on its ``5_stitch.def``, now with the six keep-outs
between the supply straps told apart from the seven reserved bands, and the channel check of
the top passes on its ``6_detail.def``.

Failing cases
-------------

======================  =====================================================  ===========================================================
Target                  Bad input                                              Result
======================  =====================================================  ===========================================================
check-m6-case           a bank wire and a via inside a band, top wires         ``req_addr[3]`` and ``rsp_data[7]`` in a band; top wires
                        between the bands of an R0 and an MX copy              over ``u_bank0`` and ``u_bank4`` outside the bands
flat-timing-skew-case   the tree root of ``u_bank3`` given 400 ps, at SS       ``u_bank3`` registers up to 297.6 ps off the mean
flat-timing-early-case  functional inputs due no earlier than 150 ps, at FF    4,256 inputs early, worst ``u_bank2/req_wdata[153]``
handoff                 the top's views, not written yet                       seven views named missing
======================  =====================================================  ===========================================================

Not checked
-----------

The top has neither a routed layout nor extracted parasitics, so its timing figures are
estimates and the M6 band check, the scan shift on the final netlists and the hand-off of the
top are still to be run on it, with the targets above, once ``build/physical/purlin_l2/6_final.*``
exists. The bank's SPEF leaves 7 loads of
3 nets without resistors to their drivers (the timer's STA-3192), which the flat timing
tolerates. The SRAM macros keep their typical views, derated by 10% each way.
