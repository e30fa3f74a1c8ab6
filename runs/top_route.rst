Top clock tree, routing and sign-off (T5, T6)
=============================================

The top went from its placement (T3) to GDS in this pass. The lane was routed again first (L5, commit
173999e) with its pins moved 0.1 um inside the notch edge, and its views were written with the routed tree
propagated. L5 gave SIGNOFF PASS: setup +41.2 ps (SS), hold +10.9 ps (FF), IR drop 0.39%, DRC 0, 57,126
placed cells.

Pin access and the lane abstract
--------------------------------

The abstract that the router wrote grew the lane's shapes and merged them, and covered 235 of 236 signal
pins, so that 225 pins had no access point at the top. We first replaced every obstruction on M1 to M6 by
the whole L, less a corridor round each pin to the notch edge. Every pin then had access, but global route
could no longer close:

.. list-table::
   :header-rows: 1

   * - Abstract and top setup
     - Overflowing edges at global route
     - Setup / hold after global route (ps)
   * - whole L blocked, tree builder's tree
     - 6,620 to 9,348
     - -59 to -184 / -5 to -24, after 1,900 to 5,000 hold buffers
   * - whole L blocked, own clock trunk
     - 8,845 to 10,467
     - -84 / +17
   * - whole L blocked, trunk, rows only in pockets and spine band
     - 10,829 to 13,137
     - -16 to -104 / +16
   * - lane's own shapes, pins opened (``--open-tracks``), trunk, rows as above (T5)
     - 1
     - -10.0 / +18.7

Nearly all overflow lay on edges of no capacity across the lanes' arms, one track each: nets between a
pocket's lower half and a neighbour's, and repair buffers that had been legalized into the plain
channels. The spine and the pockets do not carry the top's wiring with the lanes fully blocked, which the
plan's estimate of 300 wires against 641 raw spine tracks did not show. T5 therefore lets the top use the
tracks that the lane's shapes leave free on M2 to M6. This departs from the plan and is listed in the
design review.

Clock
-----

With the lanes' insertion delay in their views (394 ps at SS), the tree builder placed the lanes' clk pins
early and built up to 10 levels of buffers to the top's registers across the die. Its wires then went
round the lanes, and at global route the top's registers were up to 230 ps later than it had estimated
(hold -52.8 ps before repair, 5,013 hold buffers). The own trunk (``flow/zdec/clock_trunk.tcl``) keeps the
top's clock on the spine, with a lane branch of 2 buffers and a register branch of 10 in each pocket.
Hold before repair at global route then read -0.6 ps with the blocked L and -38.1 ps in T5.

The flat timing check shows that the register branch is still short: the top's registers see the clock
about 170 ps before the lanes' registers at SS. Paths between levels are timed right either way, since
the lanes' views carry their insertion delay, but the ports' budgets count from the mean arrival over all
registers, lanes included. A trial route with 17 buffers on the register branch (T7, in a folder of its own,
not committed) removed the port paths from flat timing's worst list, but paths from ``clk`` registers to
``axil_clk`` registers then missed by up to 153 ps at SS (on scan inputs, timed at the functional clocks)
and hold by 37 ps, because ``axil_clk`` keeps a tree of its own from its pin. Both clocks of the family
need the trunk, with the same register branch, before the branch is lengthened.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Global route overflow
     - Detailed route violations
     - WNS / hold, flow's final report (ps)
     - Instances
   * - T5
     - 988536d
     - 1 edge
     - 0
     - 0 / +13.3
     - 23,849
   * - T6 (trial, scan pins over each pocket)
     - 4967eec
     - not recorded
     - 0
     - 0 / +18.1
     - 23,852

The die is 620.2 x 417.4 um. T6 was routed only as a trial in its own folder; sign-off ran on T5.

Sign-off of T5
--------------

``signoff run signoff/zdec.toml`` on T5, every check, with the configuration of commit 988536d:

