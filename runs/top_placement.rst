Top placement at six lanes
==========================

Run T2 places the top (commit eeb0922) with the six lanes as hardened blocks, from the views of the routed
lane (L3). The die is 620.2 x 417.4 um: three columns of two lanes, the upper row mirrored, 9.87 um plain
channels and a 9.98 um spine channel. The three pockets are 63.4 x 136.7 um.

During placement each lane stands in as the full-width south bar of its L plus a physical-only arm over the
rest, so that rows, taps and the top's cells reach the notches; the real lane returns after detailed
placement. Registers go to their pocket by module, and a gate joins a pocket only if all its grouped
neighbours are there.

.. list-table::
   :header-rows: 1

   * - Pocket
     - Cells grouped
     - Units
   * - 0 (west)
     - 3,010
     - dispatcher, spine stage 0, lane stages 0 and 1
   * - 1 (middle)
     - 4,378
     - registers, TAP, BIST sequencer, event counts, AXI4-Lite reset synchronizer, spine stage 1, lane
       stages 2 and 3
   * - 2 (east)
     - 2,695
     - collector with the order FIFO, spine stage 2, lane stages 4 and 5

Timing
------

The first placement at six lanes missed by 218.6 ps, and an earlier one at eight lanes by 643 ps. At eight
lanes the cause was registers missing on cross-die paths (the dispatcher's outstanding counts fed from the
collector, the BIST status gather, the central core reset); the top RTL now registers each of them once
per pocket and gives every pocket its own reset synchronizer. At six lanes the remaining miss came from the
reset pin::

   Startpoint: rst_n (input port)
   Endpoint: u_dispatch.upper_half$_DFFE_PP_
                               -390.2   slack (VIOLATED)

Synthesis merges each synchronizer's test-mode bypass into the gates behind it, so case analysis no longer
cuts the pin's path to the registers. The reset bounds now end at registers and give three core cycles, and
the minimum core reset grows to eight cycles to cover that skew between pockets.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset bound
     - WNS (ps)
     - TNS (ps)
   * - eight lanes, before the RTL registers
     - one cycle
     - -643
     - -1,574
   * - six lanes
     - one cycle
     - -218.6
     - -240.2
   * - six lanes
     - one cycle, ending at registers
     - -390.2
     - -3,702
   * - six lanes (T2)
     - three cycles, ending at registers
     - 0 (worst core-clock path +25.0)
     - 0

After T2 two RTL changes followed (commits d6d883a and a37364b). The dispatcher now leaves reset four
cycles after its pocket, so that its first order entry finds the next pocket running at the full release
skew. The placement of that RTL missed by 135.3 ps on a combinational round trip::

   Startpoint: u_mbist.session_mask[2]$_DFFE_PP_
   Endpoint: u_mbist.lane_start[2]$_DFFE_PP_
                               -135.3   slack (VIOLATED)

The BIST sequencer in the middle pocket held the lane, the dispatcher in the west pocket then worked out
the lane's idle state from its choice, and the sequencer read that idle back in the same cycle. The
dispatcher now reports idle from a register. Run T3 meets again: WNS 0, worst core-clock path +13.8 ps,
hold +51.9 ps, and all twelve top runs pass.

Checks
------

- The top's own placement check passes (27,781 top instances, 458 pins; every unit in its pocket, no top
  cell on a lane's L, pins on their sides) and fails on a layout with one lane-stage register moved onto a
  lane.
- OpenROAD's check_placement with the real lanes in place reports 6,129 overlaps and 3,315 padding faults,
  all of them top cells in the notches, which it reads as part of the lane's rectangle. This item stands in
  signoff/pending; the own check stands in for it.
- The early sign-off run on the placed top passes lock, placement (taps), sdc (49 items), constrained and
  exceptions.

Not run: clock tree, routing, top scan stitching, the whole sign-off run. A global-route trial left 5
overflowing edges at the upper lanes' notch edges, and 12 pins were above the 320 ps slew limit before
repair.

Clock tree and global route trial (T4)
--------------------------------------

The top's tree and global route ran once on T3's placement (commit a9740b7). Detailed route was not
started, because global route left overflow and the flow's own global-route step stopped at pin access.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst (ps)
     - Hold worst (ps)
     - clk latency, skew
     - Overflow
     - Instances
   * - tree, before repair
     - -24.9
     - -98.8
     - 404 to 436 ps, 32.1 ps
     - n/a
     - 28,051
   * - tree, after repair
     - +100.9 (SS)
     - +20.4 (FF)
     - 367 to 455 ps with lane pins
     - n/a
     - 28,150
   * - global route
     - +106.0 (SS)
     - +0.9 (FF)
     - 381 to 499 ps (SS)
     - 5 edges (M3 1, M5 4)
     - 28,150

Three faults stop the top here, and each is the next work:

- The lane's timing views are written with an ideal clock, so they leave out the lane's own insertion
  delay (352 ps mean at the registers, SS). The top's tree then clocks each lane pin with the staging
  registers while the lane's port registers fire later, a hold risk at the lane inputs that neither the
  views nor the top's timing see. Views written with the lane's tree propagated give 391 ps (SS) and 216 ps
  (FF); with them a trial ended at -23.4 ps setup and -42.0 ps hold at global route.
- The lane pins sit 0.27 to 0.34 um inside the notch edge, and the abstract's obstructions overlap 235 of
  the 236 signal pins, so 225 pins have no access point. Clearing a 0.53 um band along both inner notch
  edges in a scratch copy of the abstract gave every pin access and moved the overflow off the notch edges.
- The mirrored lanes' M6 pins lie 8 nm off the top's M6 tracks.
