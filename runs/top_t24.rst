M2 gap at the notch edge, BIST fail bits after reset and a pocket's clock root (T24, T25)
=========================================================================================

Two faults passed every run of CI and of the sign-off command. The lane's layout, L14, is unchanged. The
top was laid out again as T24 from commit 83510c0, whose clock tree broke the port skew limit, and as T25
from commit abacfc0. The top's power and IR drop rest on the typical-only SRAM view and are estimates.

M2 gap at the notch edge
------------------------

On T23 a top wire ran on M2 15 nm from the rail of lane 3, where the kit allows no M2 gap under 18 nm. The
wire is a 5.95 um M2 segment of net ``_03553_`` (lane 3's ``out_data[77]`` to a repair buffer in the channel),
at y = 267.111 um, and the rail is the lane's M2 followpin on its last row line, which is also the notch's
south edge. The rail is centred on that line, so 9 nm of it lie in the notch. The lane's abstract blocked
M1 and M2 over the L and stopped at the line, so the top's router kept 18 nm from the L and came 15 nm from
the rail.

The sign-off DRC passed T23, with the default draw of windows and with seeds 2 to 4, of which seed 3
covers the place. In the kit deck that it runs, the M1 to M3 rule for long edges drops a marker that
touches any edge under 36 nm, and the rules for short edges drop one that touches any edge over 36 nm. The
gap on T23 lies between two long edges and reaches the 18 nm end of the rail, so no rule reports it. The
routing check leaves spacing to supply wires to DRC.

Two changes:

- ``make metal-space-lane`` and ``metal-space-top`` read every shape of the final GDS for M1 to M3 gaps
  under 18 nm (``scripts/check_metal_space.py``). No rule of the kit allows one on those layers, whatever
  the edge lengths. ``make metal-space-broken`` must fail on a GDS with one 15 nm gap at a short stub on
  each layer and pass its legal 18 nm pair; it runs in CI.
- The lane abstract now keeps, on the blocked layers, the lane's own shapes that reach into the notch: one
  rail on M1 and one on M2 (``flow/zdec_lane/lane_abstract.py``).

.. code-block:: text

   T23  M2 4 gaps, 8727893 shapes, 59 s
          M2 gap 15.0 nm at (387.468, 267.127) um, box 386.162 267.120 388.774 267.135
          ...three more edge pairs at the same place
        FAIL metal space: 4 gaps under 18 nm on M1, M2, M3
   T24  M1 0 gaps, 19687487 shapes, 118 s
        M2 0 gaps, 8724079 shapes, 50 s
        M3 0 gaps, 5737309 shapes, 100 s
        PASS metal space: 0 gaps under 18 nm on M1, M2, M3

The check took 4.6 minutes on the top at 8 threads and finds no gap on L14. The sign-off command's DRC items
stay in ``signoff/pending`` as tool rows for both levels, with this check standing in.

BIST fail bits after reset
--------------------------

A lane's BIST fail register that kept its value through reset passed both benches, because every run
starts from zero fail bits and no failing run was followed by a reset. The lane bench's ``bist`` run now
tests with a stuck bit in every macro, checks that the seven fail bits stay after ``start`` falls and that a
reset clears them. The top bench's ``mbist_reset`` run follows its stuck-bit run on four lanes with a core
reset and reads MBIST_STATUS for zero fail bits. With the reset taken out of ``rtl/lane/lane_mbist.sv`` in a
copy of the checkout, both runs fail:

.. code-block:: text

   lane bist          ERROR cycle 52249: bist_fail 1111111 after a reset, expected 0
   top mbist_reset    ERROR cycle 87695: lane 0 BIST fail 1111111 after a core reset, expected 0
                      (and lanes 2, 3 and 5)

On the design as it is, the lane bench passes 15 of 15 runs and the top bench 17 of 17. The sign-off
command's mutant draw keeps the survivors it had: 20, 26, 29 and 106 in the lane, 23, 26 and 28 at the top.

T24 and the middle pocket's clock root
--------------------------------------

The two added obstructions were the only change of input, and they changed the top's placement and clock
trees. On T24 the tree builder put a root buffer (``clkbuf_0_clock_pocket_1``) between the middle pocket's
trunk tap and its first branch buffers, 64 um south of the tap, where the other two pockets' trees hang
from their taps. Every register of that pocket sat one stage deeper, and its port lockup latches (``scan_out[25]`` to
``[27]``, at the ends of its longest branches) missed the port skew limit in the sign-off run's clock
check:

.. code-block:: text

   FAIL  clocks       51 of 55 items passed, 473 s
           fail port_skew/func/SS/clk: 0.10303 ns (at most 0.0625), scan_lockup_out_25/CLK at 0.7425,
                mean 0.6394; 3 of 580 port registers over

The same held in capture, bist and tap mode. The run was stopped there, in its routing check. The repair
step after the tree (``flow/zdec/cts_repair.tcl``) now takes such a root buffer out and lets the tap drive
the branches. T25 is T24 with that change; the detailed route ends with no violation and ``make
metal-space-top`` finds no gap. The clock and slack checks alone (``--only clocks,slack``) passed on it
before the whole run:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 155 s
   PASS  clocks       55 of 55 items passed, 370 s
           port_skew/func/SS/clk 0.060457 ns (at most 0.0625), scan_lockup_out_26/CLK at 0.6812, mean 0.6208

The limit is met by 2.0 ps only. The latches of ``scan_out[26]`` and ``[27]`` stand in the channel south of
the spine, 120 to 190 um from the tap, at the end of the pocket's longest branch.

T25 sign-off
------------

The lane's sign-off ran again at 83510c0 (``-j 12``, 17 minutes, default folder) on the unchanged L14 GDS
and gave SIGNOFF PASS with 29 passed: setup +53.3 ps at SS, hold +17.6 ps at FF, 46.39 mW, coverage 97.8% of
lines and 96.6% of branches (97.3% and 96.1% before the new ``bist`` run), mutants 90% and 95% with the
same four survivors.

The top's sign-off ran in one piece from abacfc0 (``-j 12 --record``, default folder, started 05:01) and
ended with the session after 24 checks, in the last strip of its routing check's second pass. It ran again
in one piece at 3b6c3bf (``-j 12 --record``, default folder, 10:07 to 14:59, 4 hours 52 minutes), on the
same GDS and DEF and the lane's run at 83510c0 on the same L14 GDS, and gives SIGNOFF OPEN:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 111 s
           fail legal: check_placement: overlap (4822): g_lane[0].g_present.u_lane (zdec_lane) overlaps ...
   OPEN  macros       6 of 7 items passed, 297 s
           fail overlap: 123923 overlaps: g_lane[0].g_present.u_lane and FILLER_497_2484 at ...
   PASS  clocks       55 of 55 items passed, 621 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  lvs          7 of 7 items passed, 1751 s
   PASS  mutants      2 of 2 items passed, 2219 s
   PASS  drc          3 of 3 items passed, 4790 s
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others
           note: nothing fails under the pending row zdec:drc:rule/M2.S.1 in signoff 1.6d: remove the row
                 if its fault is mended
   PASS  routing      6 of 6 items passed, 17521 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_out_bytes_per_kcycle: 7728 (at least 9362)
   figures: ... cell_area_um2=2271.2 wire_length_um=3.5027e+05 power_mw=283.53 period_ns=1.25
            setup_slack_ns=0 hold_slack_ns=0.013424 ...
   SIGNOFF OPEN zdec (not signed off): 26 passed; open: placement, macros, goals

Placement and macros fail only under their tool rows, with the counts of the first run, so those rows were
tried again and stand; the goal fails under its own row. The routing check found no open, short or rule
violation on 17,279 signal nets, with 350.3 mm of wire and 182,810 vias. Its first pass found markers in
one strip (M3 spacing inside net ``net831`` at (320.91, 198.82) um, and a corner spacing beside it), its
second pass in two others (M4 end-of-line spacing of ``net2365`` at (144.69, 214.95) um; M5 spacing and
end-of-line markers near x = 381.28 um, at y = 197.5, 199.7 and 265.2 um), and
no marker was found by both. ``drt::check_drc`` on a 20 um box around the first place, in a session of its
own on the same database, reports those markers with the first pass's tile of 17, other markers with a
tile of 10, and none with the second pass's tile of 21 or with 25. ``runs/signoff.csv`` now holds T25's
figures.

The pending rows for M2.S.1 stay, because the fault that they name is the deck's: it cannot report a gap
that touches both a short and a long edge, wherever the windows fall. IR drop reads 0.80% on VDD and 1.01%
on VSS (0.71% and 0.83% on T23), against 1.6%.

The own checks of ``make signoff`` ran on L14 and T25 beside the sign-off run. All pass with their
``-broken`` runs, except ``scan-wire-lane`` (6.62%) and ``scan-wire-top`` (8.50%), which stay in the pending
rows. ``make flat-timing-top`` gives setup 0 ps (latch borrowing) and hold +36.1 ps at SS and +13.4 ps at FF
in all five modes; ``metal-space-top`` and ``metal-space-lane`` find no gap.

``make coupled-timing-top`` ran on T25 in a clone of the checkout with its own build folder, so that its
stamps did not meet those of the other checks (3 hours 11 minutes beside the sign-off run). No session has
negative slack:

.. code-block:: text

   level   mode    corner  setup base      setup coupled   change  flop setup base flop setup coupled      change
   top     func    SS      +0.0    +0.0    +0.0    +31.3   +23.9   -7.4
   top     func    FF      +0.0    +0.0    +0.0    +278.9  +273.5  -5.4
   lane    func    SS      +61.0   +57.7   -3.3    +61.0   +57.7   -3.3

The largest loss at one endpoint is 7.8 ps at the top (``u_dispatch.u_in_slice.skid_data[20]``) and 7.5
ps in the lane (``u_in_slice.main_data[59]``), both at SS. ``coupled-timing-top-broken`` passed after it.

