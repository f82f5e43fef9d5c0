Top timing views
================

The top's flow wrote no Liberty views, so the hand-off lacked them. ``flow/top/views.tcl`` now
writes them from the second routed layout (``6_final.odb`` of 00:37 with its ``6_final.spef``),
one router session for each of SS, TT and FF, each with the bank's view of the same corner
(views of 21:36 and 21:37), under the functional constraints less their ``set_driving_cell``
line. The run was on e3013fc with the new scripts added::

   make -f flow/flow.mk top-views
   make -f flow/flow.mk top-views-compare
   make -f flow/flow.mk top-views-compare TOP_VIEW_ARC_SDC=build/physical/purlin_l2/views/sdc/purlin_l2_func.sdc \
     TOP_VIEW_ARC_DIR=build/physical/purlin_l2/views/arcs_undriven
   make handoff

Each view took about 10 s on four threads, with a peak of 1.7 GB. None of them built a stage
of either layout.

Views against the routed top
----------------------------

``scripts/view_arcs.tcl`` times the same ports twice at one corner, once on the routed top
with its parasitics and once on the view, wrapped in a design with the top's port names, and
both under the same constraints. Each figure counts from the clock edge at the ``clk`` pin:
the latest and earliest arrival at an output, and the setup and hold that an input needs at
its pin, uncertainty aside. Under the sign-off's constraints, with a BUFx4 on every input::

   SS port              figure            layout      view difference
   core_rsp_valid       late_arrival      1007.0    1021.1      14.1
   core_rsp_valid       early_arrival      858.9     869.9      11.0
   core_rsp_data[255]   late_arrival      1063.0    1076.6      13.6
   core_req_valid       setup             -234.3    -234.0       0.3
   core_req_addr[47]    setup             -278.8    -274.2       4.6
   core_req_wdata[0]    hold               554.9     560.3       5.4
   mesh_rx_valid        setup             -392.5    -393.6      -1.1

======================================  ================  ==============
Ten ports, view less layout (ps)        SS                FF
======================================  ================  ==============
output, latest arrival                  13.1 to 14.3      7.4 to 8.0
output, earliest arrival                10.8 to 11.0      6.3 to 6.5
input, setup                            -4.3 to 4.6       -0.6 to 2.7
input, hold                             -0.9 to 5.4       -0.7 to 2.1
======================================  ================  ==============

Under the views' own constraints, without a driving cell, the two sides agree within 1.3 ps at
the outputs and 0.1 ps at the inputs, at both corners. The disagreement therefore comes from
the driving cell on ``clk``. At SS it adds 54.5 ps to ``core_rsp_valid`` on the routed top,
where it drives the clock net and its wire to the first clock buffer, but 67.4 ps through the
view, which takes the pin as a lumped 23.3 fF (43.9 ps) and then raises its arc with the pin's
slew of 92 ps. Why the view's slew dependence is steeper than the layout's was not traced. The
views are pessimistic for setup at the neighbours and optimistic for their hold by up to
11 ps, which the integration notes now state.

The views hold the derates in their checks, not in their delays. With the derates left out of
both sides at SS, the outputs still differed by 11.4 to 13.6 ps, while the inputs' setup and
hold in the view were 37.6 to 46.9 ps larger than on the routed top. A session that reads the
views must therefore apply the same 5% derates.

Extraction corners
------------------

The kit's rules (``rcx_patterns.rules``) hold one model, ``DensityModel 0``. Asked for a
second with ``define_process_corner -ext_model_index 1``, the router refused to extract and
wrote no SPEF (excerpt in ``tools/logs/extraction.txt``). One extraction therefore serves both
the slow corner's maximum RC and the fast corner's minimum RC, and the hand-off carries each
level's ``6_final.spef`` once. The sign-off command does the same: its SS, TT and FF SPEF of
both levels are identical files. It extracts afresh, however, with another extractor, and on
the same layouts it reads less capacitance than the flow's SPEF:

=======  ===================  ====================  ============  ==========
Level    Nets compared        Capacitance, flow     Sign-off      Resistance
=======  ===================  ====================  ============  ==========
bank     44,420               116.9 pF              109.9 pF      +1.4%
top      71,859               570.9 pF              534.2 pF      +1.2%
=======  ===================  ====================  ============  ==========

The hand-off's SPEF is the flow's, 6.0% (bank) and 6.4% (top) above sign-off's in
capacitance. The cause was not traced.

Pin order and hand-off
----------------------

``scripts/pin_order`` reads the 1,388 pins of ``6_final.def``, writes
``purlin_l2_pins.tsv`` and the group tables of the integration notes, which now come from it.
``make -f flow/flow.mk check-pin-order`` passes on all four edges, and
``check-pin-order-case`` fails as it should::

   FAIL  south edge table of tests/cases/top_pin_order.rst differs from the layout
         line 16: ... the layout gives 'request control   1     M7     0.032 x 0.512  9.232      9.232    ``core_req_valid``'

``make handoff`` passed with every view of both levels, the commit marked ``-dirty`` by
uncommitted work in the tree. In a copy of the tree whose build folder linked to the real
views, with the bank's TT view left out and the pin table dated before the DEF, and then the
top's SS view left out, it failed as it should::

   handoff: missing l2_bank Liberty TT (build/physical/l2_bank/abstract/l2_bank_tt.lib)
   handoff: stale purlin_l2 pin order of every port (build/physical/purlin_l2/views/purlin_l2_pins.tsv)
   handoff: FAIL, 1 views missing and 1 stale
   handoff: missing purlin_l2 Liberty SS (build/physical/purlin_l2/abstract/purlin_l2_ss.lib)

Not checked: the TT view against the routed top, the bank's views in the same way, the shift
mode (every view is of the functional mode), and the views' minimum period and pulse width
arcs. The views rest on the SRAM macros' typical timing, so their SS and FF figures are
estimates, and the layout is not signed off.
