Top closure pass (T8)
=====================

T8 is the top rebuilt from synthesis to GDS (commit dcb5b2b for the layout, d27d1bd for the sign-off run)
after the misses of T5 were worked off one class at a time, each on a trial top in a folder of its own. The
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
     - 0.99%
     - 1.01%

G1's figure was taken with the lanes' power set by hand to the lane's own run (46.22 mW each), since the
lane had not yet been signed off again on its rebuilt GDS.

Lane abstract
-------------

- On M1 and M2 the whole L is blocked again; the top had used about 1 mm of M2 over the lanes in T5 (of
  372 mm), against 6 to 15 mm on each of M3 to M7. Global route still ends with one overflowing edge.
- The routing check of T5 had not finished its first strip after 2 h 40 min. On G1 it finished each strip
  in about 27 minutes and found 558, 405 and 211 end-of-line markers in the first three, all at the inner
  end of a lane pin: where the lane's wire overhangs its pin by a few nanometres, cutting the pin out of the
  obstruction left a sliver, which the checker reads as a foreign shape. Slivers under 50 nm are now dropped.
  A check of pocket 0 with the new abstract shows none at the pins. Besides the slivers, the three strips had
  8 markers between the top's own nets (corner spacing, minimum width, end-of-line spacing).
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

The first sign-off run of T8 was killed by the kernel's out-of-memory handler 16 minutes in, while the
sign-off command traced the GDS for LVS (36 GB) beside the other checks and the flat timing check. It had
also timed capture at 10 ns: the reset edit had turned three shift-only branches of the top SDC into
shift-and-capture branches. The flow's own SDC takes neither branch, so the layout was not affected. After
the SDC was mended (d27d1bd) the run was repeated in three parts with their own output folders: every check
but routing and LVS, routing alone, and LVS alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T8
   * - sign-off checks passed (of those run)
     - 16
     - 22, with lvs and routing run apart
   * - setup, worst at SS
     - -1,396 ps (capture, reset ports)
     - -8.6 ps (scan-only lockup latch path, func, capture, bist, tap)
   * - hold, worst
     - +10.4 ps
     - +1.75 ps
   * - clock slew, worst
     - 62.3 ps (limit 60)
     - 46.8 ps
   * - static IR drop, VDD / VSS, at 282 mW
     - 6.85% / 5.40%
     - 0.99% / 1.01%
   * - deck DRC outside stock classes
     - 2 (V4 spacing)
     - 1 (V4 spacing)
   * - detailed route violations
     - 0
     - 0
   * - scan-only wire at the top
     - 11.48%
     - 10.33%
   * - flat timing, func, setup at SS / hold at FF
     - -84.7 / -11.8 ps
     - -5.8 / +1.7 ps

From the sign-off report of T8 (every check but routing and LVS)::

    PASS  equiv        6 of 6 items passed, 85 s
    PASS  crossings    12 of 12 items passed, 116 s
    FAIL  slack        97 of 105 items passed, 147 s
            fail setup/func/SS: -0.008605 ns (at least 0), g_lane[0].g_present.u_lane_stage.g_scan_join.g_chain[7].scan_lockup.u_latch/Q to g_lane[0].g_present.u_lane/scan_in[7]
            fail output_setup/func/SS: -0.001726 ns (at least 0), scan_lockup_out_25/Q to scan_out[25]
    PASS  clocks       55 of 55 items passed, 260 s
    PASS  ir           2 of 2 items passed, 744 s
    FAIL  drc          3 of 4 items passed, 2494 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (544.40, 216.64) in zdec; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL zdec (not signed off): 22 passed; failed: drc, slack; open: placement, macros, goals

The project's own checks on T8's final netlists and layout: scan shift passes on all 28 chains and the
broken copy fails on chain 11; BIST passes 42 of 42 macros and a stuck bit fails lane 2's literal ring
alone; the four-state reset check passes on the RTL and both netlists; SLVT share is 0% at both levels;
no top cell lies on a lane's L of the final layout (``make top-final-check``). Flat timing ran in func at SS and FF and in shift at SS; it was stopped
before the other modes to leave memory for the LVS run, so capture, bist, tap and shift at FF were not
run on T8.

Open, with the next step for each:

- slack: the pocket lockup latch path has half a core period, since the upper lane's own output latch
  releases the bit on the falling edge. Driving the lane pin from the latch without the repair buffer, or a
  stronger latch, recovers about 10 ps; both want an ECO round on the routed database.
- drc: the last V4 fault is a top via next to the lane's via on the same pin. The router needs the lane's
  pin vias without treating them as foreign, for example as cut shapes of the pin itself.
- placement: the pocket and spine regions must not nest.
- routing: the check needs a run of its own of about two hours on T8.
- scan-only wire: 10.33% against 3%, with the enable tree and the shared nets' branches alone over 3%.
