Trial netlist
=============

The first complete lane RTL passed all six runs of the lane bench and was synthesized at the slow corner
with RVT and LVT cells (run L1, commit ad87b9b). We then placed it with scan on the L-shaped floorplan (run
L2, commit df2aa2e). The top was synthesized with its lanes as black boxes (run T1).

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Plan
   * - lane, synthesis (L1)
     - 55,477
     - 11,243
     - 14,991 (7,374 of it macros)
     - 24,000 instances
   * - lane, placed with scan, taps and repair (L2)
     - 64,223 instances
     - 11,243 scan flops, 8 lockup latches
     - 50.6% of the 32,379 um2 L
     - 53%
   * - top without lanes, eight lanes (T1)
     - 10,037
     - 3,320
     - 1,534
     - 15,000 instances

The lane is 2.3 times the plan's estimate. Most of it is register state that the plan did not count:
the Huffman unit (about 28,000 cells, with 128-bit word registers for each stream and for the words shared
between streams) and the copy unit's word registers and rotator. Six lanes and the top come to about
6 x 64,000 + 10,000 = 394,000 instances as placed, and eight lanes to about 522,000, so ``LANES`` is set
to 6, the count nearest the planned 207,000. The lane is still far off 24,000, and the specification's
size figures are corrected to the trial's instead of padding or cutting the design. The requirements take
the throughput in proportion to the lane count, so the six-lane target is 6/8 of 9,362, which is 7,022
output bytes per 1,000 cycles. The locked goal still reads 9,362 and stands in signoff/pending.

Lane size
---------

At the plan's 153 um side the placed lane filled 83% of the L. We set the side from the trial: 192.78 um,
a multiple of 0.81 um so that the notch corner (a third of the side, 64.26 um) falls on both the 0.054 um
site grid and the 0.27 um row grid. The floorplan check then reads 50.6% over the L (target 53%).

Placed timing (L2)
------------------

::

   worst slack max -147.7
   tns max -1877.0
   worst slack min 16.0
   u_sequence.u_build.width[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1201.9 1349.6 -147.7 (VIOLATED)
   u_sequence.u_build.threshold[0]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L) 1200.7 1328.1 -127.4 (VIOLATED)

About 30 endpoints fail, all in table builds and stream set-up: 14 in the sequence unit's FSE table build
(the state-width and threshold computation, about 35 cell levels from value_q), 10 in the Huffman table
build, 4 in the Huffman stream set-up (jump table to literals_left, -66 ps) and 1 in the Huffman byte
reader. The decode loops themselves meet. These paths are being split in the RTL; the target is a placed
WNS no worse than -60 ps.

What was not run
----------------

Clock tree, routing, sign-off timing with extracted parasitics, and the top's placement. The placed
lane's equivalence with its RTL is not yet proved: the check ended without an answer (register names of
the reference did not pair with the netlist's).
