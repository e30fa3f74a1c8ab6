Coupling between the top and the lanes in flat timing
=====================================================

The top routes over each lane's L on M3 to M6, in the tracks that the lane leaves free. Each level is
extracted with the other level's metal present only as an obstruction, so no timing run holds the coupling
capacitance between a top wire and a lane wire beside, over or under it. We measured that coupling's
effect with ``make coupled-timing-top``. The check read the layouts of L14 and T23, built from commit ffacbcc (the same
files as those signed off, by their MD5). The files are the final DEF and netlist of each level and the
lane's LEF abstract:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - lane ``6_final.def``
     - 312cba21ba833c80a3e856c14ef62554
   * - lane ``6_final.v``
     - 722015ed6fafbcd7214333f1aeb4f570
   * - top ``6_final.def``
     - b8c81cfa4b6f7a5e163cb488202db280
   * - top ``6_final.v``
     - 5e84c9904631c8b08c80c9b68454a679
   * - lane abstract ``zdec_lane.lef``
     - c29ed792f3ae9f344fe606e79a2512b8

Paths into and out of the SRAMs use their typical-only view at both corners; those figures are estimates.

Method
------

- OpenROAD cannot read the layout tool's databases (schema 0.139 against its 0.129), so each level is read
  from the DEF written beside its database, with the kit's LEFs and, for the top, the lane's abstract.
- ``scripts/coupled_wires.py`` writes each level's routed signal wires as plain shapes: one segment for
  every step of a wire's path, and the patches. The lengths read must add up to each wire's own length.
  The top's file also holds each lane instance's placement.
- ``scripts/coupled_extract.py`` adds the other level's wires as unconnected nets and extracts as the
  flow's final report does (``define_process_corner -ext_model_index 0 X``, ``extract_parasitics`` with the
  kit's ``rcx_patterns.rules``, defaults otherwise). The top takes every lane net under each of the six
  instances, moved by the instance's placement and orientation (355,908 nets). Each lane instance takes the
  top's wires within 1 um of the lane's die, moved by the inverse placement (1,732 to 4,519 nets). Without
  the added wires the same script gives the baseline, so the difference is the coupling alone.
- Every added shape is a path of its layer's default width, which every routed wire of both levels has
  (the clock rule widens only the spacing). A patch becomes a path along its longer side; via landings no
  longer than the wire is wide are left out. A shape that touches a lane pin on its own layer is left out,
  since the two levels' metal joins there.
- ``scripts/coupled_spef.py fold`` turns every coupling capacitor between a real net and an added net into
  a grounded capacitor of the same value on the real net's node, and drops the added nets, so that the SPEF
  matches its netlist. OpenRCX lists each coupling capacitor under both nets; the fold checks that the two
  shares agree.
- ``scripts/flat_timing.tcl`` times both netlists flat in OpenSTA, one session per mode and corner. It now
  takes a SPEF for each lane instance (``FLAT_INSTANCE_SPEFS``), and fails as before on a SPEF that lacks a
  net. The lane is also timed alone in its four modes with the coupled SPEF of the instance that gains the
  most capacitance.
- Latch borrowing holds the worst setup slack at 0 ps, so the sessions also report the worst setup slack at
  edge-triggered register inputs, and list the worst slack at the 2,000 worst endpoints of each path group
  for a path-by-path comparison.

Added capacitance
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Nets with more capacitance
     - Added in all
     - Coupling folded to ground
     - Most on one net
   * - top
     - 1,935 of 17,810
     - 656 fF
     - 611 fF
     - 6.9 fF (``net596``, 13.7 to 20.6 fF)
   * - lane 0, 1, 3, 5 (each)
     - 2,742 to 3,711
     - 45 to 76 fF
     - 62 to 99 fF
     - 3.9 to 5.1 fF (``scan_in[5]``)
   * - lane 2
     - 5,235
     - 128 fF
     - 199 fF
     - 4.1 fF (``scan_in[5]``), 3.5 fF (``net697``)
   * - lane 4
     - 5,127
     - 112 fF
     - 162 fF
     - 5.0 fF (``net697``)

The sum added is smaller than the coupling folded, since a wire with a neighbour has less capacitance to
ground. Lanes are numbered as ``g_lane[N]``; the lower lanes of the middle and east columns (2 and 4) gain
most, and lane 2 is the instance timed alone.

Nets most affected at the top; each is a repeater net of about 140 um, 100 to 125 um of it on M6 over a
lane:

.. list-table::
   :header-rows: 1

   * - Net
     - Load
     - Baseline
     - Coupled
   * - ``net596``
     - ``_18557_``
     - 13.7 fF
     - 20.6 fF
   * - ``net2072``
     - ``gathered_fail[2]`` register
     - 14.9 fF
     - 20.4 fF
   * - ``net2069``
     - ``gathered_fail[1]`` register
     - 14.9 fF
     - 20.3 fF
   * - ``net1577``
     - repeater
     - 12.8 fF
     - 18.0 fF
   * - ``net2144``
     - ``_18173_``
     - 15.7 fF
     - 20.6 fF

