Lane cycle budget runs
======================

The lane bench's ``workload`` run measures the cycles a page on reference pages only. We measured the lane
on legal frames of other kinds, fed at full rate, to find for which frames the budget of 3,500 cycles a page
holds. The runs used the RTL and lane bench of commit 7dcac84. The same runs on commit ffacbcc, which adds
the TAP's update on the falling edge of ``tck`` and the bound on a raw last block over 4,080 bytes, gave the
same figure for every case. The cases with tables of two or three logs of 8, the frames of 3.1 to 3.2 KB with
tables of 8/8/7, the ``huff31`` case and the one-frame cases ran on the RTL and lane bench of commit 3de7966,
which are those of 4872b6b; ``workload`` and ``budget_huff32`` gave the same figures there as before.

Frames
------

``python3 tests/cases/gen_budget_frames.py`` writes the ``budget_*`` cases beside the bench's own cases, in
the same formats, with fixed seeds, and checks every expected page against the reference model. It needs the
``zstandard`` package of the model. ``budget_cases.txt`` lists each frame's size, literals, sequences,
blocks and table logs. A reference plan is the 2,000 literals and 400 sequences that the reference case
plans for a seed. The kinds of frame are:

- a reference plan whose four Huffman streams use a complete code made longer than the optimal one, a bit
  at a time on the most frequent symbols, until the frame reaches a set size (a weakened code)
- a reference plan with raw literals, or with FSE tables of a set accuracy log in place of those that the
  encoder chooses (8/7/7)
- one frame sent ten times, its literals over all 256 byte values under the optimal code (or, to reach a
  set size, a complete code with the lengths of frequent and rare symbols swapped), with set table logs
- a reference plan with 2,040 or 2,100 literals
- the reference pages as the ``zstandard`` library writes them at levels 19, 3 and 1
- pages of 324 blocks, a raw block first and then 99 compressed blocks with raw literals, one or two
  sequences and their own FSE tables among 224 raw and RLE blocks of 1 to 24 bytes (the compressed blocks
  have 12 to 21 bytes with tables of 5/5/5 and 26 to 44 with tables of 9/8/9)

Results
-------

