Top closure pass (T8)
=====================

T8 is the top rebuilt from synthesis to GDS (commit 767c1d9) after the misses of T5 were worked off one class at a time, each on a trial top in a folder of its own. The
lane was rebuilt from the same netlist and signed off again (L6), because the file list it shares with the
top had changed. This record gives each cause and fix, then the figures of T8.

Supply grid
-----------

T5 dropped 6.85% on VDD and 5.40% on VSS at 282 mW against 1.6%. The drop analysis showed a floor of 20 to
25 mV over the whole die and 42 mV in the pockets, with up to 13.6 mA in a single M9 strap next to a bump:
M8 and M9 have 0.4 ohm a square, and each bump fed one 1.6 um strap at a 50 um pitch. The kit allows straps
of 2 um at most on both layers, so we filled M8 and M9 with 2 um straps at a 3 um pitch, VDD and VSS in
turn, and let each bump feed every strap of its net under its 16 um pad (two or three straps, three points
each).

The analysis also draws a block's current at the centre of each of its supply pin shapes. With the lane's
straps as whole pins, the current of every lane converged on its middle, which added about 20 mV along the
straps inside the lanes. The lane's own run takes its M6 pins as ideal, so the top's view now writes each
strap as pieces of about 5.4 um, and the draw is spread along the straps as the lane's rails spread it.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Lane pins
     - VDD drop
     - VSS drop
   * - T5
     - 1.6 um straps, M8 every 25 um, M9 every 50 um
     - whole straps
     - 6.85%
     - 5.40%
   * - trial G1
     - 2 um straps every 3 um on M8 and M9
     - 5.4 um pieces
     - 1.05%
     - 1.04%
   * - T8
     - as G1
     - as G1
     - 1.19%
     - 1.01%

G1's figure was taken with the lanes' power set by hand to the lane's own run (46.22 mW each), since the
lane had not yet been signed off again on its rebuilt GDS.

Lane abstract
-------------

- On M1 and M2 the whole L is blocked again; the top had used about 1 mm of M2 over the lanes in T5 (of
  372 mm), against 6 to 15 mm on each of M3 to M7. Global route still ends with one overflowing edge.
- The routing check of T5 had not finished its first strip after 2 h 40 min. On G1 it finished each strip
  in about 27 minutes and found 558, 405 and 211 end-of-line markers in the first three, all at the inner
  end of a lane pin. Cutting the pin out of the lane's own wire leaves the rest of that wire, which the
  checker reads as a foreign shape against the pin's end. Dropping the short pieces cleared pocket 0, but
  the rule also dropped thin wire pieces that continue a pin into the lane, and the top's router then laid
  wires over the lane's own metal: the LVS trace of that layout (T8a) found 5 shorts between top nets and
  lane pins. A rule that keeps such wires left 209 markers in pocket 0, because many lane wires run on in
  line with their pin. The lane's metal is therefore an obstruction again, as in T5, and the markers stay
  open. Besides them, the three strips had 8 markers between the top's own nets (corner spacing, minimum
  width, end-of-line spacing).
- T5's deck found two V4 spacing faults where a top via met a lane via at a pin. We tried the lane's vias in
  the pin corridors as cut obstructions: detailed route then ended with 25 cut shorts and one cut spacing
  fault, each a top via on a pin right over the lane's own via, and could not clear them. The obstructions
  were taken out again; T8's detailed route ends with no violation.

Resets and capture
------------------

Crossings found ``axil_rst_n`` at 412 registers and ``rst_n`` at 113 in func, bist and tap. Synthesis wrote
each synchronizer's test bypass with the redundant term ``rst_n_in & sync``, which case analysis of
``test_mode`` cannot cut, also under a dont-touch. The bypass is now an instantiated INVx1 and AO22x1 with the
same function. Capture patterns hold the resets inactive, so the capture SDC sets the three reset pins to 1,
and the capture reset budget (which had missed by 1,396 ps on a pin-to-pin path) is gone. Shift still times
the resets (worst +3.1 ns on a trial).

Scan joins
----------

