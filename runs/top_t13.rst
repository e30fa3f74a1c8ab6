Top passes T13 and T14
======================

T13 takes the trial of ``top_t10.rst`` into the flow: the lane abstract's via keep-outs now stop 60 nm
short of every pin. T14 adds one RTL change to the BIST sequencer, for a failing bench run, and T15 a slew
repair to the top's ECO. T16 takes the lane's Huffman fix (L10). The lane was L9 for T13 to T15, the same
layout as L6 to L8, signed off again after the SRAM models of the benches changed (SIGNOFF PASS, 29
passed, setup +41.2 ps, hold +10.9 ps, 46.22 mW).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off run
     - Result
   * - T13
     - 836a81a
     - every check, in parts (LVS not run)
     - 23 passed with placement, macros and goals open; DRC passed; routing passed (first time)
   * - T14
     - 7de438b
     - all but routing, DRC and LVS; stopped after electrical
     - electrical failed: slew 0.3317 ns at SS on two pins against 0.32
   * - T15
     - d9e7040
     - all but routing, DRC and LVS
     - 23 passed, placement, macros and goals open; hold +17.9 ps
   * - T16
     - 4ea1bbc
     - see the last section
     - the flow ends 61.8 ps short of setup at a lower lane's scan input

Via keep-outs clear of the pins (T13)
-------------------------------------

``lane_abstract.py`` takes a ``--pin-clearance`` and cuts each via keep-out back from every pin grown by
it, in place of the bare pin. The end-of-line keep-out of M4 and M5 reaches 48 nm past a wire's end, so
60 nm leaves the zone in front of each pin's inner end open. The routing check's time-out is now tripled
(``patience = 3`` in ``signoff/zdec.toml``). On T12 its second pass had ended at the command's 30-minute
time-out, which the log states (``top_t10.rst`` said it was stopped, which was wrong).

The routing check's first pass on T13 found no marker at a lane pin, against 22 on T12. It found markers
between the top's own nets in all four strips:

.. list-table::
   :header-rows: 1

   * - Strip
     - T12
     - T13
   * - 1 (west)
     - 7
     - 1 corner spacing (M2)
   * - 2
     - 9
     - 1 corner spacing, 1 end-of-line keep-out (M2)
   * - 3
     - 5
     - 1 corner spacing (M2), 1 minimum width (M3)
   * - 4 (east)
     - 6
     - 1 corner spacing, 1 spacing (M2), 1 spacing (M6)

Four of the corner-spacing markers lie at one height, y = 205.938 to 205.956 um in the spine channel,
where a router patch at a wire's end meets the end of a wire on the next M2 track:

.. code-block:: text

   net1904  M2 ( 337077 205965 ) RECT ( 5 -9 23 9 )      patch after its via
   net1638  M2 ( 337113 205929 ) ( 337833 * )            next track, 4 nm further east
   violation type: Corner Spacing  srcs: net:net1638 net:net1904
   bbox = (337.0910, 205.9380) - (337.0990, 205.9560) on Layer M2

The router's checker, run bare on the routed database over boxes round these markers, finds them with
gcells of 2.43 um (the first pass's grid) and not with gcells of 3.04 um (the second pass's grid) at the
markers of strips 1 to 3 that were probed. The command keeps only a marker that every pass finds, so these
are expected to drop out; the command's second pass decides.

