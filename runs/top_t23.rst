TAP update edge and bounded raw last blocks (L14, T23)
======================================================

Two faults needed RTL changes on both levels, so the lane and the top were laid out again from commit
ffacbcc with the scripts of T22 unchanged. Both runs started from an empty build folder on a new machine.
The lane's SRAM figures, and the top's power and IR drop, rest on the typical-only SRAM view and are
estimates.

The faults
----------

The TAP loaded its instruction register and the MBIST_CTRL request and mask on the rising edge of ``tck``
that leaves Update-IR and Update-DR. IEEE 1149.1 updates them on the falling edge in that state, and
``tck`` may stop low there. With ``tck`` stopped after that edge no BIST session began, and with ``tck``
running the request reached the core half a ``tck`` period late. A request raised 1 to 4 core cycles
before a core reset ended therefore arrived after the reset, found ``armed`` set and started a run. Both
registers now load on the falling edge (``rtl/top/zdec_tap.sv``). They stay off the chains, with
``trst_n`` acting directly.

A raw last block over 4,080 bytes is issued before its frame's end is seen. The Huffman unit copied it up
to its declared size, bounded only by the ring's written bytes, so a frame cut inside the block made the
copy read on into the next frame and wait for bytes that never came, and the lane stopped with two frames
in hand. A block followed by more bytes came back as a good page. Parse now marks such a block
(``open_end``) and keeps the frame's end at the head of the ring's end queue until the Huffman unit has
judged it. The Huffman unit ends the frame in error, and stops its copy, when the frame ends inside the
block or a word is written past the block's last word, and passes the block on only once the end is
known.

The benches gained a test of each case (commit 3052022). On 7dcac84 they fail:

.. code-block:: text

   top tap          ERROR cycle 7754: tck stopped in Update-DR: STATUS 00000000 read 6.82 core cycles after
                    the falling edge of tck in Update-DR, lanes 00001001 not held
   top order        ERROR cycle 99992: raw last blocks: no output for 40000 cycles with 3 pages owed and 46
                    frames unsent
   top traffic      ERROR cycle 84524: raw last blocks: no output for 40000 cycles with 13 pages owed and 36
                    frames unsent
   lane malformed   ERROR cycle 162660: raw last blocks: no output for 40000 cycles with 3 pages owed and 47
                    frames unsent

On ffacbcc every run of both benches passes. A request raised across a core reset was tried at eleven
placements of the reset about the falling edge. Ten of them started a run on 7dcac84; the one whose reset
falls just after the edge passes on both.

L14: the lane
-------------

The lane synthesized to 51,746 cells (51,336 for L13), placed at 52.9% of its L, routed with 0 violations
and gives SIGNOFF PASS (28 passed) at 4872b6b with the final benches. Flat timing (``make
flat-timing-lane``) passes in its four modes.

.. list-table::
   :header-rows: 1

   * - Lane
     - L13
     - L14
   * - setup at SS, hold at FF (sign-off)
     - +49.6 ps, +16.0 ps
     - +53.3 ps, +17.6 ps
   * - workload power, IR drop on VDD and VSS
     - 46.28 mW, 0.33% and 0.32%
     - 46.39 mW, 0.31% and 0.30%
   * - coverage of lines and branches, mutants
     - 97.4% and 96.0%, 90% and 95%
     - 97.3% and 96.1%, 90% and 95%
   * - routed signal wire, scan-only share
     - 384.0 mm, 6.55%
     - 382.2 mm, 6.62%

The lane's mutant survivors are those of L13 (``top_t21.rst``).

T23: the top
------------

The top's flow ended with one track of overflow on one gcell edge at global route, as T22's did, and 0
violations after detailed routing. Its own final report, in the flow's SDC, read -7.5 ps at SS after the
routed ECO on ``s_axis`` into the dispatcher's input slice and -77.1 ps on the path from a pocket lockup
latch into lane 4's ``scan_in[6]``. The first is under the stream port's budget, which sign-off times from
the mean clock arrival, and the second is false outside shift (``make scan-join-paths``); sign-off met setup
and hold in every mode and corner. The TAP's new half-cycle paths from the shift registers to the
instruction and request registers are timed at the 20 ns ``tck`` in every mode and need no exception.

The sign-off command ran in parts, each in its own folder, because a part is the most that this machine's
memory allows beside the others:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 12983 s
   PASS  lvs          7 of 7 items passed, 930 s
   PASS  drc          3 of 3 items passed, 4627 s
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others
   OPEN  placement    fail legal: check_placement: overlap (4982) ...
   OPEN  macros       fail overlap: 124108 overlaps ...
   PASS  power        5 of 5 items passed, 116 s
           note: each zdec_lane counts with the 46.39 mW of its own run
   PASS  ir           2 of 2 items passed, 413 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        fail bench_out_bytes_per_kcycle: 7728 (at least 9362)

The other checks of that part passed (setup 0 ps with latch borrowing, hold at least +9.7 ps, at FF, in every
mode). Taken together the parts give 26 passed and the three open items of the pending rows, as T22 did in
one piece. The routing check found 346.1 mm of signal wire and 182,730 vias (354.0 mm and 192,099 on T22),
and no marker that both of its passes find.

DRC alone with another draw of windows (``--only drc --seed 2``, each in its own folder) passed on T23
(492 windows, 2,651 s at ``-j 8``) and on L14 (73 of 361 windows, 1,005 s at ``-j 3``).

