Top passes T10 to T12
=====================

T10 to T12 follow from the open items of T9: flat timing missed setup by 7.7 ps at SS, and the DRC deck
found five V4 spacing faults at the lane pins. The lane is L8, rebuilt from the same scripts as L7 and
signed off again with the same figures (SIGNOFF PASS, setup +41.2 ps, hold +10.9 ps, 46.22 mW).

Scan outputs on the slow clock (T10)
------------------------------------

The two worst flat-timing paths of T9 both started at a top scan output latch clocked by axil_clk. The
same path on the T9 layout, timed with the sign-off SDC and with the ECO's margin:

.. code-block:: text

   Startpoint: scan_lockup_out_25 (negative level-sensitive latch clocked by axil_clk)
   Endpoint: scan_out[25] (output port clocked by clk)
     1250.0   clock axil_clk (fall edge)
     2059.0 v scan_lockup_out_25/Q (DLLx1_ASAP7_75t_L)
     2086.7   data arrival time
     1875.0   clock clk (fall edge)
     -510.0   output external delay (480 ps and the ECO's 30 ps)
      -19.4   slack (VIOLATED); +10.6 with the sign-off SDC

Outside shift the scan outputs are timed from the falling edge of clk. A latch on clk opens at that edge
and has a full core cycle to the next one. A latch on axil_clk opens at axil_clk's falling edge, which is a
rising edge of clk, and has half a cycle. Chains 25 and 26 hold registers on both clocks, and the
stitching had put the larger segment, on clk, first. The segment on clk now goes last (``SCAN_LAST_CLOCK``
in the top's flow settings), so every scan output leaves through a clk latch. The axil_clk segment comes
first, and the lockup latch between the two segments stays.

With the test pins free, the ECO's repair on T9 led with ``scan_out[25]`` at -81.6 ps, took back every
step and changed nothing. The SDC's eco mode now holds ``test_mode`` and ``scan_en`` at 0 as func does,
and adds 30 ps to every core-side port budget, outputs included. On T10 the ECO found no setup miss and
added 170 hold buffers, sign-off passed 23 checks with slack met (hold +11.0 ps), and flat timing passed
in every mode at both corners.

V4 spacing at the lane pins (T11)
---------------------------------

The faults of T9, and nine on T10 (counted by a run of the deck's V4 spacing rule alone on the merged
GDS, 12 s), all have one form. A lane pin wire on M4 ends in a lane via up to M5. The top comes down on
the next M5 track, 48 nm over, and its V4 lands on the pin wire 24 nm from the lane's V4, against 33 nm:

.. code-block:: text

   M4 lane (341.616 259.152 342.116 259.176)   wire of pin in_data[16]
   V4 lane (341.616 259.152 341.640 259.176)
   M5 lane (341.616 255.216 341.640 259.176)
   V4 top  (341.664 259.152 341.688 259.176)
   M5 top  (341.664 258.436 341.688 259.176)

The abstract has no cuts, and beside a via the lane's M5 wire keeps its own width in the abstract, so the
router saw a free track. ``lane_abstract.py`` now reads the routed lane's DEF and, for each lane via in the
pin corridors and round the pin wires, blocks the metal 25 nm beyond the cut on each layer where the via is
not on a pin. That reaches 1 nm into the next track, so the top's wire, and its via, keep off it. A
keep-out is cut back from every signal pin. The abstract gained 5,761 such shapes.

Two other versions were tried in a trial folder. Keep-outs only inside the zones where the abstract's
shapes are exact (1,333 shapes) left nine V4 faults, because the M5 wires beside a via keep their width
outside those zones too. Pricing area lower in the ECO's repair (``tools/top_eco.tcl``) let it place 279
buffers in place of 222, and it ended at -5.5 ps in the eco mode in place of -5.6 ps.

On T11 the V4 rule found no fault, and slack passed, but the clocks and electrical checks failed:

.. code-block:: text

   FAIL  clocks       50 of 55 items passed
         fail slew/func/TT: 73.173 ps (at most 60), gathered_fail[14]$_DFF_P_/CLK; 35 of 2919 pins over
   FAIL  electrical   26 of 31 items passed
         fail slew/func/SS: 2 pins over; worst gathered_fail[5]$_DFF_P_/D 0.3512 ns (at most 0.32)

Leaf buffers in the pockets (T12)
---------------------------------

The leaf that drives ``gathered_fail[14]`` stood at (335.8, 205.2) in the spine channel, with its 35
registers at (345.1, 161.6) in the middle pocket, 53 um away. The tree builder's buffers join no group, so
legalizing put every leaf of the pocket registers outside the pocket regions, most of them 20 to 60 um from
their registers; on T10 the slew had stayed under the limit by chance. After the tree, a buffer whose
loads all belong to one pocket or spine group now joins that group, at the middle of its loads (79
buffers). The far leaves that remain drive the lanes' clock pins or registers in two groups.

.. list-table::
   :header-rows: 1

   * - Item
     - T9
     - T10
     - T11
     - T12
   * - commit
     - 492e025
     - 4bc3e7e
     - 10d41b5
     - 87e90bc
   * - ECO: setup ends in eco mode, hold buffers
     - 84 (unrepaired), 18
     - 0, 170
     - 19 (-5.5 ps), 136
     - 0, 33
   * - sign-off slack, worst hold (FF)
     - met, +2.4 ps
     - met, +11.0 ps
     - met, +8.3 ps
     - met, +8.5 ps
   * - clocks, electrical
     - pass
     - pass
     - fail (slew)
     - pass
   * - flat timing, setup at SS
     - -7.7 ps (func, capture, bist, tap)
     - met in every mode and corner
     - func met (others not run)
     - met in every mode and corner
   * - V4 faults in the merged GDS
     - 5 (deck)
     - 9 (V4 rule alone)
     - 0 (V4 rule alone)
     - 0 (V4 rule alone)
   * - IR drop, VDD and VSS
     - 1.06%, 0.85%
     - 1.20% (worst rail)
     - not recorded
     - 0.81%, 0.82%
   * - scan-only wire
     - 8.27%
     - not run
     - 8.28%
     - 8.35%

Every sign-off slack figure above is from the sign-off command (1.6d) on the routed top. On T12 it ran in
parts: every check but routing, DRC and LVS in one run (23 passed; placement, macros and goals open, as on
T9), then DRC, routing and LVS each in a run of its own.

DRC on T12 passed every judged rule. The deck ran on 530 of the die's 2,646 windows, which the command
draws, and counted 542,759 markers in 17 rules that stock blocks break too, which it does not judge:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2687 s
         fail pending/*: nothing fails under the pending row zdec:drc: remove the row
         note: the deck ran on 530 of the die's 2646 windows; --seed draws others

The only failing item was the pending row itself, which has gone. The V4 spacing rule alone, run on the
whole merged GDS, found no fault, so the windows that the deck left out hold no V4 fault either; the other
rules were not run on them.

Own checks on T12: ``top-check``, ``top-final-check``, ``top-bumps-check``, ``vt-share``,
``scan-shift-top`` (28 chains), ``bist-sim-top`` (42 of 42 macros), ``reset-x-top``, each ``-broken`` run
and ``flat-timing-top`` (five modes, SS and FF) passed; ``scan-wire-top`` failed at 8.35% (29.9 mm of
358.0 mm: chain nets 20.0 mm, enable tree 6.3 mm, scan branches of shared nets 3.6 mm).

LVS on T12 passed (7 of 7 items, 649 s); the command traces the GDS's metal and vias to the cells' pins,
since the kit has no LVS deck, and takes the lanes as their pins.

The routing check ran on T12 in a run of its own. Its first pass checks four strips of about 180 um, 26 to
31 minutes each, and found 27 markers:

.. list-table::
   :header-rows: 1

   * - Marker
     - Between
     - Count
   * - end-of-line keep-out (M2 to M4)
     - a top wire and the lane abstract's obstruction at a pin
     - 22
   * - end-of-line keep-out
     - two top nets
     - 4
   * - minimum width
     - a top net
     - 1

One of the first kind, in lane 0 at the west notch edge:

.. code-block:: text

   PIN in_valid  M4 (127.897 183.456 128.420 183.480)   lane frame, pin and its wire
   OBS           M4 (127.895 183.479 127.969 183.553)   keep-out round a lane via, cut back from the pin
   violation type: Lef58EolKeepOut  srcs: net:_03800_ inst:g_lane[0].g_present.u_lane
   bbox = (138.8410, 194.4000) - (138.8410, 194.4230) on Layer M4

The keep-out round a lane via next to the pin's inner end is cut back from the pin but still stands in the
pin's end-of-line zone, so the top's wire that ends on the pin meets it. The router's own check passes all
27.

A trial in its own folder cut each keep-out back 60 nm round every signal pin in place of 0 (a copy of
``lane_abstract.py`` outside the repository; the committed script is unchanged). The router's checker, run
bare on one box of 75 x 160 um over the west pocket (it also counts false markers at its tiles' edges, so
only the two runs' counts compare):

.. list-table::
   :header-rows: 1

   * - Layout
     - Top wire against lane obstruction
     - Between top nets
     - V4 faults (whole GDS)
     - Sign-off slack, clocks, electrical
   * - T12
     - 7
     - 17
     - 0
     - pass, hold +8.5 ps
   * - trial, keep-outs 60 nm clear of the pins
     - 0
     - 14
     - 0
     - pass, hold +9.8 ps

The change takes away the markers at the lane pins in that box and keeps the V4 spacing. It was not taken
into the flow in this pass, because the top's full sign-off with the routing check takes more than three
hours; it is the next change for the routing item. The markers between the top's own nets remain in both.

The command's second pass, with another tile grid to drop false markers at tile edges, had not finished its
first strip after 67 minutes and was stopped, so the check has no verdict on T12.