The second pass (tiles of 21.3 um) found none of the first pass's markers, so the command judged the
routing of T13 clean. The check took 12,611 s with ``patience = 3``:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 12611 s
         fail pending/*: nothing fails under the pending row zdec:routing: remove the row

The only failing item was the pending row, which has gone. Part A on T13 passed 23 checks (hold +9.8 ps at
FF, IR drop 0.75% on VDD and 1.01% on VSS, 282.31 mW), and DRC passed on the 530 windows that the deck
draws (3,252 s). LVS was not run on T13. Own checks on T13: ``top-check``, ``top-final-check``,
``top-bumps-check``, ``vt-share``, ``scan-shift-top``, ``bist-sim-top``, ``reset-x-top``, each ``-broken``
run, and ``flat-timing-top`` in five modes at SS and FF (setup met, hold +31.9 ps at SS and +9.8 ps at FF)
passed. ``scan-wire-top`` failed at 8.35% (29.8 mm of 356.3 mm).

Scan-only wire of the top
-------------------------

``make scan-wire-top`` now also prints a lower bound for the 56 legs between the scan ports and the first
or last scan cell behind their repeaters: the Manhattan distance between the two pins. On T13 they need at
least 11,777 um, 3.31% of the routed wire, before any chain inside a pocket or the enable tree is counted.
The plan puts the scan inputs on the north edge, the outputs on the south edge and the lane chains' ends at
the spine, so no chain order or routing of this floorplan meets the 3% target.

BIST against a frame start (T14)
--------------------------------

The top bench's ``mbist`` run gained two cases, and ``mbist_reset`` a run with a stuck bit in every macro
(the SRAM models take a stuck bit for the lanes that the bench names). The case that requests BIST on a
lane in the cycle in which the dispatcher chooses it for a frame failed on lane 2:

.. code-block:: text

   request against a frame start on lane 2: BIST not done after 30 polls

The dispatcher's idle report comes from a register. In the hold's first cycle it predates a choice of the
lane registered just before the hold reached the dispatcher, whose frame can still start. The sequencer
took that report, and ``bist_start`` reached lane 2, in pocket 1, in the cycle of the frame's first beat.
The lane refused the beat because its start was up, so it never became idle, and the session never ended.
In pockets 0 and 2 the beat and the start arrive a cycle apart, which hid the fault. The sequencer now takes
the idle report only from the hold's second cycle (commit 7de438b), and the bench passes 17 of 17 runs.

Slew after hold repair (T15)
----------------------------

On T14 the ECO's hold repair put a buffer on the wire from lane 0's BIST done to the sequencer's pocket:

.. code-block:: text

   FAIL  electrical   26 of 31 items passed
         fail slew/func/SS: 2 pins over; worst gathered_done[0]$_DFF_P_/D 0.3317 ns (at most 0.32),
         hold7602/Y 0.3297 ns (at most 0.32)

The ECO now repairs slew with a 10% margin after its timing repair and then hold again. On T15 it fixed
one slew violation with six buffers, the router ended with no violation, and part A passed 23 checks with
electrical clean (hold +17.9 ps). T15's DRC and routing runs were stopped when the lane fault below was
found, so T15 has no DRC, routing or LVS verdict.

Surviving mutants
-----------------

At the top, the stuck-bit run catches the mutant on MBIST_STATUS bit 24 (27 of 30 caught on the bench of
T15). Three survive, and none changes what the ports show as the specification states it:

- lane 2's staging register for ``bist_start`` not reset: it follows its source for one more edge in
  reset, and the lane's own reset, one edge later, clears whatever that could start;
- lane 2's frame count stuck counting: at the top a lane gets ``bist_start`` only once the dispatcher's
  count for it is zero and it is never sent a third frame, so only the cycle of a frame start or a BIST
  start moves, by up to three cycles, which the specification leaves free;
- pocket 1's reset synchronizer releasing one edge early: the pockets may release up to four edges apart,
  and pocket 1 stays idle until the dispatcher runs.

In the lane, three new generated cases (``rare``, ``rle_wait``, ``rle_section``) catch the mutants on
``below_one``, ``source_ok`` and ``layout_ok``. Still surviving: the copy's ``frame_bad`` and the empty
slice test (the sequence unit sends no command that they would change), ``tail_needed`` (an empty command
writes nothing), the parse state constant (the later literal-size check ends the same frames, only later),
and the Huffman writer's flush push, which can hang the lane only in a cycle that no case was found to
reach. The last is a weakness of the bench.

RLE literals and the frame ring (L10)
-------------------------------------

The lane bench's new ``rle_section`` run failed: a valid frame of 4,305 bytes whose first block has 520
RLE literals and 12 sequences came back as an error page. The Huffman unit did not hold the frame ring
for RLE jobs, so while the literals were written the writer overwrote the block's sequence section. The
unit now holds the ring for RLE literal sections of compressed blocks (commit eabc301), and the lane bench
passes all 11 runs. The lane was rebuilt (L10, flow setup +61.9 ps, hold +17.5 ps). L10b, the same
layout rebuilt from 4ea1bbc, gives SIGNOFF PASS (28 passed, setup +69.3 ps at SS, hold +17.3 ps at FF,
46.26 mW, mutants 90% and 90%). Its own checks (floorplan, lane checks, scan shift, reset, each with its
``-broken`` run) passed on L11's layout and ``scan-wire-lane`` read 6.47% on L10; they were not run again
on L10b.

A lower lane's scan input (T16, L11)
------------------------------------

With the new lane, the top's ECO ended 61.8 ps short of setup in its eco mode:

.. code-block:: text

   final |  -61.752 |  -1277.2 |  91 | g_lane[0].g_present.u_lane/scan_in[0]

A lower lane's chain enters from the pocket's lockup latch, which opens on the falling edge, while the
lane's budget keeps 500 ps of the full cycle for its scan inputs, as for its other inputs. In the new lane
the first flop of chain 0 stands far from ``scan_in[0]``. A falling-edge budget on the lane's scan inputs
(L11) broke the locked port budget in the lane's sign-off (``input_delay``: max at least 0.75 ns) and left
two scan inputs without a port buffer, and the top built on it found no access point at one lane pin, so
it was reverted. The path is open at T16: it needs the stitching to start each lane chain at the flop
nearest its scan input, or a budget for the joined chains that the lane's limits allow. T16 has not been
signed off.
