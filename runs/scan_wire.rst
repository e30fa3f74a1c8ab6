Scan-only wire of the lane (S1 to S3)
=====================================

The requirements hold scan-only nets under 3% of the routed wire at each level. The routed lane (L5)
reads 6.45% with ``make scan-wire-lane``: 13,179 um in the scan-enable tree (3.46%) and 11,400 um of
chain wire (2.99%), against 381,243 um of signal wire. We bounded what any layout of this lane can reach
and made three attempts on trial copies of the lane flow, each routed and read with the same script.
None is committed.

Bound
-----

The lane has 10,152 scan flops, each with its own SE pin and SI hop. From the routed lane's pin
positions:

.. list-table::
   :header-rows: 1

   * - Quantity
     - um
   * - rectilinear spanning tree over the 10,155 SE pins and the port
     - 9,760
   * - least Steiner tree, proven lower bound (2/3 of the spanning tree)
     - 6,507
   * - expected routed tree (the present tree routes at 0.884 of its nets' spanning trees)
     - about 8,630
   * - chain, nearest pin of another flop's QN net for every SI (estimate)
     - 5,336
   * - 3% of the lane's functional wire
     - 11,055

The realistic floor is about 13,970 um (3.76%), and even the proven scan-enable bound with the optimistic
chain figure gives 11,843 um (3.21%). With a scan-enable pin and an SI hop on every flop, 3% cannot be met
in this lane.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Scan-only
     - Tree
     - Chains
     - Setup (SS)
     - Hold (FF)
   * - L5 flow
     - none
     - 6.45%
     - 3.46%
     - 2.99%
     - +58.1 ps
     - +13.2 ps
   * - S1
     - scan-enable tree rebuilt after placement on a spanning tree, at most 60 loads and 70 fF a net
     - 5.41%
     - 2.41%
     - 3.00%
     - +61.6 ps
     - +15.5 ps
   * - S2
     - chain order improved on the router's hop cost (string moves and 2-opt)
     - 6.06%
     - 3.51%
     - 2.55%
     - +21.7 ps
     - +16.4 ps
   * - S3
     - both, the tree limited to 10 levels (scan_en 1.23 ns at SS)
     - 5.12%
     - 2.51%
     - 2.60%
     - +35.7 ps
     - +15.3 ps

Figures are from each trial's final report and scan-wire run; every trial kept its chains balanced (8 of
1,269 flops), passed the lane scan shift simulation and routed with no violations. S3's placed netlist
was proved equivalent to the RTL with scan_en held at 0. S1's tree was 49 buffers deep, and S2's worst
setup path, on the input link slice, lost 36 ps, which we did not trace further.

Outcome
-------

The target stays open in ``signoff/pending`` with the committed lane's 6.45% and the cause above. S3's
5.12% is the best figure seen; it was not committed, because it needs two more scripts in the flow and
costs 25 ps of setup for a figure that still misses the target. The top reads 11.48% on its first route
(T5, ``make scan-wire-top``); its record is ``top_route.rst``.
