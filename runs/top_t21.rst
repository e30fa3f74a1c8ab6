Lane sized for 53% (L13, T21, T22)
==================================

L12 filled 48.3% of its L at placement, under the specification's 53% target for lane utilization. The
box of 192.78 um had been set from the first complete synthesis (about 55,500 cells), and the lane shrank
in later RTL (51,455 cells), so the lane carried about 10% more area than the target asks. L13 to T22 take
that up. The lane's SRAM figures rest on their typical-only view and are estimates.

L13: the lane at 184.68 um
--------------------------

The box is now 184.68 um square (228 times 0.81 um, so that its third falls on the site and row grid)
with a 61.56 um notch. Nothing else changed: the macro columns, pin edges, grid and notch blockages are
placed by query from the die and core, and the flow ran unchanged from the floorplan on. ``make
check-floorplan`` on the placed lane:

.. code-block:: text

   PASS utilization over the L: 52.7% of 29689 um2 (target 53%, at most 54%)
   PASS ports on the notch's inner edges: 236 of 236
   PASS chain balance: 1269 to 1269 flops (at most 10 apart)

The lane routed with 0 violations and gives SIGNOFF PASS (28 passed). Its clock tree spreads wider: in
the slow view, at the smallest clock slew, the minimum clock tree path reads 271 and 278 ps (rise and fall)
against 299 and 314 ps in L12's, and the maximum 357 and 383 ps against 354 and 375 ps.

.. list-table::
   :header-rows: 1

   * - Lane
     - L12 (192.78 um)
     - L13 (184.68 um)
   * - utilization over the L, placed
     - 48.3%
     - 52.7%
   * - die area
     - 37,164 um2
     - 34,107 um2
   * - setup at SS, hold at FF (sign-off)
     - +101 ps, +10.8 ps
     - +49.6 ps, +16.0 ps
   * - flat timing, four modes
     - +101.1 ps, +10.6 ps
     - +48.4 ps, +16.0 ps
   * - workload power, IR drop on VDD and VSS
     - 46.26 mW, 0.29% and 0.25%
     - 46.28 mW, 0.33% and 0.32%
   * - routed signal wire, scan-only share
     - 374.8 mm, 6.45%
     - 384.0 mm, 6.55%

The setup margin halved. In both runs the worst setup path is the same kind: ``in_valid`` into the input
slice (``u_in_slice``) under the lane's port budget, met in every mode at SS.

T21: the top on L13, and a hold miss in flat timing
---------------------------------------------------

The top's die follows from the lane's abstract: 595.928 x 401.248 um (239,115 um2, 7.6% less than T20's
258,913 um2). The bumps fall on the same 50 um grid as before, so ``signoff/zdec_bumps.toml`` is
unchanged (``make top-bumps-check`` passes). Global route ended with one track of overflow on one gcell
edge and detailed routing with 0 violations. The sign-off run passed every check up to the IR drop, with
placement and macros open on their tool rows (4,809 and 124,078 overlaps, the lane read as a rectangle).

Flat timing of the top failed in ``func`` at SS by 0.8 ps of hold, on the stream inputs into the
dispatcher's input slice in the west pocket:

