Top pass T9
===========

T9 is the top rebuilt from synthesis to GDS at commit 492e025, on a new build folder, with three changes
aimed at the open items of T8: the lane abstract at the pins, the pocket regions, and an ECO stage on the
routed database. The lane was rebuilt from the same commit and signed off again (L7); its figures equal
L6's.

Reproducing T8
--------------

The build folder had been lost, so T8 was first rebuilt from 767c1d9's scripts at the current commit
(749d56c). The rebuilt top gave the same sign-off slack as T8 (setup 0 ps with latch borrowing, hold
+6.3 ps at FF), and the rebuilt lane the same figures as L6.

End-of-line markers at the lane pins
------------------------------------

The routing check had not been run on T8. To find the cause of the markers seen on trial G1 without the
two-hour check, we ran the router's checker (OpenROAD's ``drt::check_drc``) on one box of 70 x 150 um
over the west pocket of the rebuilt T8:

.. list-table::
   :header-rows: 1

   * - Layout
     - Lane abstract
     - Markers in the box
   * - rebuilt T8
     - obstructions grown by one spacing, pins cut out of them
     - 648 (647 end-of-line keep-out at the inner end of a lane pin, 1 minimum width)
   * - trial B0
     - no growth anywhere, each pin with the lane's wire that joins it
     - 1 (corner spacing between two top nets)
   * - trial B2, then T9
     - grown obstructions, exact shapes round each pin's wire, pin with its wire
     - 3 (two corner spacing and one end-of-line keep-out on M2, all between top nets)

The grown obstruction of the lane's own wire stood against the pin's inner end, which the checker reads as
a foreign shape in the pin's end-of-line keep-out (0.048 um on M4). The abstract session now also writes
an unbloated LEF. ``lane_abstract.py`` floods each signal pin through the exact shapes on its layer,
writes the wire found as part of the pin, and replaces the grown obstructions within 0.3 um of that wire by
the exact shapes. 235 pins take a wire. The unbloated abstract alone (B0) has 2.03 million rectangles
against 0.38 million, and lets the top's vias come within one spacing of the lane's vias on M3 to M6,
which the abstract does not show, so the growth stays away from the pins.

The layout tool's own checker counts none of these markers on the same layouts, so the probe runs in
OpenROAD.

Pocket regions
--------------

Each pocket's region covered its spine band, whose region holds the spine stage, and sign-off's placement
check listed 5,246 spine cells under region placement on T8. The pocket's region is now two boxes, above
and below the band. On T9 the region item passes and only the overlap item, the command's rectangle
reading of the lane, stays open.

Routed ECO
----------

The trials showed slack misses of a few ps that moved from path to path with the placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against T8
     - Sign-off slack
   * - B2
     - abstract, regions, and the flow's SDC holding the core-side inputs to 30 ps over their budgets
     - setup -18.0 ps at SS on ``scan_lockup_out_25`` to ``scan_out[25]`` in func, capture, bist and tap
   * - B3
     - abstract and regions
     - setup met; hold -2.1 ps at FF on ``s_axil_wdata[5]`` to ``u_regs.write_data[5]``
   * - B4, then T9
     - as B3, with the ECO stage
     - met in every mode and corner: setup 0 ps (latch borrowing), hold +2.4 ps

The ECO runs in the detailed route's hook (``flow/zdec/route_eco.tcl``). It extracts the routed top, reads
the SPEF at both corners, and repairs setup and hold against the SDC's eco mode, which holds the core-side
inputs to 30 ps over their budgets for flat timing. Every placed cell is held, so only new and resized
cells are legalized, and only their nets are routed again. A first version held the cells as LOCKED with a
hold margin of 20 ps: the legalizer still moved 2,994 cells by up to 72.6 um, and repair added 205 buffers.
Held as FIRM with a margin of 10 ps, the ECO of T9 found 5 hold endpoints, added 18 buffers, routed 34
nets again and ended with no router violation. Setup repair changed nothing: in the eco mode, with the
test pins free, 84 endpoints miss, led by ``scan_out[25]`` at -81.6 ps, and repair found no move that
gained. Sign-off's five modes, which hold the test pins by case analysis, meet setup.

Results
-------

The sign-off command (1.6d) ran on T9 in parts: every check but routing, DRC and LVS in one run, then
power, IR drop and levels again once the rebuilt lane had passed its own run (L7), then DRC alone. The
routing check and LVS did not finish before the build folder was lost, so neither has a result on T9.

.. list-table::
   :header-rows: 1

   * - Item
     - T8
     - T9
   * - checks passed
     - 24, LVS among them
     - 23; placement, macros, goals and DRC open; routing and LVS without a result
   * - setup, every mode and corner
     - 0 ps (latch borrowing)
     - 0 ps (latch borrowing)
   * - hold, worst (FF)
     - +6.3 ps
     - +2.4 ps
   * - placement check, overlap items (tool)
     - 4,151, and 5,246 region items
     - 5,029, no region item
   * - macro overlaps (tool)
     - 131,687
     - 134,441
   * - DRC
     - 4 V4.S.1-2-3
     - 5 V4.S.1-2-3 (2,566 s)
   * - power, workload
     - 282.2 mW
     - 282.4 mW
   * - IR drop, VDD and VSS
     - 1.19% and 1.01%
     - 1.06% and 0.85%
   * - scan-only wire (``make scan-wire-top``)
     - 10.33%
     - 8.27% (29.4 mm of 355.6 mm)

The five DRC faults lie at (543.54, 175.40), (543.68, 236.94), (341.84, 220.48) and two more points, each
where a top via on a lane pin or its wire meets a via of the lane within 33 nm. The scan-only wire is
chain nets 19.9 mm, the enable tree 6.0 mm and scan branches of shared nets 3.5 mm. The own checks
``top-check``, ``top-final-check``, ``top-bumps-check``, ``vt-share``, ``scan-shift-top`` (28 chains),
``bist-sim-top`` (42 of 42 macros), ``reset-x-top`` and each ``-broken`` run passed.

Flat timing across the hierarchy (``make flat-timing-top``) met shift at both corners and hold in every
mode run at SS (+10.3 ps), and failed setup at SS in func, capture, bist and tap:

.. code-block:: text

   -7.7 ps  scan_lockup_out_25 -> scan_out[25]
   -7.6 ps  scan_lockup_out_26 -> scan_out[26]
   -7.4 ps  s_axis_tvalid -> u_dispatch.u_in_slice.main_data[81]
   -4.3 ps  s_axis_tvalid -> u_dispatch.u_in_slice.main_data[24]
   -2.4 ps  s_axis_tvalid -> u_dispatch.u_in_slice.main_data[66]

The FF runs of those four modes did not finish before the build folder was lost. T10 follows from these
paths.