Each case has ten frames, sixteen for ``workload``. The figure is the bench's own, the mean spacing of the
page ends after the fourth page. The last column gives the smallest and largest single spacing among them.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Bytes
     - Literals, sequences
     - Tables
     - Cycles a page
     - Spacing
   * - ``workload``
     - reference pages
     - 2,524 to 2,850
     - 2,000, 400
     - 8/7/7
     - 3,109
     - 2,688 to 3,605
   * - ``budget_zstd19``
     - library, level 19
     - 2,523 to 2,797
     - 1,991 to 2,031, 383 to 399
     - 6/6/6
     - 2,942
     - 2,745 to 3,107
   * - ``budget_lit2040``
     - reference plan, 2,040 literals
     - 2,620 to 2,852
     - 2,040, 400
     - 8/7/7
     - 3,142
     - 2,699 to 3,559
   * - ``budget_huff32``
     - weakened code
     - 3,200 to 3,203
     - 2,000, 400
     - 8/7/7
     - 3,269
     - 2,791 to 3,643
   * - ``budget_raw``
     - raw literals
     - 2,858 to 2,888
     - 2,000, 400
     - 8/7/7
     - 2,709
     - 2,677 to 2,732
   * - ``budget_raw_ll9``
     - raw literals
     - 2,866 to 2,888
     - 2,000, 400
     - 9/7/7
     - 4,117
     - 4,084 to 4,150
   * - ``budget_raw_ml9``
     - raw literals
     - 2,860 to 2,881
     - 2,000, 400
     - 8/7/9
     - 4,439
     - 4,420 to 4,459
   * - ``budget_t989``
     - reference plan
     - 2,541 to 2,811
     - 2,000, 400
     - 9/8/9
     - 6,231
     - 6,208 to 6,254
   * - ``budget_t888``
     - reference plan
     - 2,543 to 2,866
     - 2,000, 400
     - 8/8/8
     - 3,461
     - 3,389 to 3,573
   * - ``budget_t887``
     - reference plan
     - 2,522 to 2,832
     - 2,000, 400
     - 8/8/7
     - 3,255
     - 3,096 to 3,552
   * - ``budget_t788``
     - reference plan
     - 2,504 to 2,794
     - 2,000, 400
     - 7/8/8
     - 3,246
     - 3,070 to 3,557
   * - ``budget_t878``
     - reference plan
     - 2,503 to 2,826
     - 2,000, 400
     - 8/7/8
     - 3,215
     - 3,010 to 3,589
   * - ``budget_huff31``
     - weakened code
     - 3,100 to 3,106
     - 2,000, 400
     - 8/7/7, 8/7/8
     - 3,224
     - 2,786 to 3,911
   * - ``budget_huff31_887``
     - weakened code
     - 3,100 to 3,114
     - 2,040, 400
     - 8/8/7
     - 3,360
     - 3,059 to 3,759
   * - ``budget_huff315_887``
     - weakened code
     - 3,150 to 3,155
     - 2,040, 400
     - 8/8/7
     - 3,385
     - 3,065 to 3,808
   * - ``budget_huff32_887``
     - weakened code
     - 3,200 to 3,203
     - 2,000, 400
     - 8/8/7
     - 3,377
     - 3,100 to 3,744
   * - ``budget_huff325``
     - weakened code
     - 3,250 to 3,252
     - 2,000, 400
     - 8/7/7
     - 5,604
     - 5,251 to 5,845
   * - ``budget_huff36``
     - weakened code
     - 3,600 to 3,610
     - 2,000, 400
     - 8/7/7, 8/7/8
     - 5,701
     - 5,298 to 5,845
   * - ``budget_huff36_989``
     - weakened code
     - 3,600 to 3,611
     - 2,000, 400
     - 9/8/9
     - 9,146
     - 8,803 to 9,357
   * - ``budget_lit2100``
     - reference plan, 2,100 literals
     - 2,570 to 2,940
     - 2,100, 400
     - 8/7/7
     - 4,459
     - 4,110 to 4,683
   * - ``budget_zstd3``
     - library, level 3
     - 2,653 to 2,974
     - 2,336 to 2,404, 287 to 305
     - 6/6/6
     - 4,190
     - 3,974 to 4,339
   * - ``budget_zstd1``
     - library, level 1
     - 2,731 to 3,097
     - 2,711 to 2,788, 194 to 211
     - 6/5/5, 6/5/6
     - 4,529
     - 4,248 to 4,787
   * - ``budget_blocks``
     - 324 blocks, 99 compressed
     - 4,066 to 4,285
     - 99 sequences
     - 5/5/5 in each
     - 37,548
     - 37,352 to 37,759
   * - ``budget_blocks989``
     - 324 blocks, 99 compressed
     - 5,754 to 6,004
     - 99 to 102 sequences
     - 9/8/9 in each
     - 502,735
     - 502,553 to 502,882

The one-frame cases send one frame with literals over all 256 byte values ten times, so that the figure is
that frame's own steady state. The spacing of its pages still alternates, since each frame's load overlaps
a different part of the previous frame's decode.

.. list-table::
   :header-rows: 1

   * - Case
     - Bytes
     - Literals, sequences
     - Tables
     - Cycles a page
     - Spacing
   * - ``budget_one888a``
     - 2,892
     - 2,000, 400
     - 8/8/8
     - 3,471
     - 3,425 to 3,517
   * - ``budget_one888b``
     - 2,890
     - 2,000, 400
     - 8/8/8
     - 3,498
     - 3,420 to 3,576
   * - ``budget_one887``
     - 2,849
     - 2,000, 400
     - 8/8/7
     - 3,301
     - 3,088 to 3,514
   * - ``budget_one788``
     - 2,839
     - 2,000, 400
     - 7/8/8
     - 3,295
     - 3,096 to 3,494
   * - ``budget_one878``
     - 2,868
     - 2,000, 400
     - 8/7/8
     - 3,260
     - 3,064 to 3,455
   * - ``budget_one887_31``
     - 3,100
     - 2,040, 400
     - 8/8/7
     - 3,338
     - 3,185 to 3,491
   * - ``budget_one887_315``
     - 3,150
     - 2,040, 400
     - 8/8/7
     - 3,358
     - 3,205 to 3,510

