Runs
====

Every run below used the RTL and scripts of the commit named. Timing is at the slow corner (SS, 0.63 V,
100 C) with 30 ps setup uncertainty and 5% derates, ideal clocks and placement parasitics unless the column
says otherwise. Figures on the SRAM macros rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - L1
     - ad87b9b
     - lane
     - synthesis
     - -273 (estimate)
     - -185,627 (estimate)
     - not run
     - n/a
     - n/a
     - 55,477 cells, 14,991 um2 with macros
   * - L2
     - df2aa2e
     - lane
     - detailed placement, with scan
     - -147.7
     - -1,877
     - +16.0
     - 0.0997 (global placement)
     - not run
     - 64,223 instances, 50.6% of the L
   * - T1
     - f2f16b0
     - top
     - synthesis, lanes as black boxes, eight lanes
     - -35 (ideal wires)
     - -2,085 (ideal wires)
     - not run
     - n/a
     - n/a
     - 10,037 cells, 1,534 um2

   * - L3
     - a109fa7
     - lane
     - GDS, sign-off (extracted, all corners and modes)
     - +61.0
     - 0
     - +11.7 (FF)
     - 0 over track capacity
     - 0
     - 58,076 placed cells, 192.78 um square
   * - L4
     - 8b123bd
     - lane
     - detailed placement, with scan (RTL timing fixes)
     - +95.0
     - 0
     - not run
     - not run
     - not run
     - 51,455 cells synthesized
   * - T2
     - eeb0922
     - top, six lanes
     - detailed placement, lanes from L3's views
     - 0 (worst core-clock path +25.0)
     - 0
     - +52.0
     - 5 edges in a global-route trial
     - not run
     - 10,661 top cells, 27,897 instances, die 620.2 x 417.4 um

   * - T3
     - a37364b
     - top, six lanes
     - detailed placement, after the dispatcher's release delay and registered idle
     - 0 (worst core-clock path +13.8)
     - 0
     - +51.9
     - not run
     - not run
     - 10,625 top cells, 27,837 instances
   * - L5
     - 173999e
     - lane
     - GDS, sign-off (extracted, all corners and modes), pins 0.1 um inside the notch edge
     - +41.2
     - 0
     - +10.9 (FF)
     - 0 over track capacity
     - 0
     - 57,126 placed cells, 192.78 um square
   * - T5
     - 988536d
     - top, six lanes
     - GDS, sign-off (every check but routing, which did not finish)
     - 0 (every mode at SS but capture; capture -1,396 on reset ports)
     - 0 outside capture
     - +13.3 (flow's final report)
     - 1 edge at global route
     - 2 (V4 spacing)
     - 23,849 top instances, die 620.2 x 417.4 um
   * - T6
     - 4967eec
     - top, six lanes, trial
     - GDS in a trial folder, scan pins over each pocket
     - 0 (flow's final report)
     - 0
     - +18.1 (flow's final report)
     - not recorded
     - 0 router violations; no deck run
     - 23,852 top instances
   * - L6
     - d27d1bd
     - lane
     - GDS, sign-off (L5's netlist and scripts rebuilt after a change to the shared file list)
     - +41.2
     - 0
     - +10.9 (FF)
     - 0 over track capacity
     - 0
     - 57,126 placed cells, 192.78 um square
   * - T8
     - 767c1d9
     - top, six lanes
     - GDS, sign-off in parts (routing check not run)
     - 0 (latch borrowing; every mode and corner)
     - 0
     - +6.3 (FF)
     - 4 edges at global route
     - 0 router violations, 4 (V4 spacing)
     - 15,532 placed top cells, die 620.2 x 417.4 um
   * - L7
     - 492e025
     - lane
     - GDS, sign-off (rebuilt from the commit's scripts on a new build folder)
     - +41.2
     - 0
     - +10.9 (FF)
     - 0 over track capacity
     - 0
     - as L6
   * - T9
     - 492e025
     - top, six lanes
     - GDS with a routed ECO, sign-off in parts (routing check and LVS without a result)
     - 0 (latch borrowing; every mode and corner)
     - 0
     - +2.4 (FF)
     - not recorded
     - 0 router violations, 5 (V4 spacing)
     - 24,135 instances in the database, die 620.2 x 417.4 um
   * - L8
     - 4bc3e7e
     - lane
     - GDS, sign-off (L7 rebuilt)
     - +41.2
     - 0
     - +10.9 (FF)
     - 0 over track capacity
     - 0
     - as L6
   * - T10
     - 4bc3e7e
     - top, six lanes
     - GDS with a routed ECO, sign-off without routing, DRC and LVS; flat timing
     - 0 (latch borrowing; every mode and corner)
     - 0
     - +11.0 (FF)
     - not recorded
     - 0 router violations, 9 (V4 spacing rule alone)
     - 15,653 placed top cells
   * - T11
     - 10d41b5
     - top, six lanes
     - GDS with a routed ECO, sign-off without routing, DRC and LVS
     - 0 (latch borrowing); clock slew 73.2 ps at TT against 60
     - 0
     - +8.3 (FF)
     - 0 at the end of global route
     - 0 router violations, 0 (V4 spacing rule alone)
     - 24,190 instances in the database
   * - T12
     - 87e90bc
     - top, six lanes
     - GDS with a routed ECO, sign-off in parts; flat timing
     - 0 (latch borrowing; every mode and corner)
     - 0
     - +8.5 (FF)
     - 0 at the end of global route
     - 0 router violations; deck passes (530 of 2,646 windows sampled)
     - 16,328 placed top cells, die 620.2 x 417.4 um
   * - L9
     - 7de438b
     - lane
     - sign-off (SIGNOFF PASS), layout of L6
     - +41.2
     - 0
     - +10.9
     - 0
     - 0
     - die 37,164 um2
   * - T13
     - 836a81a
     - top, six lanes
     - GDS with a routed ECO, sign-off in parts (LVS not run); flat timing
     - 0 (latch borrowing; every mode and corner)
     - 0
     - +9.8 (FF)
     - 0 at the end of global route
     - routing check passes; deck passes (530 of 2,646 windows sampled)
     - 15,672 placed top cells
   * - T14
     - 7de438b
     - top, six lanes
     - GDS; sign-off part A stopped after electrical failed
     - met
     - 0
     - met
     - 0 at the end of global route
     - 0 router violations
     - not recorded
   * - T15
     - d9e7040
     - top, six lanes
     - GDS; sign-off without routing, DRC and LVS
     - 0 (latch borrowing)
     - 0
     - +17.9 (FF)
     - 0 at the end of global route
     - 0 router violations, 0 (V4 rule alone)
     - not recorded
   * - L10, L10b
     - eabc301, 4ea1bbc
     - lane
     - GDS; L10b sign-off (see the README)
     - +61.9 (flow)
     - not recorded
     - +17.5 (flow)
     - 0
     - 0 router violations
     - die 37,164 um2
   * - L11
     - 0e2c359 (reverted)
     - lane
     - sign-off failed (scan input budget, port buffers)
     - +44.3
     - 0
     - not recorded
     - 0
     - deck passes
     - die 37,164 um2
   * - T16
     - 4ea1bbc
     - top, six lanes
     - GDS; not signed off
     - -61.8 (flow, eco mode)
     - -1,277 (flow)
     - +16.8 (flow)
     - 0 at the end of global route
     - 0 router violations
     - not recorded
   * - T17
     - eeab96a
     - top, six lanes
     - GDS; sign-off without routing, DRC and LVS: clocks failed (port skew 76.8 ps)
     - 0 (latch borrowing)
     - 0
     - +17.4 (FF)
     - not recorded
     - not recorded
     - cell area 2,289 um2
   * - T18
     - 97b026e (leaf moved before legalizing)
     - top, six lanes
     - GDS; slack and clocks only: clocks failed (port skew 76.4 ps)
     - 0 (latch borrowing)
     - 0
     - +16.7 (FF)
     - not recorded
     - not recorded
     - not recorded
   * - T19
     - 97b026e
     - top, six lanes
     - GDS; slack and clocks only, both passed
     - 0 (latch borrowing)
     - 0
     - +18.6 (FF)
     - 0 at the end of global route
     - 9 router violations (``out_data[12]`` of each lane)
     - not recorded
   * - L12
     - dd00bc5
     - lane
     - GDS; SIGNOFF PASS, 28 passed
     - +101 (SS)
     - 0
     - +10.8 (FF)
     - 0
     - 0 router violations
     - die 37,164 um2
   * - T20
     - dd00bc5
     - top, six lanes
     - GDS; sign-off in parts: 23 passed, routing, DRC and LVS pass
     - 0 (latch borrowing)
     - 0
     - +8.4 (FF)
     - 1 at the end of global route
     - 0 router violations; deck passes (530 windows)
     - cell area 2,218 um2
   * - L13
     - bdd471b
     - lane
     - GDS; SIGNOFF PASS, 28 passed
     - +49.6 (SS)
     - 0
     - +16.0 (FF)
     - 0
     - 0 router violations
     - die 34,107 um2, 52.7% of the L
   * - L13
     - 7970804
     - lane
     - L13's layout, bench with the flush_queue run; SIGNOFF PASS, 28 passed
     - +49.6 (SS)
     - 0
     - +16.0 (FF)
     - 0
     - 0 router violations
     - die 34,107 um2, 52.7% of the L
   * - T21
     - bdd471b
     - top, six lanes
     - GDS; sign-off stopped in its routing check; flat timing missed hold at SS
     - 0 (latch borrowing)
     - 0
     - -0.8 (flat timing, SS)
     - 1 at the end of global route
     - 0 router violations
     - die 239,115 um2
   * - T22
     - 259dbb4
     - top, six lanes
     - GDS; sign-off in parts: 23 passed, routing, DRC and LVS pass
     - 0 (latch borrowing)
     - 0
     - +7.4 (FF)
     - 1 at the end of global route
     - 0 router violations; deck passes (492 windows)
     - die 239,115 um2, cell area 2,234 um2
   * - T22
     - 120c0ab
     - top, six lanes
     - T22's layout; sign-off in one piece: SIGNOFF OPEN, 26 passed, open placement, macros and goals
       (pending rows); DRC alone with seeds 2 to 4 passes
     - 0 (latch borrowing)
     - 0
     - +7.4 (FF)
     - 1 at the end of global route
     - 0 router violations; deck passes (492 windows in each of four draws)
     - die 239,115 um2, cell area 2,234 um2
   * - L14
     - ffacbcc
     - lane
     - GDS, sign-off (at 4872b6b, and at 1e2e6f4 with the GDS's fixed date): SIGNOFF PASS, 28 passed;
       DRC alone with seeds 2 to 4 passes; at 83510c0 with the new BIST run: SIGNOFF PASS, 29 passed
     - +53.3
     - 0
     - +17.6 (FF)
     - 0
     - 0 router violations; deck passes
     - die 34,107 um2, 52.9% of the L, 51,746 cells synthesized
   * - T23
     - ffacbcc
     - top, six lanes
     - GDS; sign-off in one piece at 5897ebf, as in parts: SIGNOFF OPEN, 26 passed, open placement, macros
       and goals (pending rows); routing, DRC and LVS pass; DRC alone with seeds 2 to 4 passes
     - 0 (latch borrowing)
     - 0
     - +9.7 (FF)
     - 1 at the end of global route
     - 0 router violations; deck passes (492 windows); one 15 nm M2 gap that the deck does not report
       (``make metal-space-top``)
     - die 239,115 um2, cell area 2,305 um2, 10,690 cells synthesized
   * - T24
     - 83510c0
     - top, six lanes
     - GDS; sign-off stopped in its routing check after the clock check failed port skew (103 ps against
       62.5 ps)
     - 0 (latch borrowing)
     - 0
     - not read
     - not kept
     - 0 router violations; deck passes (492 windows); no M1 to M3 gap under 18 nm
     - die 239,115 um2
   * - T25
     - abacfc0
     - top, six lanes
     - GDS; sign-off in one piece at 3b6c3bf: SIGNOFF OPEN, 26 passed, open placement, macros and goals
       (pending rows); routing, levels, DRC and LVS pass (an earlier run from abacfc0 ended with the
       session, in its routing check)
     - 0 (latch borrowing)
     - 0
     - +13.4 (FF)
     - 2 at the end of global route
     - 0 router violations; routing check passes (350.3 mm, 182,810 vias); deck passes (492 windows); no
       M1 to M3 gap under 18 nm
     - die 239,115 um2, cell area 2,271 um2, 10,690 cells synthesized, 283.5 mW (estimate)

L3 and L4 carry the same RTL: L3 is the routed and signed-off run of it. T2 is timed at SS with ideal
clocks and placement parasitics.

Records: ``trial_netlist.rst`` (L1, L2, T1 and the choice of ``LANES``), ``lane_signoff.rst`` (L3),
``top_placement.rst`` (T2, T3), ``top_route.rst`` (L5, T5, T6), ``top_closure.rst`` (L6, T8 and its trial
folders), ``top_t9.rst`` (L7, T9), ``top_t10.rst`` (L8, T10 to T12), ``top_t13.rst`` (L9 to L11, T13 to
T16), ``top_t17.rst`` (T17 to T20, L12), ``top_t21.rst`` (L13, T21, T22), ``top_t23.rst`` (L14, T23),
``top_t24.rst`` (T24, T25),
``cycle_budget.rst`` (the lane's cycles a page on frames other than the reference page), ``scan_wire.rst``
(the lane's scan-only wire, three trial attempts).
