Ortona-ZDEC integration notes
=============================

These notes are for the chip team that places the block. Ports, registers and the TAP are in the interface
description, behaviour and budgets in the specification.

Hand-off views
--------------

The hardened lane is built by ``make lane-gds`` and ``make lane-views``; its views are written to
``build/zdec_lane/views`` (LEF abstract, and Liberty for the slow, typical and fast corners, each written in
a session of its own from an SDC without driving cells) and ``build/zdec_lane/final`` (DEF and GDS). The top
is placed by ``make top-place``; its routing, GDS and views are not built yet. The Makefile rebuilds every
view from the committed files. No view is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - netlist
     - ``build/zdec_lane/synth/synth.v`` (synthesis), final netlist written by sign-off
     - ``build/zdec/netlist/synth.v``
   * - LEF, Liberty
     - ``build/zdec_lane/views/``
     - not built yet
   * - DEF, GDS
     - ``build/zdec_lane/final/``
     - placement DEF only, ``build/zdec/place/zdec.def``
   * - SDC
     - ``constraints/zdec_lane/*.sdc``
     - ``constraints/zdec/*.sdc``

Clocks and resets
-----------------

``axil_clk`` must be ``clk`` divided by two and edge aligned: the SDC declares it as a generated clock on its
port and times the two as one family, with no synchronizer between them. ``tck`` is asynchronous. The core
reset must be held for at least eight ``clk`` cycles, the AXI4-Lite reset for at least four ``axil_clk``
cycles. ``trst_n`` resets the TAP asynchronously and needs no ``tck``.

Layers and supply
-----------------

The top routes signals on M1 to M7 and carries supply only on M8 and M9. Bumps at 50 um pitch feed an M9/M8
mesh; the lanes' supply pins are their M6 straps, where the top's M7 straps land.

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

Each lane has eight chains of its own, balanced within 10 flops and ending in a lockup latch; the scan
flops have only an inverted output, so a chain inverts. The flow writes the chain order to the lane's
report folder (``scan_chains.txt``). At the top, chain ``k`` of each upper lane is to be joined to chain
``k`` of the lower lane that faces it, giving 24 lane chains and four chains of the top's own on
``scan_in[27:0]`` and ``scan_out[27:0]``; the top's chains are not stitched yet.