.. code-block:: text

   PASS  size, design, bench, parasitics, electrical, corners, grid, power, gatesim, coverage,
         constrained, exceptions, ir, lvs, mutants
   FAIL  structure    fail latch: 30 latches not listed; fail unread_input: 39 unread inputs not listed
   OPEN  placement    fail legal: check_placement: overlap (4405): g_lane[0].g_present.u_lane overlaps FILLER_...
   FAIL  crossings    fail unlisted/func: 98 crossings with no [[crossing]] entry ...
                      fail reset/rst_n: axil_rst_n to u_event_count.event_count[0]: stage 1 of 2 ...
   FAIL  slack        fail recovery/capture/SS: -0.25453 ns, rst_n to g_pocket[0].u_spine_stage.u_reset.sync
                      fail setup/capture/SS: -1.1591 ns, axil_rst_n to u_regs.count_sampled[12]; 606 of 6004
                      fail output_setup/capture/SS: -1.3963 ns, axil_rst_n to s_axil_arready
   FAIL  clocks       fail slew/func/TT: 62.305 ps (at most 60), u_dispatch.u_in_slice.skid_data[12]/CLK; 103 of 2919
   FAIL  sdc          scan ports without a budget outside shift; TAP ports not counted from tck's mean arrival
   FAIL  macros       fail overlap: 132027 overlaps: g_lane[0].g_present.u_lane and FILLER_517_2584 ...
   FAIL  equiv, rtl   fail macros: 48 of 528 macro inputs differ: g_lane[5].g_present.u_lane/scan_in[0] ...
   FAIL  drc          fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (544.40, 200.80),
                      (138.90, 200.80)

   ERROR routing      error rules: openroad had not finished after 30 minutes (patience = 3 ...)
   FAIL  levels       fail zdec_lane: no run of its own has judged this GDS
   OPEN  goals        fail bench_out_bytes_per_kcycle: 7728 (at least 9362) [open: six lanes ...]
   ERROR record       error run: runs/signoff.csv has no row for zdec
   SIGNOFF FAIL zdec (not signed off): 16 passed; failed: equiv, rtl, structure, crossings, macros,
         routing, drc, slack, clocks, sdc, levels, record; open: placement, goals

The run took 2 h 46 min, most of it in the routing check's router run, which timed out. Figures: hold
+10.4 ps (func, FF), setup met in func, shift, bist and tap at SS, TT and FF, -1,396 ps in capture;
15,975 placed top cells, 2,269 um2 of
top cells, die 258,913 um2; 371,305 um of wire; clock skew 104 ps and mean latency 556 ps at the top's
registers.

The lane's GDS had been written again (its content is the same, its time stamp not) after the lane's
sign-off, so levels failed; the lane's sign-off on the new GDS passes, and levels then passes alone.
Structure, crossings and sdc were corrected in the configuration (commit 1127ccc) and re-run alone on the
same layout: structure and sdc pass, crossings leaves the AXI4-Lite reset item. The record row was written
by a run of the figure checks alone with ``--record``.

The whole run's power (4.9 mW) and IR drop (1.16%) left out the lanes, because levels had failed and the
lanes' own power is taken only from a run that judged their GDS. With the lanes counted, the figure run
gives 282 mW and a static drop of 6.85% on VDD and 5.40% on VSS against 1.6%, worst inside the lanes
(47.9 mV at lane 5). The grid to the bumps (M9 and M8 mesh at 25 and 50 um pitch, M7 straps every 10.8 um
on the lanes' M6 pins) is far too weak for the lanes' current, and is the next layout work besides the
routing over the lanes.

Open, with its cause:

- slack in capture: the reset pins reach every register across the die in half a core cycle. The budget
  is the project's own choice in ``signoff/zdec.toml`` and needs a decision on how the tester drives the
  resets in capture.
- clocks: 103 register clock pins at 60.3 to 62.3 ps slew at TT, under the trunk's pocket taps.
- crossings: the AXI4-Lite reset reaches the event counts through the synchronizer's test bypass, which
  synthesis merged into the reset gates, so the check reads it as an unsynchronized reset.
- equiv and rtl: the lanes' scan inputs are tied low in the RTL and joined into chains at layout, and
  ``[[inserted]]`` names only ports of the top.
- drc: two V4 spacing faults where a top via meets a lane via at the notch edge.
- placement and macros: the lane is a rectangle to the check (tool row in ``signoff/pending``).

Own checks on T5
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 28 chains, top and lane final netlists (``make scan-shift-top``)
     - pass; the two broken copies fail on chains 2 and 5, and on chain 11
   * - memory BIST through the TAP, final netlists (``make bist-sim-top``)
     - pass, 42 of 42 macros; the stuck bit fails lane 2 u_lit_ram alone
   * - four-state reset, final netlists of both levels (``make reset-x-top``, ``reset-x-lane``)
     - pass
   * - SLVT share (``make vt-share``)
     - 0% at both levels (15,975 and 57,126 logic cells)
   * - scan-only wire (``make scan-wire-top``)
     - 11.48% (42.6 mm of 371.6 mm); 10.04% on T6
   * - flat timing, func (``make flat-timing-top``)
     - setup -84.7 ps (SS), hold -11.8 ps (FF), both on port paths, from the register branch above

.. image:: top_route.png
   :width: 260
   :alt: routed top: six lanes, the pockets between facing notches and the spine