Placement and macros were read again on 2026-12-26 (``--only placement,macros``, signoff 1.6d) and gave
the same 4,982 and 124,108 overlaps of top cells and fill with the lanes' rectangles, 127 s in all.

Flat timing (``make flat-timing-top``, the sign-off run's netlists and SPEFs) passes in all five modes at
SS and FF: setup 0 ps with latch borrowing and +25.5 ps at flip-flops at SS, hold +36.1 ps at SS and +9.7
ps at FF (+16.0 and +4.9 ps on T22). The own checks of ``make signoff`` pass on L14 and T23 with their
``-broken`` runs, except ``scan-wire-lane`` (6.62%) and ``scan-wire-top`` (8.49%), which stay in the pending
rows.

The first run of DRC and LVS together, beside the routing check and the lane's run, was ended by the
kernel's out-of-memory killer after 14 minutes (a process of 28.6 GB). LVS alone peaked near 20 GB in the
log of free memory kept beside it. Power, IR drop and ``levels`` were read again once the lane's run of its
own had passed in the default folder; before that the top counted the lanes at their Liberty's power
(5.2 mW in all) and ``levels`` failed.

The bench, coverage and mutants were read once more at 8ae00ab. On the first run the top's mutant check
left one more survivor than T22's three, the request and mask register of the TAP kept out of reset
(survivor 27). The bench had never read MBIST_CTRL's capture, so the ``tap`` run now checks it after an
update, after Test-Logic-Reset and after ``trst_n``, and the mutant is caught:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 919 s
           note: survivor 23 (all): rtl/top/zdec_lane_stage.sv:28: ... lane_bist_start
           note: survivor 26 (all): rtl/lane/zdec_lane.sv:93: 'frame_start && !page_end' stuck at 1 ...
           note: survivor 28 (all): rtl/common/reset_sync.sv:13: g_pocket[1].u_spine_stage.u_reset.meta stuck at 1

The three left are those discussed in ``top_t13.rst``. Coverage reads 97.4% of lines and 95.8% of
branches, and mutants 27 of 30 and 20 of 20 (90% and 100%).

Routing over the lanes
----------------------

The top still routes over each lane's L on M3 to M6, on the tracks that the lane leaves free, because with
the L blocked the top's global route overflowed on 6,600 to 13,100 edges (``top_route.rst``). The coupling
that this brings is now timed by the project's own check, ``make coupled-timing-top``, on the layouts of
L14 and T23 (``coupled_timing.rst``). No session has negative slack. At the top, worst setup stays 0 ps and
hold is unchanged; setup at flip-flops loses up to 11.6 ps at SS, in the dispatcher's input slice. In the
lane, setup loses 7.5 ps at SS. The check treats every neighbour as quiet and has no crosstalk delta delay,
so the routing over the lanes stays listed in ``signoff/pending`` as a departure from the plan.

L14 and T23 in one piece (2026-12-26)
-------------------------------------

The GDS streams now carry a fixed date (commit ea092d7), so the lane and the top were streamed again from
the same DEFs; the DEF hashes are unchanged. The lane's run that the top's ``levels`` check reads must name
the new lane GDS, so the lane's sign-off ran again in its default folder at 1e2e6f4 (``-j 12 --record``,
15 minutes) and gave SIGNOFF PASS, 28 passed, with L14's figures: setup +53.3 ps at SS, hold +17.6 ps at
FF, 46.39 mW, 381.6 mm of wire, the same four mutant survivors.

The top's sign-off then ran in one piece at 5897ebf (``-j 12 --record``, default folder). It took 3.7
hours, 12,520 s of it in the routing check. That check's first pass found markers in three of its four
strips and its second pass in two, none found by both, and each strip's marker report equals that of the
parts run. Memory in use peaked at 41,940 MiB of the machine's 47 GiB in the first 15 minutes, in the log
of free memory kept beside it; CI ran beside it later. The verdict is that of the parts:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 62 s
   OPEN  macros       6 of 7 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  drc          3 of 3 items passed, 3358 s
           note: the deck ran on 492 of the die's 2460 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 12520 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   figures: ... wire_length_um=3.4608e+05 power_mw=283.51 period_ns=1.25 setup_slack_ns=0 hold_slack_ns=0.00973 ...
   SIGNOFF OPEN zdec (not signed off): 26 passed; open: placement, macros, goals; not applicable: frozen, antenna, rebuilt, faults, record

Placement and macros give 4,982 and 124,108 overlaps, as before. The clock check gives the port registers
of ``clk`` within 47.0 ps of the mean arrival at SS (629.2 ps; limit 62.5 ps) and those of ``axil_clk``
within 11.1 ps (616.0 ps). ``runs/signoff.csv`` holds the figures of both runs; they equal those it held.

DRC alone with two more draws of windows (``--only drc --seed 3`` and ``--seed 4``, each in its own
folder) passed on T23 (492 windows each, 2,741 s and 2,385 s at ``-j 8``) and on L14 (73 of 361 windows
each, 486 s and 443 s at ``-j 6``). With the default draw and seed 2, four draws have passed at each level.
The draws overlap, and their union was not counted.

A whole-die check of M1 to M3 spacing, run on 2026-12-27 (``make metal-space-top``), found one 15 nm M2
gap on T23 that the deck does not report; ``top_t24.rst`` gives the cause and the fix.