.. code-block:: text

   576.5  clock arrival at the input budget (the mean over every register, lanes included)
   707.9  s_axis_tdata[113] at u_dispatch.u_in_slice.main_data[113]/D (input buffer, rebuffer, AO331)
   689.0  clock arrival at that register (fourteen trunk stages and the pocket's tree)
   708.7  required: 689.0 + 8.0 uncertainty + 11.7 hold
    -0.8  slack

The input budget counts from the mean clock arrival over every register, which the lanes' registers set,
while the top's registers hang from the trunk. With L13 in the lanes the stream inputs lost 39 ps of hold
against T20 (+38.2 ps), so the top's registers now see the clock too late against that mean. The T21
sign-off run was stopped in its routing check, and its layout checks did not finish.

T22: one trunk stage less
-------------------------

The register branch of the clock trunk stands in for the lane's insertion delay, and a stage adds about
24 ps at SS. T22 keeps thirteen stages instead of fourteen (``flow/zdec/clock_trunk.tcl``) and reruns the
top from the clock tree step. Global route again ended with one track of overflow on one edge, and
detailed routing with 0 violations.

Flat timing of T22 passes in all five modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - ``func``
     - +16.0
     - +8.8
   * - ``shift``
     - +18.0
     - +4.9
   * - ``capture``
     - +16.0
     - +8.8
   * - ``bist``
     - +16.0
     - +8.8
   * - ``tap``
     - +16.0
     - +8.8

Setup is met in every mode (0 ps, latch borrowing at the pocket lockup latches). The worst hold is still
on the stream inputs into the dispatcher's input slice: ``s_axis_tdata[123]`` at SS (+16.0 ps) and
``s_axis_tdata[115]`` at FF (+8.8 ps in ``func``, +4.9 ps in ``shift``), against +38.2 ps and +12.9 ps on
T20. The stage removed gave 16.8 ps at SS, against about 24 ps expected; the cause was not looked into.

Sign-off of L13 and T22
-----------------------

L13 gives SIGNOFF PASS (28 passed), with the figures in the table above. The first run of T22 in one
piece was killed by the machine running out of memory 15 minutes in, while three flat timing runs of the
project (7 GB each at FF) ran beside it; its sign-off process had grown to 37 GB. It was then run in parts,
each alone or beside small runs:

.. code-block:: text

   SIGNOFF PARTIAL zdec (not signed off): 23 passed; open: placement, macros, goals; not applicable: frozen, antenna, rebuilt, faults, record; not run: routing, drc, lvs
   figures: bench_out_bytes_per_kcycle=7728 ... die_area_um2=2.3911e+05 ... power_mw=282.7 period_ns=1.25 setup_slack_ns=0 hold_slack_ns=0.007447 ...

IR drop is 0.55% on VDD and 0.84% on VSS at 282.7 mW. Placement reads 4,382 overlaps and macros 123,794,
the lane read as a rectangle (pending rows). The own checks on T22 (``top-check``, ``top-final-check``,
``top-bumps-check``, ``scan-join-paths``, ``vt-share``, ``scan-shift-top``, ``bist-sim-top``,
``reset-x-top``, each ``-broken`` run where one exists) pass, and so do those on L13 (``check-floorplan``,
``lane-checks``, ``flat-timing-lane``, ``scan-shift-lane``, ``reset-x-lane``, each with its ``-broken``
run). ``scan-wire-lane`` reads 6.55% and ``scan-wire-top`` 9.01%, both over 3% (pending rows). At the top
the enable tree came out at 8.7 mm against 6.5 mm on T20, and the routed wire is 2.6% shorter.

The floorplan script was also run by hand on the final top (T22, and T20 for comparison), a use that no
make target has. Channels read at most 9.96 um. It reports two misses on both databases: 24 joined lane
chains against its target of 32, which counts eight lanes, and 879 fill cells (878 on T20) that it counts
off the lanes' L, such as ``FILLER_677_3598`` at the notch's east edge. ``scripts/check_top_placement.py``
passes on the same DEF. The script's top-level mode was not maintained for six lanes and fill, and this was
listed as open. Commit 0f78a40 corrected the script (joined chains counted from ``LANES``, each cell
clipped to the lane outline before the notch test) and added ``make check-floorplan-top``; on T22 it then
reports all targets met, and one miss on the layout with a lane stage register moved into lane 0's L:

.. code-block:: text

   PASS channels between lanes: widest 9.96 um (at most 10 um)
   PASS top cells off the lanes' L: 0
   PASS lane chains joined: 24 (target 24)
   PASS scan flops on a chain: 2604 of 2604
   all targets met
   ...
   FAIL top cells off the lanes' L: 1, such as g_lane\[0\].g_present.u_lane_stage.bist_done_out$_DFF_P_

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6495 s
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 764 s

The routing check (``--only routing -j 8``, own folder) was first stopped in the last strip of its second
pass. It was run again from the start on the same database and gave the same markers in every strip that
both runs finished. Its first pass (tiles of 17 um, 1.6 hours) found 31 markers, all in the spine channel
between y = 198.0 and 206.0:

.. code-block:: text

   strip 1  5 on M5 at (36.000, 202.731), net931 (between two repair buffers), a 60 nm M5 piece between a V4 and a V5
   strip 2  2 on M2 at x = 324.923, 10 on M3 at x = 320.90 to 320.92
   strip 3  3 on M2 at (390.119, 205.956), 6 on M5 at (456.864, 199.523)
   strip 4  4 on M3 at (511.884, 202.019), 1 on M2 at (507.883, 198.810)

T20's first pass found 4, and none of them came back in its second pass. The command keeps only the
markers that both passes find. The second pass (tiles of 21.3 um, 2.0 hours) found 23 markers, none at a
first-pass site:

.. code-block:: text

   strip 1  none
   strip 2  5 on M5 at (317.376, 207.155)
   strip 3  1 corner spacing on M5 at (381.288, 203.987)
   strip 4  17 on M4 at (531.491, 210.912), (533.261, 210.912) and (580.739, 214.944)

So no marker stands, and the check passes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 12768 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=3.5405e+05

The trace finds no open among 16,691 signal nets, no short, no wire outside the die and no net above M7.
The routed top has 354.0 mm of signal wire (M2 35.6, M3 38.5, M4 75.3, M5 53.1, M6 84.6, M7 67.0 mm)
and 192,099 vias. The router's own last check found no violation.

T22 in one piece (2026-12-25)
-----------------------------

The sign-off command was run on T22 in one piece at 120c0ab (same layout and netlists as 259dbb4), with
``-j 12 --record`` and nothing else beside it for its first hour. It took 3.7 hours, nearly all of it in the
routing check, and the process grew to 39.9 GB of the machine's 47 GB in its first 15 minutes, while the
mutant, DRC, LVS and routing checks ran together. It gives the verdict of the parts:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 2686 s
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 13345 s
   OPEN  goals        0 of 1 items passed, 0 s
   figures: bench_out_bytes_per_kcycle=7728 ... wire_length_um=3.5405e+05 power_mw=282.7 period_ns=1.25 setup_slack_ns=0 hold_slack_ns=0.007447 ...
   SIGNOFF OPEN zdec (not signed off): 26 passed; open: placement, macros, goals; not applicable: frozen, antenna, rebuilt, faults, record

Placement (4,382 overlaps) and macros (123,794) read as before, and the routing check's marker reports of
both passes are identical, strip by strip, to those of the parts run. ``runs/signoff.csv`` now holds the
top's figures from this run, the wire length included (354,045 um; the row before came from a run older
than T20). The lane's rows come from L13's second full run (same verdict and figures as its first).