The specification's scope is frames that load beside the previous frame's sequence section, up to about
3.1 KB after a reference page, with at most about 2,040 literals and tables of log 8 or less, at most two of
them of log 8. The cases inside it took at most 3,385 cycles a page (``budget_huff315_887``). Tables of
8/8/8 took 3,461 to 3,498, within 40 cycles of the figure, with single spacings up to 3,576, so they lie
outside the scope. Single spacings over 3,500 inside the scope do not break the figure, which is a mean over
the pages after the fourth.

Three limits set the budget, and their delays add:

- A table of log 9 takes longer to build (specification, Cycle budget). With raw literals one such table
  adds 1,408 to 1,730 cycles to the 2,709 a page of tables of 8/7/7, and with Huffman literals tables of
  9/8/9 add 3,122 to the reference page's 3,109.
- The frame ring holds a frame beside the previous frame's sequence section, 0.84 to 0.88 KB in these
  plans, only while both fit its 4,080 bytes. With frames of 3,200 to 3,203 bytes the pair needs at most
  4,080 bytes and the lane keeps its rate. At 3,250 bytes it needs 4,097 to 4,129, the next frame's load
  waits for that section's decode, and a page takes about 2,300 cycles more.
- The literal ring holds the literals of two frames of 2,040 but not of 2,100. The next frame then
  reserves its literals only once the previous frame's copy has freed room, and a page takes about 1,300
  cycles more. The library finds fewer matches at low levels and writes the reference pages with 2,336 to
  2,404 literals at level 3 and 2,711 to 2,788 at level 1.

The pages of small blocks show that each compressed block pays its table builds. Tables of 9/8/9 in place
of 5/5/5 in each of the 99 compressed blocks add about 4,700 cycles a block, in line with the build times
in the specification (about 5,200 cycles for 9/8/9, 685 to 710 for 6/6/6).

How it was run
--------------

The commit was exported into a build folder outside the work tree. ``signoff run signoff/zdec_lane.toml
--only bench`` there passed all 12 lane runs with ``FIGURE page_cycles 3109`` and left the simulator's
build and run command lines in its out folder (``bench/build.log.cmd`` and ``bench/run.*.log.cmd``).

A copy of ``tb/zdec_lane_tb.sv`` with one more run, ``budget``, was built with that build command line, the
copy in place of the bench and without the sign-off's probe file. The lane bench now holds the same run, which
is left out of the sign-off command's list of runs, since that list is held to twelve. ``budget`` loads the case named by
``+case=NAME``, sends its frames back to back with no input gaps and ``out_ready`` high, as ``workload``
does, and prints the same figure. It waits for each page up to ``+page_limit=N`` cycles (1,000,000 unless
given), because a page of small blocks takes far longer than the bench's stall limit of 40,000 cycles.
Each case ran from the export's root with the ``workload`` run's command line, ``+test=budget
+case=NAME`` in place of ``+test=workload``. ``budget`` on the ``workload`` case printed 3,109, as the
``workload`` run does. Every run ended with ``BENCH PASS``, every page equal to the model's.

The cases run on commit 3de7966 used the lane bench as it stands, with its own ``budget`` run, built from
the build command line of that commit's lane sign-off bench without the probe file, and ran from the work
tree with the same run command line.

We did not run the top bench on these frames, so the dispatcher's part and the rate of six lanes on them
are not measured, and we made no run on the gate-level netlist.
