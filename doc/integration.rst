Ortona-ZDEC integration notes
=============================

These notes are for the chip team that places the block. Ports, registers and the TAP are in the interface
description, behaviour and budgets in the specification.

Hand-off views
--------------

The hardened lane is built by ``make lane-gds`` and ``make lane-views``; its views are written to
``build/zdec_lane/views`` (LEF abstract, and Liberty for the slow, typical and fast corners, each written in
a session of its own from an SDC without driving cells and with the routed tree propagated, so that the
Liberty carries the lane's insertion delay) and ``build/zdec_lane/final`` (DEF and GDS). The top is built by
``make top-gds`` into ``build/zdec/final``, and its LEF abstract and Liberty by ``make top-views`` into
``build/zdec/views``, under the same rules as the lane's. The Makefile rebuilds every view from the
committed files. No view is committed. Both GDS streams carry the fixed date of 1 January 2000 in place of
the time of writing, so a rebuild from the same commit gives the same bytes.

The lane's LEF blocks the whole L on M1 and M2 and keeps the lane's own shapes on M3 to M6 as
obstructions, so that a parent may route on the tracks that the lane leaves free there. The M1 and M2 rail
on the notch's south edge is centred on the lane's last row line, and its 9 nm in the notch stay in the
LEF as obstructions too, because a parent's wire must keep its spacing from the rail and not from the L. The lane's timing
views leave out the coupling between its wires and a parent's wires there. For this top it is timed by
``make coupled-timing-top``, which extracts each level with the other's wires as conductors. The abstract writer
grows most of them by one spacing, but beside a via many keep the wire's own width. Each signal pin has a corridor to the notch edge, and carries the lane's own wire that joins it on
its layer, with the lane's exact shapes round that wire. A grown obstruction against the inner end of a pin
is an end-of-line fault to the router's checker. The lane's own vias are not in the abstract as cuts. Round
each lane via in the pin corridors and along the pin wires, the metal is blocked 25 nm beyond the cut on
each layer where the via is not on a pin, so that a parent's via cannot land on the next track beside it,
closer than the V4 spacing rule allows. On the routed top (T11) the deck's V4 spacing rule finds no fault.
These keep-outs are written only from the routed lane's DEF; the abstract of a placed lane, which CI
builds, has none.

The supply pins are the lane's M6 straps, written as pieces of about 5.4 um. An IR drop analysis draws a
block's current at the centre of each supply pin shape, and whole straps would draw the lane's current at
its middle only. ``make lane-views
LANE_ABSTRACT_ARGS=`` writes the abstract that blocks the whole L on M1 to M6 instead.

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - netlist
     - ``build/zdec_lane/orfs/results/asap7/zdec_lane/base/6_final.v``
     - ``build/zdec/orfs/results/asap7/zdec/base/6_final.v``
   * - SPEF
     - ``build/zdec_lane/orfs/results/asap7/zdec_lane/base/6_final.spef``, and by corner from sign-off
     - ``build/zdec/orfs/results/asap7/zdec/base/6_final.spef``, and by corner from sign-off
   * - LEF, Liberty
     - ``build/zdec_lane/views/``
     - ``build/zdec/views/``
   * - DEF, GDS
     - ``build/zdec_lane/final/``
     - ``build/zdec/final/``, the lanes' GDS merged in
   * - SDC
     - ``constraints/zdec_lane/*.sdc``
     - ``constraints/zdec/*.sdc``

The top's abstract blocks M1 to M9 over the whole die apart from its pins. Its supply pins are the pieces
of the M9 straps under each bump's 16 um pad (144 for VDD and 144 for VSS with six lanes), where the
chip's bumps land. The top's Liberty is written in the functional mode with the routed clock trees
propagated, so its clock tree path arcs give the top's insertion delay. On the views of T25 they read, for
a rising edge at the pin, from the earliest register at a transition of 0 ps to the latest at 80 ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, ps
     - TT, ps
     - FF, ps
   * - ``clk``
     - 549 to 689
     - 400 to 509
     - 313 to 403
   * - ``axil_clk``
     - 558 to 619
     - 403 to 448
     - 314 to 348
   * - ``tck``
     - 189 to 241
     - 140 to 179
     - 111 to 143

The port budgets of the specification count from the mean clock arrival at the top's registers, so the
chip's clock must reach the ports' launching and capturing registers balanced to these delays. The
Liberty times ``rst_n`` and ``axil_rst_n`` to one core cycle, which is tighter than the three cycles that the
SDC allows, because a timing model cannot keep an exception with ``-to``. The test modes are timed on the
netlist and SPEF, not on these views.

Clocks and resets
-----------------

``axil_clk`` must be ``clk`` divided by two and edge aligned: the SDC declares it as a generated clock on its
port and times the two as one family, with no synchronizer between them. ``tck`` is asynchronous. The core
reset must be held for at least eight ``clk`` cycles, the AXI4-Lite reset for at least four ``axil_clk``
cycles. ``trst_n`` resets the TAP asynchronously and needs no ``tck``.

Layers and supply
-----------------

The top routes signals on M1 to M7 and carries supply only on M8 and M9. Bumps at 50 um pitch, VDD and VSS
in a checkerboard, feed a mesh of 2 um straps on M8 and M9 at a 3 um pitch, VDD and VSS in turn. The
lanes' supply pins are their M6 straps, where the top's M7 straps (0.544 um every 5.4 um, VDD and VSS in
turn) land. The sign-off configuration takes the bump sources from ``signoff/zdec_bumps.toml``, which
``make top-bumps`` writes from the floorplan: every strap of the bump's net under its 16 um pad, at three
points each.

Memory BIST map
---------------

Each lane tests its seven macros at once and reports one fail bit for each. MBIST_STATUS gives lane ``i``
at bits ``[1+9i +: 9]`` as ``{fail[6:0], state[1:0]}``.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro instance in each lane
     - Macro
   * - 0
     - ``u_frame_ram``
     - fakeram_256x128
   * - 1
     - ``u_huff_ram``
     - fakeram_256x128
   * - 2
     - ``u_lit_ram``
     - fakeram_256x128
   * - 3
     - ``u_hist_ram``
     - fakeram_256x128
   * - 4
     - ``u_ll_ram``
     - fakeram_256x64
   * - 5
     - ``u_ml_ram``
     - fakeram_256x64
   * - 6
     - ``u_of_ram``
     - fakeram7_256x32

With six lanes the map covers 42 macros: lane ``i`` (instance ``g_lane[i].g_present.u_lane``), bit ``b``
is the macro of row ``b`` above.

Scan
----

Each lane has eight chains of 1,269 flops, each ending in a lockup latch. The scan flops have only an
inverted output, so a chain inverts. The flow writes the chain order to each level's report folder
(``scan_chains.txt``). At the top, chain ``k`` of each upper lane is joined to chain ``k`` of the lower lane
that faces it through a lockup latch in their pocket.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
     - Flops
     - Built
   * - ``scan_in[8p + k]``, ``scan_out[8p + k]``, ``p`` from 0 to 2, ``k`` from 0 to 7
     - lane ``2p + 1`` chain ``k``, the latch ``g_lane[2p].g_present.u_lane_stage.g_scan_join.g_chain[k].scan_lockup``,
       then lane ``2p`` chain ``k``; pins on the north and south edges over and under pocket ``p``
     - 2,538
     - in the RTL; the stitching checks each join and lists it in ``scan_joins.txt``
   * - ``scan_in[27:24]``, ``scan_out[27:24]``
     - the top's own flops, ``clk`` then ``axil_clk``, with a lockup latch at each change and at the output
     - 649 to 650
     - at layout, after global placement; the RTL ties these outputs low

The TAP's flops stay out of the chains. Shift with ``test_mode`` and ``scan_en`` high, ``clk`` and
``axil_clk`` on one 10 ns waveform, and ``trst_n`` low. ``make scan-shift-top`` flushes all 28 chains
through the final netlists.
