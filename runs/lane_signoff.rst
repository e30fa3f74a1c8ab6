Lane sign-off
=============

The whole sign-off run on the routed lane (commit a109fa7, lane routed by ``make lane-gds`` at 8 threads,
then ``signoff run signoff/zdec_lane.toml --record``) gave SIGNOFF PASS. It took 13 minutes 39 seconds. After
the lane bench gained its ring_reserve run and stronger BIST checks, the run was repeated on commit 8124200
with the same layout: SIGNOFF PASS again in 12 minutes 42 seconds, with 95.9% of branches covered and 80.0%
of the control mutants caught; every other figure below is unchanged.

Before that, two runs on the same layout failed. The first stopped every check that reads the final netlist,
because the SRAM clock buffers that the clock-tree hook adds were named like their nets::

   ERROR rtl  error run: yosys exited with 1: ... Cannot add cell `\u_frame_ram_u_macro_clock' because a
   signal with the same name was already created
   FAIL  parasitics  fail SS: 7 of 59638 loaded nets have no or partial parasitics: u_frame_ram_u_macro_clock, ...

The buffers now carry a suffix. The second run failed structure only, on the eight scan-output lockup
latches and the lane's unread test_mode, which are now listed with their reasons.

Report lines of the passing run::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  crossings    6 of 6 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  bench        12 of 12 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  electrical   25 of 25 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  corners      17 of 17 items passed, 282 s
   PASS  slack        72 of 72 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  macros       15 of 15 items passed, 359 s
   PASS  gatesim      18 of 18 items passed, 577 s
   PASS  power        3 of 3 items passed, 594 s
   PASS  routing      6 of 6 items passed, 675 s
   PASS  exceptions   3 of 3 items passed, 695 s
   PASS  constrained  33 of 33 items passed, 697 s
   PASS  clocks       20 of 20 items passed, 697 s
   PASS  sdc          38 of 38 items passed, 698 s
   PASS  drc          3 of 3 items passed, 744 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  rtl          7 of 7 items passed, 797 s
   PASS  mutants      2 of 2 items passed, 806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (all four modes)
     - +61.0 ps
   * - hold slack, FF
     - +11.7 ps
   * - clock latency, SS / skew / slew at typical
     - 365 ps / 25.2 ps / 41.2 ps
   * - power on the workload run (reference pages)
     - 46.3 mW, 33.7 mW of it SRAMs (estimate: typical-only macro views)
   * - static IR drop, supplies ideal at the M6 pins
     - 0.32% (limit 0.8%)
   * - lines / branches covered
     - 97.2% / 95.8%
   * - mutants caught, all / control
     - 86.7% / 75.0%
   * - synthesized cells / placed cells / registers
     - 51,448 / 58,076 / 10,152
   * - die, utilization (sign-off's figure over the rectangular core)
     - 192.78 um square, 43.9%
   * - wire length, router violations, DRC
     - 380,651 um, 0, 0

What the run leaves out, as its notes say: the SRAMs' paths and power rest on typical-only views, the DRC
deck ran on 80 of the 400 windows, ASAP7 has no LVS deck (metal traced to the cells' pins), the equivalence
and RTL checks compare with scan_en and test_mode at 0, and 10 of 31,345 RTL compare points rest on random
cycles. The lane's power comes from reference pages; a literal-heavy run was not used for the lane's own IR
figure. Surviving mutants (the bars are met, and each still needs a better test): lane_copy frame_bad stuck
at 0, lane_sequence tail_needed, lane_seq_build below_one, lane_parse section_state, lane_huf_writer
push_addr, lane_huffman source_ok and layout_ok, lane_mbist begin_run, lane_copy dec_empty.

Sequence loop
-------------

``scripts/loop_timing.tcl`` times the two stages of the sequence loop on the signed-off lane (its final
database and SS parasitics from the sign-off folder, func SDC, propagated clocks)::

   u_sequence.ab_total[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1558.8 1286.6  272.2 (MET)
   u_ll_ram.u_macro/addr_in[6] (fakeram_256x64) 1550.8 1477.5   73.2 (MET)

Stage A (table read, entry select and the sums of the bit counts, from the SRAM's clock pin to the ab_
registers) has 272.2 ps of slack, and stage B (field extraction, new states and the next table address)
has 73.2 ps. Both rest on the typical-only SRAM view and are estimates.
