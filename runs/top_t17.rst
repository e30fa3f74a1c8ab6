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