224 top nets gain 1 fF or more (``top_nets.tsv`` in the check's folder lists every net). In the lanes,
``scan_in[5]`` gains 3.4 to 5.1 fF in every instance (from 12.7 fF): it runs by the notch's pins, where the
top's wires arrive, and its neighbours are other top nets (``in_data`` feeds and a scan-enable branch), not
its own top net. ``net697`` gains 3.5 and 5.0 fF in lanes 2 and 4.

Timing
------

Both levels' slack in ps, baseline / coupled (change). The top runs hold all six lanes, each with its own
coupled SPEF; the lane runs are lane 2 alone. Setup at flip-flops is the worst setup slack at
edge-triggered register inputs, which latch borrowing does not hide.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup
     - Setup at flip-flops
     - Hold
   * - top
     - func
     - SS
     - +0.0 / +0.0 (+0.0)
     - +32.7 / +21.1 (-11.6)
     - +32.8 / +32.8 (+0.0)
   * - top
     - func
     - FF
     - +0.0 / +0.0 (+0.0)
     - - / +273.7
     - +12.0 / +12.0 (+0.0)
   * - top
     - shift
     - SS
     - +0.0 / +0.0 (+0.0)
     - +1057.0 / +1057.0 (+0.0)
     - +36.9 / +36.9 (+0.0)
   * - top
     - shift
     - FF
     - +0.0 / +0.0 (+0.0)
     - +1161.0 / +1161.0 (+0.0)
     - +12.0 / +12.0 (+0.0)
   * - top
     - capture
     - SS
     - +0.0 / +0.0 (+0.0)
     - +32.7 / +21.1 (-11.6)
     - +32.8 / +32.8 (+0.0)
   * - top
     - capture
     - FF
     - +0.0 / +0.0 (+0.0)
     - +281.6 / +273.7 (-7.9)
     - +12.0 / +12.0 (+0.0)
   * - top
     - bist
     - SS
     - +0.0 / +0.0 (+0.0)
     - +32.7 / +21.1 (-11.6)
     - +32.8 / +32.8 (+0.0)
   * - top
     - bist
     - FF
     - +0.0 / +0.0 (+0.0)
     - +281.6 / +273.7 (-7.9)
     - +12.0 / +12.0 (+0.0)
   * - top
     - tap
     - SS
     - +0.0 / +0.0 (+0.0)
     - +32.7 / +21.1 (-11.6)
     - +32.8 / +32.8 (+0.0)
   * - top
     - tap
     - FF
     - +0.0 / +0.0 (+0.0)
     - +281.6 / +273.7 (-7.9)
     - +12.0 / +12.0 (+0.0)
   * - lane
     - func
     - SS
     - +61.0 / +53.5 (-7.5)
     - +61.0 / +53.5 (-7.5)
     - +29.5 / +32.8 (+3.3)
   * - lane
     - func
     - FF
     - +249.4 / +246.6 (-2.8)
     - +249.4 / +246.6 (-2.8)
     - +16.6 / +16.6 (+0.0)
   * - lane
     - shift
     - SS
     - +3557.8 / +3552.5 (-5.3)
     - +3557.8 / +3552.5 (-5.3)
     - +45.4 / +45.0 (-0.4)
   * - lane
     - shift
     - FF
     - +3752.0 / +3749.7 (-2.3)
     - +3752.0 / +3749.7 (-2.3)
     - +17.9 / +17.9 (+0.0)
   * - lane
     - capture
     - SS
     - +61.0 / +53.5 (-7.5)
     - +61.0 / +53.5 (-7.5)
     - +29.5 / +32.8 (+3.3)
   * - lane
     - capture
     - FF
     - +249.4 / +246.6 (-2.8)
     - +249.4 / +246.6 (-2.8)
     - +16.6 / +16.6 (+0.0)
   * - lane
     - bist
     - SS
     - +61.0 / +53.5 (-7.5)
     - +61.0 / +53.5 (-7.5)
     - +29.5 / +32.8 (+3.3)
   * - lane
     - bist
     - FF
     - +249.4 / +246.6 (-2.8)
     - +249.4 / +246.6 (-2.8)
     - +16.6 / +16.6 (+0.0)

Worst setup and hold slack do not move at the top in any mode or corner: the worst setup paths borrow at
the scan lockup latches (0 ps), and the worst hold paths (AXI4-Lite inputs to the register block at FF, a
scan hop into the lanes' command slice at SS) keep their slack to 0.1 ps. Below the worst figures:

- Top setup at flip-flops loses 11.6 ps at SS (+32.7 to +21.1 ps) and 7.9 ps at FF. At SS, 91 register
  inputs under 50 ps lose 10 to 11.9 ps each, and all are in the dispatcher's input slice
  (``u_dispatch.u_in_slice``, ``main_data`` and ``skid_data``), which points to a shared net over a lane;
  we did not trace it.
- In the lane alone, setup in func, capture and bist at SS loses 7.5 ps (+61.0 to +53.5 ps) on
  ``in_valid`` into ``u_in_slice``: 3.4 ps from an AO33 whose output net gains 1.5 fF, and 2.5 ps from the
  port budget's reference clock arrival, which moves with the coupled clock tree.
- Hold loses little. Over the 2,000 worst endpoints of each path group, the largest hold loss at an
  endpoint under 50 ps is 0.12 ps at the top at FF, 2.7 ps in the lane at SS, and 0.19 ps in the lane at
  FF (1.1 ps in shift). The lane's worst hold at SS rises by 3.3 ps: its worst path, from ``scan_in[3]``, slows
  as that net gains 1.3 fF.

The endpoint lists (the 2,000 worst endpoints of each path group in both runs; the number of those under
50 ps in the baseline, and the largest slack loss among them, in ps):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup: endpoints under 50 ps, largest loss
     - Hold: endpoints under 50 ps, largest loss
   * - top
     - func
     - SS
     - 115, -11.91
     - 155, -0.01
   * - top
     - func
     - FF
     - not listed
     - not listed
   * - top
     - shift
     - SS
     - not listed
     - not listed
   * - top
     - shift
     - FF
     - not listed
     - not listed
   * - top
     - capture
     - SS
     - 115, -11.91
     - 155, -0.01
   * - top
     - capture
     - FF
     - 24, +0.00
     - 2702, -0.12
   * - top
     - bist
     - SS
     - 115, -11.91
     - 155, -0.01
   * - top
     - bist
     - FF
     - 24, +0.00
     - 2705, -0.12
   * - top
     - tap
     - SS
     - 115, -11.91
     - 155, -0.01
   * - top
     - tap
     - FF
     - 24, +0.00
     - 2705, -0.12
   * - lane
     - func
     - SS
     - 0, +0.00
     - 29, -2.68
   * - lane
     - func
     - FF
     - 0, +0.00
     - 1992, -0.19
   * - lane
     - shift
     - SS
     - 0, +0.00
     - 2, -0.40
   * - lane
     - shift
     - FF
     - 0, +0.00
     - 1848, -1.12
   * - lane
     - capture
     - SS
     - 0, +0.00
     - 29, -2.68
   * - lane
     - capture
     - FF
     - 0, +0.00
     - 1992, -0.19
   * - lane
     - bist
     - SS
     - 0, +0.00
     - 29, -2.68
   * - lane
     - bist
     - FF
     - 0, +0.00
     - 1992, -0.19

Three top pairs (func at FF, shift at SS and FF) ran before the endpoint lists were added to the script and
have none; func at FF also lacks the baseline's setup at flip-flops.

No session ends with negative slack, so the coupling that no timing run holds does not break the margins
of these layouts under this static treatment. Setup at flip-flops loses up to 11.6 ps at the top and 7.5 ps
in the lane, so a wire-heavy change over the lanes should be checked with this target again.

What is left out
----------------

- Vias of the added wires, cuts and landings: the added nets carry only wire segments and patches longer
  than their width.
- The lane's supply grid over and beside the top's wires, and the top's over the lanes; only signal wires
  are added.
- Where a top wire lands on a lane pin, both levels' shapes that touch the pin are left out. A top wire
  next to a lane wire of the same electrical net still counts as coupling to ground, which overstates it.
- Coupling below OpenRCX's threshold of 0.1 fF is grounded by the extractor on both sides, as in the flow.
- No Miller factor: each neighbour is quiet, and a coupling capacitor counts once, to ground. A neighbour
  switching the other way can double its effect on delay; crosstalk delta delay and glitch are not
  modelled by this static treatment.
- The baseline is our own OpenRCX extraction of the DEFs, not the sign-off parasitics that
  ``make flat-timing-top`` reads. Hold in func at FF reads +12.0 ps here, against +4.9 ps recorded for that
  check on T22, so only the differences in the tables carry over.
- The SRAMs' typical-only views make their paths estimates at both corners.

What was run
------------

- ``make coupled-timing-top``, with the layouts above copied out of ``build/`` and named by
  ``COUPLED_TOP_LAYOUT``, ``COUPLED_LANE_LAYOUT`` and ``COUPLED_LANE_LEF``: passed, in 2 h 33 min on a
  shared machine. Wire lists and extraction took 9.5 minutes (the coupled top 4.5 minutes and 1.8 GB,
  each lane 35 to 45 s); the 20 top sessions 6.3 minutes each on average at four threads, at most 7.4 GB;
  the 16 lane sessions about a minute each.
- The setup at flip-flops and the endpoint lists were added to ``scripts/flat_timing.tcl`` while that
  run went on; the func pair at SS was run again with the final script (13 minutes), and its figures are
  those in the tables.
- ``make coupled-timing-top-broken``: passed, in 6.5 minutes. The fold refuses the case in
  ``tests/cases/coupled_timing`` (a coupling capacitor to an added net listed under one net only) and a
  SPEF without added nets, and flat timing fails with lane 2's coupled SPEF short of one net
  (``FAIL flat timing: 1 drivers with loads lack parasitics``).