The DRC deck judges a sample of windows. Runs of the DRC check alone with other draws (``--only drc
--seed N``, each in its own folder) passed on T22 with seeds 2, 3 and 4 (492 windows each, 2,897 s, 2,982 s
and 2,979 s at ``-j 8``) and on L13 with seeds 2 and 3 (73 of 361 windows each). The draws overlap, so
together they cover fewer than their sum of windows; the union was not counted.

The lane bench's twelfth run (L13 at 7970804)
---------------------------------------------

The lane's mutant check left the literal writer's flush push alive (``queue_count == 2'd0`` stuck at 1 in
``lane_huf_writer``). A trace of the unmutated lane through all eleven runs showed that no flush started
with a word still in the write queue, and at most one merge entry was valid at any flush. The new
generated case ``flush_queue`` sets the cycles of frame 0's ring reads so that frame 1's four-stream
section ends with two whole words on consecutive cycles while stream 3's partial word sits in merge entry
0. The flush then starts with one word queued, and the mutant pushes the entry every cycle without moving
on. The case holds its cycles only from reset with no input gaps, so it is a run of its own. It will most
likely stop reaching that state if the stream decoder, the sequence unit or the copy unit changes timing,
and it would still pass, so the mutant check must be read again after such a change.

The full lane sign-off at 7970804, on L13's layout, gives the same verdict and figures except the bench's:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 1482 s
   SIGNOFF PASS zdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage reads 97.4% of lines and 96.0% of branches (97.2% and 95.9% before), and mutants 27 of 30 and 19
of 20 (90% and 95%). The survivors left are ``frame_bad`` stuck at 0 and the empty slice test in the copy
unit, ``tail_needed`` and the parse state constant, as discussed in ``top_t13.rst``.