Equivalence and the RTL check failed on 48 lane scan inputs that the RTL tied low while the layout joined
the chains. The joins and their lockup latches are now in the RTL, in the lower lane's staging, and the
stitching builds only the top's own four chains. Both checks prove all 528 lane pins.

Clock trunks
------------

Flat timing had missed setup by 84.7 ps and hold by 11.8 ps on stream ports, since the top's registers saw
the clock about 170 ps before the lanes' registers. ``clk`` and ``axil_clk`` now both run on trunks, with a
register branch of 14 stages for ``clk`` and 22 for ``axil_clk`` (specification, Clock distribution). The
103 clock pins at up to 62.3 ps of slew sat on two leaves of 63 and 64 registers; leaves now hold 40 at
most. On the trial the worst slew was 51.4 ps and sign-off hold +1.9 ps at FF.

Sign-off runs
-------------

The first layout of this pass (T8a, commit dcb5b2b) went through sign-off in parts: every check but routing
and LVS, then LVS alone. A first whole run had been killed by the kernel's out-of-memory handler 16 minutes
in, while the command traced the GDS for LVS (36 GB) beside other runs. That run had also timed capture at
10 ns, because the reset edit had turned three shift-only branches of the top SDC into shift-and-capture
branches; the flow's own SDC takes neither branch, and the SDC was mended (d27d1bd). T8a missed slack on two
scan-only paths by 8.6 and 1.7 ps, and its LVS trace found the 5 shorts described above. T8 is the same
flow with the lane abstract of T5 at the pins, rebuilt and judged in three parts: every check but routing,
DRC and LVS; DRC; LVS. The routing check takes about two hours on the top and was not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T8
   * - sign-off checks passed (routing not run on T8)
     - 16
     - 24
   * - setup, worst at SS
     - -1,396 ps (capture, reset ports)
     - 0 ps (latch borrowing), every mode
   * - hold, worst
     - +10.4 ps
     - +6.3 ps
   * - clock slew, worst
     - 62.3 ps (limit 60)
     - 53.0 ps
   * - static IR drop, VDD / VSS, at 282 mW
     - 6.85% / 5.40%
     - 1.19% / 1.01%
   * - LVS trace
     - clean
     - clean (T8a: 5 shorts)
   * - deck DRC outside stock classes
     - 2 (V4 spacing)
     - 4 (V4 spacing)
   * - detailed route violations
     - 0
     - 0
   * - scan-only wire at the top
     - 11.48%
     - 10.33%
   * - flat timing, func, setup at SS / hold at FF
     - -84.7 / -11.8 ps
     - -2.5 / +6.3 ps

From the sign-off reports of T8::

    PASS  equiv        6 of 6 items passed, 115 s
    PASS  crossings    12 of 12 items passed, 154 s
    PASS  clocks       55 of 55 items passed, 306 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  drc          3 of 4 items passed, 2149 s
            fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (544.40, 216.64) in zdec, (341.65, 200.80) in zdec, (341.65, 216.64) in zdec and 1 more; stock blocks have none
    PASS  lvs          7 of 7 items passed, 843 s

The project's own checks on T8's final netlists and layout: scan shift passes on all 28 chains and the
broken copy fails on chain 11; BIST passes 42 of 42 macros and a stuck bit fails lane 2's literal ring
alone; the four-state reset check passes on the RTL and both netlists; SLVT share is 0% at both levels;
no top cell lies on a lane's L of the final layout (``make top-final-check``). Flat timing ran in func at SS
and FF; capture, shift, bist and tap were not run on T8.

Open, with the next step for each:

- drc: the V4 faults are top vias next to the lane's via on the same pin. The router needs the lane's pin
  vias without treating them as foreign, for example as cut shapes of the pin itself.
- placement: the pocket and spine regions must not nest.
- routing: a run of about two hours on T8, and an abstract whose pins include the lane's wire in line with
  them, so that the end-of-line markers at the pins go.
- flat timing: the stream input budget counts from the mean arrival over every register; the register
  branch of the clock trunk sets it within a few ps.
- scan-only wire: 10.33% against 3%, with the enable tree and the shared nets' branches alone over 3%.
