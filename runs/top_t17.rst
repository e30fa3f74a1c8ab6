Joined chains, a port latch's leaf and a pin end (T17 to T20, L12)
===================================================================

T16 ended 61.8 ps short of setup at the joined lane chains. T17 to T20 take that up, and with it two faults
that the next runs showed: a port latch clocked late, and the top's via onto one lane pin too close to a
lane wire. Figures are from the flow's own reports and from ``signoff run --only`` where named; the
lane's SRAM figures rest on their typical-only view and are estimates.

The joined chains (T16 read again)
----------------------------------

The miss at ``g_lane[0].g_present.u_lane/scan_in[0]`` was read again on T16's routed database at SS in
the eco mode (``report_checks`` with its SPEF and propagated clocks). The path runs from the upper lane's
scan output, which leaves the lane through its own lockup latch on the falling edge, through the pocket's
lockup latch, open in the same phase, into the lower lane:

.. code-block:: text

   625.0  clock clk (fall edge)
   381.9  clock network delay of g_lane[1] (upper lane)
   637.5  g_lane[1]/scan_out[0], from the upper lane's view (its own tree and latch included)
    47.3  buffer and wire to the pocket latch
    61.3  pocket latch D to Q, 5.2 wire
  1758.0  arrival at g_lane[0]/scan_in[0]
  1696.1  required: 1250 + 323.1 (g_lane[0] clock) - 30 uncertainty + 153.1 (the view's setup, negative)

Inside the lanes the scan input needs 193 ps to its first flop and the scan output 263 ps from its latch
(the lane's own report on its final database): the first flop of chain 0 is not far from its port, as
the record of T16 supposed. The half cycle from the falling edge has to hold both lanes' shares, the
pocket latch and wires (113 ps), the uncertainty and 59 ps between the two lanes' clock pins. The plan's
lane budgets (250 ps out, 500 ps in) already add up to more than the half cycle.

Outside shift the path has no function: ``scan_en`` is held at 0, every scan flop takes D and no SI pin is
observed. The top's constraints now make the path from each pocket latch false in ``func``, ``capture``,
``bist``, ``tap`` and the ECO's mode (commit eeab96a); in ``shift`` it keeps its setup and hold checks at
10 ns. The proof is ``make scan-join-paths`` on the final netlists: each of the 24 pocket latches drives
one lane scan input only, and each of the lane's 8 scan inputs reaches only the SI pin of one scan flop
whose SE comes from ``scan_en`` through buffers. ``make scan-join-paths-broken`` gives the flop behind
``scan_in[0]`` its SE from ``test_mode`` in a copy of the lane netlist, and the check fails on it.

T17 (eeab96a): a port latch clocked late
----------------------------------------

The flow ended with setup met (0 ps, latch borrowing) and hold +16.7 ps in the eco mode. Sign-off without
routing, DRC and LVS (``--only`` all other checks, recorded in ``signoff.csv``) passed slack in every mode
and corner; its only failure there was the pending row on the old miss. It failed ``clocks``:

.. code-block:: text

   FAIL  clocks       51 of 55 items passed, 471 s
         fail port_skew/func/SS/clk: 0.076764 ns (at most 0.0625), scan_lockup_out_25/CLK at 0.7291, mean 0.6524; 1 of 580 port registers over

The top's output lockup latch of ``scan_out[25]`` stood 52 um from its leaf buffer, a BUFx2 with that
latch as its only load, which was placed on the latch's spot from before the clock tree step. The tree
builder puts a leaf on its loads, and the latch had moved by the end of the step. Mutants passed; a fourth
survivor (110, ``lane_parse`` line 326, the idle state's start condition stuck at 1 in the logic of
``lit_sum``) is equivalent: in the idle state ``lit_sum`` is read by no state, and every exit from it
clears ``lit_sum`` in both designs, so no test can tell them apart.

T18 and T19 (97b026e): the leaf beside its load
-----------------------------------------------

T18 moved each leaf buffer of one load beside that load before the step's legalizing; the latch still
moved afterwards, and ``port_skew`` failed again (76.4 ps). T19 moves such leaves after the legalizing and
legalizes once more (nine leaves, the farthest 48.9 um). ``signoff run --only slack,clocks`` on T19: slack
105 of 105 and clocks 55 of 55 passed (setup 0 ps, hold +18.6 ps).

The flow's eco mode read -15.5 ps at the input slice of the dispatcher on T19 and -16.2 ps on T18. That
mode holds the core-side ports to 30 ps more than their budgets (the margin for flat timing), so the
budget itself is met by about 14 ps, as sign-off's slack shows.

T19's detailed routing ended with 9 violations that 19 rounds did not clear, one at ``out_data[12]`` of
every lane (M5 at lower lanes, M6 at all):

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:_02920_ inst:g_lane\[0\].g_present.u_lane
        bbox = (147.2050, 139.2570) - (147.2170, 139.3280) on Layer M6

The pin is on M5, and a supply via stack at the notch edge caps it, so the top reaches it only by a via to
M6 on its inner end. A lane net (``_031753_``) ran on M6 from 0.25 um inside the notch edge, and its via
landing beside the pin left 71 nm to the top's via, against 72 nm for a wide M6 shape. These are the
lane's real shapes, not grown ones, so the fault is in the lane.

L12 and T20 (dd00bc5): M6 clear over the pin ends
-------------------------------------------------

The lane now blocks M6 0.35 um deep and 0.1 um to either side over the inner end of each of its 70 M5
pins before routing, and the abstract takes those blockages out again, so that the top's vias land there.
L12 routed with 0 violations; its flow reads setup +87.6 ps and hold +13.6 ps. T20's global route ended
with an overflow of one track on one gcell edge, and detailed routing with 0 violations, before and after
the ECO; the eco mode ends with setup met (0 ps) and hold +11.3 ps, and three leaves moved beside their
loads (13.5 um at most).

Sign-off of L12 and T20
-----------------------

L12 gives SIGNOFF PASS (28 passed, 1,630 s with other runs beside it; setup +101 ps at SS, hold +10.8 ps
at FF, 46.26 mW, coverage 97.2% and 95.9%, mutants 90% and 90%, the same five lane survivors as L10b). The
run first went to a folder of its own; the top's ``levels`` check then found no lane run on the new GDS and
the top counted the lanes without their power (5.04 mW in all). The lane was run again into the command's
own folder, which the top and flat timing read, with the same verdict and figures.

T20, in parts (``--only``, each with its own folder):

.. code-block:: text

   SIGNOFF PARTIAL zdec (not signed off): 23 passed; open: placement, macros, goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: routing, drc, lvs
   figures: ... power_mw=282.61 period_ns=1.25 setup_slack_ns=0 hold_slack_ns=0.00839 ...
   PASS  drc          3 of 3 items passed, 5833 s
   PASS  lvs          7 of 7 items passed, 876 s

IR drop is 0.87% on VDD and 0.74% on VSS. Placement reads 4,314 overlaps and macros 133,585, the lane read
as a rectangle (pending rows). Mutants pass; the four survivors are T13's three and survivor 110 above.
The own checks on T20 and L12 (``top-check``, ``top-final-check``, ``top-bumps-check``, ``vt-share``,
``scan-join-paths``, ``scan-shift-top``, ``bist-sim-top``, ``reset-x-top``, ``check-floorplan``,
``lane-checks``, ``scan-shift-lane``, ``reset-x-lane``, ``flat-timing-lane``, each ``-broken`` run where
one exists) pass. ``scan-wire-lane`` reads 6.45% and ``scan-wire-top`` 8.32%, both over 3% (pending
rows). Flat timing of the lane: +101.1 ps setup and +10.6 ps hold at FF, in four modes; an earlier run of
it read L10b's netlist, still in the lane's sign-off folder then, and its figures are not used. Flat
timing of the top (``make flat-timing-top``, T20 with L12 in every lane) passes in five modes at SS and FF:
setup met (0 ps, latch borrowing), hold +38.2 ps at SS and +12.9 ps at FF.

Mean clock arrival at the registers of the routed top T20 (fourteen stages, lane L12), from sign-off
timing with extracted parasitics (ps, midway between early and late):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - ``clk``, west pocket (796)
     - 659
     - 379
   * - ``clk``, middle pocket (625)
     - 676
     - 385
   * - ``clk``, east pocket (819)
     - 643
     - 370
   * - ``axil_clk``, middle pocket (396)
     - 644
     - 359
   * - ``clk``, all registers of the flat design, lanes included
     - 652
     - 379

The first run of the routing check on T20 was stopped before its verdict, with the first pass and half of
the second done. Run again in a folder of its own (``--only routing -j 8``), it passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 13144 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=3.6348e+05

Its first pass (tiles of 17 um, 1.6 hours) found the same four markers as the stopped run, between the
top's own nets only, none at a lane pin:

.. code-block:: text

   strip 1  Corner Spacing   (179.4470, 205.9380) - (179.4550, 205.9560) on M2
   strip 2  Lef58EolKeepOut  (201.9550, 179.8740) - (201.9550, 179.8920) on M2
   strip 2  Lef58EolKeepOut  (337.9270, 206.9100) - (337.9270, 206.9280) on M2
   strip 2  Lef58EolKeepOut  (337.9270, 207.7560) - (337.9270, 207.7740) on M2
   strips 3 and 4: none

The second pass (tiles of 21.3 um, 2.1 hours) found none of them, and 19 others: one corner spacing on M4
at (144.461, 210.936) in strip 1; fourteen spacing, end-of-line and keep-out markers on M4 at three places
and one corner spacing on M5 at (278.808, 205.996) in strip 2; none in strip 3; three keep-out markers on
M4 at (541.865, 210.912) in strip 4. The M4 markers all lie between y = 210.912 and 210.936, on short M4
jogs of 57 to 63 nm between a V3 and a V4 via in the spine channel (``clock_trunk_registers_0_10_out`` has
one from x = 223.692 to 223.749). No marker was found by both passes, so the command left them all out as
markers of its tiles' edges, and no third pass ran. The router's own last check on the same database
found no violation, and the deck passes on the windows it draws.

On the same day, after the correction of the command's notes on closing, the two tool rows were read again
on T20 (``--only placement,macros``, own folder): 4,314 overlaps in placement and 133,585 in macros, as
before, so both rows stay. The lane's timing views are written one corner a session from an SDC without
driving cells (``flow/zdec_lane/abstract.tcl``); their clock-to-output arcs read 457 to 539 ps in the slow
view, 315 to 371 ps in the typical and 234 to 279 ps in the fast, so the fast view carries no slow delays.
