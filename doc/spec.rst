Ortona-ZDEC specification
=========================

Ortona-ZDEC decompresses 4 KB storage pages. Each page is stored as one Zstandard frame with a content size
of 4,096 bytes and no checksum. The top level takes frames on a 128-bit AXI4-Stream, hands each frame to a
free decode lane over a 64-bit link, and returns the pages in arrival order on a 128-bit AXI4-Stream. Six
identical lanes do the decoding. The block is built in ASAP7 at 800 MHz and is implemented hierarchically:
the lane is hardened once and placed six times.

What is visible at the ports and registers is specified in the interface description.

Design and data flow
--------------------

A frame enters on ``s_axis`` and passes the dispatcher's 128-to-64-bit gearbox. The dispatcher picks the
next free enabled lane round robin and sends the whole frame to that lane before it starts the next one.
The frame travels east on the shared 64-bit input bus of the spine, which is registered in every pocket,
and enters the lane. The lane number travels east beside it, one register a pocket, to the order FIFO in
the collector.

Inside the lane the frame is written into a 4 KB ring. The parse unit reads the headers and issues one job
for each block. The Huffman unit decodes the block's literals into the literal ring, the sequence unit
decodes its sequences, and the copy unit merges literals and matches into the page history. When the frame
ends the copy unit drains the 4,096-byte page as 256 beats of 128 bits.

The collector reads the lane number at the head of the order FIFO and grants that lane. Only then may the
lane's beats enter the shared 128-bit output bus. When the page's last beat leaves the lane, the lane's
pocket sends a page end west to the dispatcher, which then counts one frame fewer on the lane. The
collector forwards the 256 beats to ``m_axis`` with ``tlast`` on the last beat and the error flag in
``tuser``, then pops the entry and grants the lane of the next one.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - RTL top
     - Contents
   * - lane
     - ``zdec_lane``
     - parse, Huffman, sequence and copy units, seven SRAMs, lane BIST engine
   * - top
     - ``zdec``
     - dispatcher, order FIFO, collector, spine stages, lane stages, AXI4-Lite registers, TAP, BIST
       sequencer, reset synchronizers, ``LANES`` instances of ``zdec_lane``

The sign-off names equal the RTL tops. ``LANES`` is the only size parameter and is set to 6. The
requirements plan 8 and accept 6 once trial synthesis gives the area, with the throughput in proportion,
and the trial's area is given under Sizes. Every lane table and SRAM is at full size.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Module
     - Work
   * - dispatcher
     - ``zdec_dispatch``
     - input slice, gearbox, lane choice, frame send, count of frames outstanding per lane, order entries
   * - order FIFO
     - ``zdec_order_fifo``
     - inside the collector, one lane number for each frame whose entry has arrived and whose page has not
       yet passed the collector
   * - collector
     - ``zdec_collect``
     - chooses the head lane, forwards its page, counts page events
   * - spine
     - ``zdec_spine_stage``
     - one per pocket: core reset synchronizer, frame bus slice and routing, page bus merge and slice,
       admission of the granted lane, order entry and page end registers
   * - lane stage
     - ``zdec_lane_stage``
     - one per lane, in its notch: reset and BIST staging registers
   * - registers
     - ``zdec_regs``, ``zdec_event_count``
     - AXI4-Lite slave on ``axil_clk``, event counts from the core clock
   * - TAP
     - ``zdec_tap``
     - IEEE 1149.1 controller, instruction register, BIST control and status registers
   * - BIST sequencer
     - ``zdec_mbist``
     - request synchronizer, session, lane starts and holds, status

A lane's frame and page links have no staging register of their own. They run between the spine stage's
bus registers and the lane's own input and output register slices, all in the same pocket, so every
crossing of the lane edge is still register to register inside the pocket. This is a change to the plan,
which staged the links in the lane stage too. Those registers would have repeated the lane's slices and
cost about 8,500 top cells.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 1.25 ns
     - core clock at SS, 0.63 V, 100 C, for the lanes, dispatcher, collector, spine and BIST
   * - ``axil_clk``
     - 2.5 ns
     - ``clk`` divided by two upstream with rising edges aligned, declared as a generated clock of ``clk``
       on its port, so the two are timed as one synchronous family
   * - ``tck``
     - 20 ns
     - IEEE 1149.1 test clock, asynchronous to both

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks (ns)
     - What is timed
   * - ``func``
     - 0
     - 0
     - 1.25, 2.5, 20
     - every functional path, BIST idle
   * - ``shift``
     - 1
     - 1
     - 10, 10, 20
     - scan shift at 100 MHz, lockup latches
   * - ``capture``
     - 1
     - 0
     - 1.25, 2.5, 20
     - at-speed capture on the core clock
   * - ``bist``
     - 0
     - 0
     - 1.25, 2.5, 20
     - memory BIST at 800 MHz with the BIST muxes selected
   * - ``tap``
     - 0
     - 0
     - 1.25, 2.5, 20
     - TAP instruction and data registers, start and status crossings

All three clocks are declared in every top mode, so no register is unclocked in any of them. The lane has
``func``, ``shift``, ``capture`` and ``bist`` and one clock. Uncertainty is 30 ps for setup and 8 ps for
hold on every clock in every mode, with 5% OCV derates and 10% on the SRAMs, whose only view is typical.

Resets
~~~~~~

Each clock has its own active-low reset. ``rst_n`` and ``axil_rst_n`` assert asynchronously and release
through a two-stage ``reset_sync`` of their own clock. The core reset has one synchronizer in every pocket's
spine stage (``u_reset``), which resets that pocket's units and lane stages, so that the synchronized reset
reaches its registers over a short path. The AXI4-Lite reset has one, in the middle pocket. The registers
behind them use a synchronous reset, because the ASAP7 scan flops have no asynchronous one. ``trst_n``
resets the TAP controller, the instruction register, the BIST request and mask and ``tdo`` directly and
asynchronously. These flops are kept off the scan chains, so the pin needs no release synchronizer and no
``tck`` edge is lost after it.
In ``test_mode`` each synchronizer passes its pin straight through, so the tester controls the reset.

Every ready and valid of a port is low while the logic behind it is in reset.

- A core reset alone discards every frame and page in flight, aborts BIST, clears the BIST fail bits and
  leaves the registers, the counters and the TAP alone.
- An AXI4-Lite reset alone returns the registers and counters to their reset values while decoding goes on.
  Because CONTROL resets to all ones, every lane is enabled again.
- A TAP reset alone puts the TAP in Test-Logic-Reset and drops the BIST request. A BIST run already going
  finishes, and the lane then returns to service.

The core reset reaches a pocket's top logic from the pocket's synchronizer and reaches each lane through two
more registers, the lane stage register in the notch and the lane's own input register (``rst_n_q``). The
constraints give the pin three core periods to every synchronizer, because one period was missed by 390 ps in
the placed top. The pockets can therefore see each edge of the pin up to three clock edges apart, and because
the bound ignores clock latency, the skew between the pockets' clocks can add a fourth, so the spread is
``s = 4`` edges. Counting rising edges of ``clk`` from the first pocket that sees the assertion, every pocket
clears by edge ``s + 1``. With ``k`` registers between the synchronizer and the lane's logic, the last lane
clears at edge ``s + 1 + k``. If every pocket sees ``rst_n`` low at ``L`` rising edges or more, the first
pocket to release is held in reset up to edge ``L + 2``. The protocol model below shows that no pocket may run
again before every lane has cleared, so ``L + 2 >= s + 1 + k``, which is ``L >= s + k - 1``. Every control
register, skid buffer and handshake behind the reset clears in one edge, and the lanes' clock gates open while
``rst_n_q`` is low. We leave room for two more registers on the lane's reset path at placement, so ``k`` is at
most 4 and ``L`` at least 7. Because the pin is asynchronous, a pulse that begins or ends on an edge can meet
one edge fewer than its length in cycles, so the minimum length is ``L + 1``, which is 8 cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 8 ``clk`` cycles, ``clk`` running
     - ``L >= s + k - 1`` edges with ``s`` at 4 and ``k`` at 2 now and at most 4, and one cycle more for
       an asynchronous edge
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles, clocks running
     - the registers and the core-side event counts clear in one edge. Four cycles are the 8 core cycles of
       the core reset, so that one procedure serves both
   * - ``trst_n``
     - 20 ns (one ``tck`` period)
     - asynchronous, released while ``tms`` is high or ``tck`` is stopped, so that a release near a ``tck``
       edge leaves the controller in Test-Logic-Reset either way
   * - lane ``rst_n`` (lane bench)
     - 2 ``clk`` cycles
     - one edge into ``rst_n_q`` and one for the units

The pockets leave reset up to ``s`` edges apart, and each lane two cycles after its pocket. This is
harmless. A frame sent to a lane still in reset waits in the spine stage while the lane holds ``in_ready``
low, and a grant for such a lane is held in its spine stage. The dispatcher leaves reset four edges after its own
pocket, so its first order entry is registered in the next pocket at the ninth edge after the west pocket's
release, four edges after that pocket is running even at the full skew, and a frame beat offered earlier
waits for the next pocket's ready. Grants and page ends follow later still.

Ordering protocol
-----------------

The dispatcher and collector are the ordering protocol of the block. Frames go to any free lane and pages
come back in order, with error pages, memory BIST and a core reset in flight. The rules below are checked by
the protocol models and are binding on the top RTL.

Dispatcher
~~~~~~~~~~

- The dispatcher counts the frames outstanding on each lane, those it has started there whose page end has
  not yet arrived. A lane is free when its count is below 2, it is enabled in CONTROL and it is not held for
  BIST. The lane's ``in_ready`` is never used to choose a lane.
- The choice is registered (select). The frame starts in a later cycle (commit), once the previous frame's
  last beat has gone out. The count and the round-robin pointer are written at the commit, and the order
  entry (the lane number) is registered and sent east.
  The choice is made again in every cycle without a commit, so a lane that is disabled or held drops out of
  it one cycle later. A choice registered just before that can still start its frame on the lane.
- No select is made in a commit cycle. The choice register drops for one cycle after each frame start, so
  every choice reads a table that includes the previous start. This costs a cycle only between frames of one
  64-bit beat.
- Each count has one update a cycle, its old value plus the start minus the page end, so a start and a page
  end for the same lane in one cycle both count.
- The page end is sent by the lane's pocket in the cycle in which the page's last beat leaves the lane, and
  it is registered in that pocket and in each pocket west of it. For a lane in pocket ``p`` (pocket 0 is the
  west pocket) the count falls ``p + 1`` edges after the edge at which the last beat leaves, 1 to 3 at six
  lanes. The count never drops before the lane has let the frame go, and the delay only postpones a
  choice.
- A ``tlast`` beat whose ``tkeep`` has no byte above byte 7 goes to the lane as one 64-bit beat, every other
  beat as two.

Collector and spine
~~~~~~~~~~~~~~~~~~~

- The spine carries a 73-bit frame bus (64 data bits, 8 keep bits and last) with one valid per lane and a
  shared ready, a 130-bit page bus (128 data bits, error and last) with one valid and one ready, one grant
  line per lane, and two 4-bit fields of a valid and a lane number, the order entries going east and the
  page ends going west. Both buses are registered in every pocket, and the grants, order entries and page
  ends once per pocket. The last three never stall.
- The collector grants the lane at the head of the order FIFO with a one-cycle pulse, one per page, sent
  west along the spine. The lane's spine stage holds the grant and admits that lane's beats onto the page bus
  until it passes the beat with ``out_last``, then clears it.
- An order entry is in the FIFO ``POCKETS + 1`` edges after the edge of its frame start, 4 at six lanes
  (the dispatcher's register, one in each pocket and the FIFO's own), and the collector grants a head only
  once its entry is in the FIFO.
- The head entry stays in the order FIFO until its page's 256th beat has passed the collector. It is popped
  then, and the collector grants the next head one cycle later, when the FIFO shows it. So at most one grant
  is in flight and only the granted lane is ever on the bus. A lane that is not granted keeps its beats in its
  own output slice.
- Only the granted page can have left its lane before it is collected, so the FIFO holds at most two entries
  for each lane and one more, ``2 * LANES + 1``. Its depth is the next power of two, 16 at six lanes, and it
  has no full stall. An entry still on its way is counted in its lane but not yet in the FIFO.
- Two page ends never meet in a pocket. A page end reaches the dispatcher within ``POCKETS`` edges, and the
  next one follows at least 256 cycles later, because the next page is granted only after this one has
  passed the collector.
- The collector ends a page by its beat count and checks the lane's ``out_last`` against it.
- A level copied along the spine would not do as the grant, because a stale copy would admit the same lane's
  next page after the current one.

Lanes and resets
~~~~~~~~~~~~~~~~

- A lane holds at most two frames. It holds a frame from the frame's first beat until the page's last beat
  has left the lane. Frames sent to one lane never interleave.
- An error page can leave before its frame's ``in_last`` beat has arrived. The lane then drops the rest of
  the frame as it comes, and the dispatcher's count may fall while it is still sending that frame.
- The spine stages and the input and output slices belong to their pocket's reset and take nothing while
  the pocket is in reset. A lane that has not yet seen the reset cannot leave a stale beat in them.
- A pocket that has entered reset while another has not yet can see messages from it (a page end, an order
  entry, a frame beat or a grant). It takes none of them, and the sending pocket clears them when it enters
  reset, at most ``s`` edges later.

BIST against traffic
~~~~~~~~~~~~~~~~~~~~

- While a BIST session lasts, a lane masked in MBIST_CTRL is held and the dispatcher chooses it no more,
  whatever CONTROL holds.
- The sequencer raises a lane's ``bist_start`` only when the dispatcher's count for it is zero and no frame is
  being sent to it and no choice for it is registered. A choice registered as the hold rises can still
  start its frame there, and the lane's BIST then waits until that frame's page has left the lane. The
  dispatcher reports this idle state from a register, a cycle late, because the sequencer sits in another
  pocket. In the hold's first cycle that report predates a choice registered just before the hold arrived,
  so the sequencer takes it only from the hold's second cycle on. From then on it is safe because a held
  lane is never chosen again, so its idle state can only rise. Taken in the first cycle, the report let
  ``bist_start`` reach a lane in pocket 1 in the same cycle as that frame's first beat; the lane refused the
  beat, never became idle, and the session never ended (top bench, ``mbist`` run).
- The lane starts its run once it is idle and takes no new frame until ``bist_start`` falls. When the
  request is dropped the lane restarts its rings from empty and returns to service.
- A lane that is running when the session ends, by the request falling or by a TAP reset, keeps its
  ``bist_start`` and stays held until it reports done.
- The lane's ``bist_done`` and ``bist_fail`` pass the lane stage and a second register between the pockets
  before they reach the sequencer, two cycles in all. The status and the fall of ``bist_start`` after a run
  lag the lane by that much.

Protocol models
---------------

Two Murphi models check the ordering protocol at the smallest size where requests collide: two lanes and
three frames. ``make model`` runs both, and then, for each rule the models found, a copy of the model with
that rule switched off, which must fail with the expected counterexample. It runs outside CI. Idle fields
are undefined so the state count stays small.

The message model (``murphi/dispatch_messages.m``) contains the frame beats, the page beats, error pages, the
collector's choice, the order entries on their way to the collector, the page ends on their way to the
dispatcher, memory BIST on lane 0 and one core reset. Each lane has a pocket of its own, lane 0 with the
dispatcher and lane 1 with the collector. The reset reaches the two pockets in either order and each lane
after its pocket. A message that a state does not expect is an error: a second frame interleaved into a
lane, the middle of a frame a lane never started, a lane chosen twice, a beat from a lane that was not
chosen, a page that is not the head of the order FIFO, a stale or duplicated page, a wrong error flag or
page length, and a BIST run started by a request pending across a core reset. It also checks that each
dispatcher count covers the frames its lane holds, that the order entries exceed the counted frames by at
most one (the bound behind the FIFO depth), that every frame ends delivered or discarded by the reset, that
pages leave in frame order, that no run can get stuck, and that from every state the system can settle.

The pipeline model (``murphi/dispatch_pipeline.m``) is the dispatcher's select pipeline and the collector's
head, one rule a clock cycle. It has the count table, the choice register, the round-robin pointer, the order
entry registers (the dispatcher's and one for each of two pockets), the order FIFO, the collector's head and
page end registers, the page end registers of the two pockets and the BIST gate. Its inputs are free in every
cycle: frame arrivals of one or two beats, bus ready, the granted page's last beat leaving its lane, that beat
passing the collector, the CONTROL enables and the BIST request. It checks that each count equals the frames
whose page has not left the lane plus the page ends on their way, that the order FIFO never holds more than
``2 * LANES + 1`` entries (5, against 8 in the RTL at two lanes, and with 4 it overflows, so the bound is
reached), that no lane gets a third frame, that two page ends never meet in a pocket and that ``bist_start``
never rises for a lane with a frame picked, sent or held. It has only the stalls the plan states (one whole
frame before the next, no free lane), and the rules it found are switches in it, set as in the design.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 5,407,809
     - 26,868,500
     - 124 to 146 s on four threads, about four fifths of it in the liveness check
     - no error
   * - pipeline
     - 13,740
     - 1,015,488
     - 7 to 8 s
     - no error

Every copy with one rule switched off fails with its expected counterexample, in at most 27 s on one
thread, and ``make model`` takes about four and a half minutes in all. No rule of the design as built fails, so these runs add no counterexample of their own.

Findings
~~~~~~~~

Each rule the models needed is now part of the design above, and each counterexample is a test of the top
bench.

.. list-table::
   :header-rows: 1

   * - Rule switched off
     - Counterexample
     - Test
   * - chosen lane only on the output bus (messages)
     - Frames 0 and 1 go to lanes 0 and 1, and both pages leave their lanes before the collector has taken
       either. Both page ends reach the dispatcher, so the order entries exceed the counts by two and the
       FIFO depth no longer bounds them. Without the rule the west lane's page can also fill the east stage
       while the collector waits for the east lane, whose beats cannot enter (deadlock).
     - ``zdec_tb`` ``order``
   * - pockets leave reset only after every lane is in reset (messages)
     - Lane 0 is in the middle of a frame at the reset. Both pockets reset and release before lane 0 sees
       it, and the dispatcher sends a new frame into the old one.
     - ``zdec_tb`` ``core_reset``, ``reset_phase``
   * - spine stages take nothing during their pocket's reset (messages)
     - Found by the first run. A lane not yet in reset put a page beat into its pocket's stage during the
       reset, and after the release it came out as the new head's page.
     - ``zdec_tb`` ``core_reset``
   * - page end sent as the last beat leaves the lane (messages)
     - Sent with the first beat instead, the page end reaches the dispatcher while lane 0 still holds the
       frame, so the count no longer covers the lane and a lane holding two frames can be sent a third.
     - ``zdec_tb`` ``order``
   * - ``bist_start`` waits for the dispatcher (messages)
     - A frame is committed to lane 0 while no beat has arrived, so the lane is idle, BIST starts and the
       beat arrives during the run. Had the beat reached the lane's input buffer first, the lane would never
       be idle and neither BIST nor the frame would proceed (deadlock).
     - ``zdec_tb`` ``mbist``
   * - request seen low before a new run (messages)
     - A request high across a core reset starts a run as soon as the lanes leave reset.
     - ``zdec_tb`` ``mbist_reset``
   * - no select in a commit cycle (pipeline)
     - Only lane 1 is enabled and one-beat frames come back to back. The choice registered at each frame
       start read the count before that start, so the next two frames start on lane 1 as well, the third
       while it holds two.
     - ``zdec_tb`` ``order``
   * - one update per count (pipeline)
     - Lane 0's page leaves the lane, and its page end reaches the count in the cycle of a frame start on
       lane 0. The page end wins and the count drifts low.
     - ``zdec_tb`` ``order``, ``workload``
   * - BIST gate sees the registered choice (pipeline)
     - Lane 0 is chosen in the cycle in which the request rises, and in the next cycle the frame start and
       ``bist_start`` land on the same edge.
     - ``zdec_tb`` ``mbist``
   * - next grant one cycle after the pop (pipeline)
     - In the cycle of the pop the FIFO still shows lane 1's old entry, and the collector grants it again.
       Lane 1's next page leaves and passes while its own entry is still on the spine, so the FIFO is popped
       while empty.
     - ``zdec_tb`` ``order``

Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~

- A page is two beats and a frame one or two, so the one-beat frame is covered.
- The order FIFO has no full stall, as in the RTL. Three frames cannot reach the ``2 * LANES + 1`` bound, so
  the message model checks the rule behind it (entries exceed the counts by at most one), and the pipeline
  model, whose frames never stop, checks the bound itself.
- Each lane has its own pocket, although two lanes would share one in the RTL, so that page ends and order
  entries cross from one pocket to another.
- The dispatcher may pick any free lane, which covers round robin and every other order.
- A frame's error is known from its first beat, and its page may be ready before ``in_last``.
- The frame-ring stall is modelled as a lane that cannot take the beat completing its second frame until its
  first frame's page is decoded.
- Each run chooses at its start whether one core reset and one BIST request will come. An event that is
  always enabled would otherwise hide every deadlock it can end.
- Two pocket stages of depth two, one lane each, and the choice reaches its stage in one step.
- In the message model order entries and page ends arrive at any later step, entries in order. A page end
  is held back while another is on its way, which the RTL ensures by timing (see Collector and spine). The
  pipeline model has their exact latency and checks that two never meet.
- The message model releases both pockets in one step. The pockets release up to four edges apart, and no
  message that one sends after its release is lost in another that is still in reset (see Resets).
- The BIST sequencer is reset with the dispatcher's pocket in the model. It sits in the middle pocket in the
  RTL, but the dispatcher's cleared counts reach it no earlier than the edge at which it clears too.
- BIST runs on lane 0 only. The TAP drops the request after done, or after an acknowledge without a run.
  The model sees done at once, without the two registers of the status path.
- The BIST gate reads the registered choice, in the models as in the RTL, so a choice registered as the
  hold rises still starts and the lane's BIST waits for that frame. The message model keeps a choice until
  it commits, while the RTL, and the pipeline model, make it again in every cycle without a frame start.
  That only changes which free lane is chosen. The models read the gate in the cycle it is computed, without
  the register on the way to the sequencer, and do not model the lane's input slice, so they could not show
  the first-cycle race in BIST against traffic. The top bench covers it.
- In the pipeline model the grant's way west and the last beat's way east to the collector are free
  inputs of at least one cycle each, shorter than in the RTL, which only brings the page ends closer.

The models leave out page data and the lanes' units, more than one reset or BIST request a run, the ``tck``
crossing (the request is a level seen at once), the spine's latency for beats and choices in the message
model, and the input bus stages, which carry one frame at a time and so cannot reorder.

The message model was cut down for time. With the pocket of every order entry and page end in its state, it
reached about 11 million states and its liveness check ran past five minutes. It now keeps no position for
them: a page end is lost with the dispatcher's pocket reset, and order entries with the collector's, or with
the dispatcher's once the collector's pocket is in reset too. The entries that the RTL can still deliver
across the edge between the two resets are covered, and those that it loses are discarded with the reset
in any case.

Lane
----

A lane takes one frame at a time on its input link and produces one page on its output link. It holds up to
two frames, one in the literal stage (parse, Huffman table build, literal decode) and one in the sequence
stage (FSE table build, sequence decode, copy, drain).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Loop that sets its speed
   * - parse
     - ``lane_parse``
     - none
   * - Huffman
     - ``lane_huffman``
     - each stream's bit position updates within four cycles, and four streams share one table read a cycle
   * - sequence
     - ``lane_sequence``
     - one sequence every two cycles, including the three table reads
   * - copy
     - ``lane_copy``, ``lane_lit_port``
     - one history read or write a cycle
   * - BIST
     - ``lane_mbist``
     - none

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Owner
   * - ``u_frame_ram``
     - fakeram_256x128
     - compressed frame, 4 KB byte ring
     - frame ring
   * - ``u_huff_ram``
     - fakeram_256x128
     - Huffman decode table, 2,048 entries of 16 bits, 8 a word
     - Huffman
   * - ``u_lit_ram``
     - fakeram_256x128
     - decoded literals, 4 KB ring
     - literal port
   * - ``u_hist_ram``
     - fakeram_256x128
     - the page being built
     - copy
   * - ``u_ll_ram``, ``u_ml_ram``
     - fakeram_256x64
     - literal-length and match-length FSE tables, 512 entries, 2 a word
     - sequence
   * - ``u_of_ram``
     - fakeram7_256x32
     - offset FSE table, 256 entries, 1 a word
     - sequence

The macros are single-port with no write mask, and read data is valid only in the cycle after the read.
Partial words are gathered in registers and written whole. Each macro sits behind a wrapper with a 2:1 BIST
mux at its pins.

Frame ring
~~~~~~~~~~

Beats from the input link are gathered into 128-bit words and written whole. Every frame starts at a
16-byte aligned position, so a frame's last partial word is written at its end. Ring positions are 13-bit
byte counts modulo 8,192, so that a full ring and an empty one differ. The ring publishes ``avail_pos``, below
which every byte is readable, and a four-entry FIFO of frame end positions, which parse pops.

The tail of the ring is the oldest byte still needed. It is the sequence unit's hold position if it holds
one, otherwise the Huffman unit's, otherwise the parse unit's. Each hold is a register updated on the same
edge as the job handshake that passes it on, so the tail never moves back and never jumps ahead. The writer
never writes a word at or beyond the tail, which stalls the input link when the ring is full. Parse,
Huffman and sequence read the ring by word address with fixed priority (sequence, Huffman, parse), and the
writer goes first when it has a full word.

Because the word that holds the tail cannot be written again, a block that must be resident at once fits
only if it is at most one word shorter than the ring, 4,080 bytes. Parse issues a compressed block only once
the whole block is in the ring, so its literal and sequence sections are resident when their units start. A
compressed block, or a raw block that is not the frame's last, over 4,080 bytes is an error (too large for
the ring). A raw last block of 4,081 to 4,096 bytes is issued before its end has arrived and streams
through the ring while the Huffman unit copies it, because the Huffman unit's hold advances with the copy.
Its copy is bounded by the frame's end. The Huffman unit ends the frame in error when the frame ends inside
the block or goes on after it, and passes the block on only once the frame's end is known, so the page's
end waits for the frame's end.

Job chain
~~~~~~~~~

The units pass descriptors over valid/ready channels whose payload holds until the transfer.

- Parse checks the frame header, reads block headers and section headers, skips table descriptions and
  bitstreams, and issues one literal job for each block. A block is issued once its bytes are known to lie
  inside the frame, and a last block once the frame ends exactly with it, except a raw last block over
  4,080 bytes (see Frame ring). Every frame gives exactly one job marked as the last block. An error
  becomes a job of kind ``LIT_ERROR``, after which parse drops the frame up to its end.
- Huffman takes the jobs in order, decodes the literals and passes one sequence job per literal job once the
  block's literals are all written.
- Sequence builds the three FSE tables, decodes the sequences and issues copy commands: a block command, one
  command per sequence, a final command with the block's remaining literals, and a frame-end command with the
  error flag and the end of the frame's literals. A raw or RLE block always gives a block command and one
  sequence command, even with no literals.
- An error in a later unit ends the frame there. The unit passes the error down and takes the frame's
  remaining jobs without stalling, so each frame still gives exactly one frame-end command. A sequence job
  with the error flag gives no block or sequence command, only the frame end on the frame's last job.

The sequence job reaches the sequence unit only after the block's literals are written, so a block's FSE
tables are built after its literal stage. The plan had the builds overlap the literal decode. They do not,
and the cycle budget counts them in the sequence stage.

Literal ring
~~~~~~~~~~~~

The Huffman unit places each block's literals contiguously from the current literal end, and each frame's
literals start on a 16-byte boundary, so that a frame of 4,096 literals fits the ring. Before decoding a
block it reserves the block's whole regenerated size. Space is counted from ``lit_tail``, the copy unit's read
position, which is a register. A block is reserved only when the words from the one holding ``lit_tail`` (or
from the block's first word, if every literal has been consumed) to the block's last word number at most
256. Counting from the tail's word matters because the block's last word may alias it.

Huffman and treeless sections wait until the whole section is below ``avail_pos``, because their streams are
read backwards. Raw sections stream in as their bytes arrive. The Huffman unit holds the frame ring
(``hold_valid``) for raw, Huffman and treeless jobs, and for RLE literal sections of compressed blocks, whose
sequence section must stay in the ring until the sequence unit holds it. It does not hold it for RLE blocks,
``LIT_ERROR`` jobs and jobs passed on after an error. Without the hold on an RLE section, the writer
overwrote the block's sequence section while the literals were written, and a valid frame of 4,305 bytes
came back as an error page (lane bench, ``rle_section`` run).

Each sequence job carries the block's ``lit_start`` and ``lit_count``. A block that failed reports the
regenerated size it reserved. A job passed on after an error reports 0, with ``lit_start`` at the current
literal end. Each frame's copy starts at the literal position its own literal stage recorded, so an error
in one frame cannot shift the next. A frame's literals are freed only by its own copy, which starts after
its literal stage, so a frame with more literals than the ring holds would hang the lane. Parse therefore
ends a frame in error before its literal sizes (regenerated Huffman sizes plus raw and RLE block sizes) pass
4,096 bytes.

The Huffman unit also treats these cases as errors:

- a stream that is not consumed exactly, with bits left after its last literal or too few for it (stricter
  than the zstd library)
- an FSE-coded weight table whose description names more than 12 symbols (weights 0 to 11)
- four streams with fewer than six literals

Copy
~~~~

The copy unit builds the page in the history SRAM with a 16-byte rotator. Both SRAM outputs are registered
before the rotator and the merged word is registered before the history write, so the rotator has a full
cycle. Every word not yet written to the history is held in registers, and a match source within two words
of the destination word comes from them. For offsets under 16 the copy distance doubles after each pass of
exactly one distance (1, 2, 4, 8, 16 and 3, 6, 12, 24 bytes), so that every later pass adds at least 15
bytes. At the frame end the page drains as 256 beats, and page N drains before page N+1 starts its copy.

``lit_tail`` follows the copy's literal reads. It jumps to the command's ``lit_pos`` at each block command, and
at the frame end to the end of the frame's literals. The copy unit also checks the commands against the
page on its own: a command that runs past 4,096 bytes, an offset of 0 or beyond the bytes produced, or a
frame that ends short of 4,096 bytes turns the page into an error page. The sequence unit finds these
first, so this check only guarantees that every page is 256 beats.

BIST engine
~~~~~~~~~~~

The lane's engine runs March C- on all seven macros at once, with a shared address and write enable, a solid
data background and one compare per macro. The six elements take 10 operations an address, 2,560 cycles for
256 words, about 2,600 with the pipeline. ``start`` is a level: the run begins on its rising edge once the
lane is idle, ``done`` rises at the end and stays with ``fail`` while ``start`` stays high, and ``fail`` is
kept until the next run or a lane reset. A lane reset also aborts the run.

Errors
------

An error ends its frame. The lane drops the rest of the frame's input up to ``in_last`` and still returns a
full page: 256 beats of zero data with the error flag on every beat and last on the 256th. The next frame on
the lane is decoded normally. The labels are those of the bench's error cases.

.. list-table::
   :header-rows: 1

   * - Found by
     - Error
     - Case label
   * - parse
     - magic number other than 0xFD2FB528
     - ``magic``
   * - parse
     - dictionary ID flag set
     - ``dictionary``
   * - parse
     - content size absent or other than 4,096
     - ``content_size``
   * - parse
     - content checksum flag set
     - ``checksum_flag``
   * - parse
     - reserved descriptor bit, reserved block type, invalid literal section header, reserved modes bit
     - ``descriptor_reserved``, ``block_type_reserved``, ``literals_header``, ``sequence_modes_reserved``
   * - parse
     - block larger than 4,096 bytes, or too large for the ring (see Frame ring)
     - ``block_size``
   * - parse
     - literal section or sequence header running past its block
     - ``literals_past_block``, ``sequence_header_past_block``
   * - parse
     - ``in_last`` before the end of the last block, or no last block
     - ``truncated``
   * - parse
     - bytes after the last block
     - ``bytes_after_last_block``, ``sequence_bytes_after_header``
   * - Huffman
     - a raw last block over 4,080 bytes that the frame ends inside or goes on after (see Frame ring)
     - ``truncated``, ``bytes_after_last_block``
   * - parse
     - literal sizes of the frame summing past 4,096
     - ``literal_sum``
   * - Huffman
     - bitstream overrun or underrun, stream sizes that do not match
     - ``huffman_stream``, ``huffman_jump_table``
   * - Huffman
     - bad weights, a weight table naming more than 12 symbols, tree deeper than 11 bits
     - ``huffman_weights``, ``huffman_too_deep``
   * - Huffman
     - four streams with fewer than six literals
     - ``literals_header``
   * - Huffman
     - treeless literals with no table since the frame began
     - ``treeless_no_table``
   * - sequence
     - Repeat mode with no table since the frame began, bad table description
     - ``repeat_no_table``, ``sequence_table``
   * - sequence
     - an RLE symbol above 35, 31 or 52 (literal length, offset, match length), a decoded literal-length code
       above 30, match-length code above 47 or offset code above 12 (none fits a page), bitstream overrun or
       not fully consumed
     - ``sequence_code_range``, ``sequence_stream``
   * - sequence
     - literal length beyond the block's literals
     - ``literal_length_overrun``
   * - sequence
     - offset 0, or beyond the bytes produced in the frame
     - ``offset_zero``, ``offset_range``
   * - sequence
     - output past 4,096 bytes, or a last block ending short of it
     - ``output_overrun``, ``output_short``

Cycle budget
------------

The reference page has 2,000 literals in four Huffman streams and 400 sequences with FSE tables of 8/7/7.
Its frames in the lane bench have 2.5 to 2.85 KB, of which 1.7 to 2.0 KB is the literal section and about
0.85 KB the sequence section. The table gives the plan's estimate for each step beside the figure measured
in simulation.

.. list-table::
   :header-rows: 1

   * - Step
     - Plan
     - Measured
     - Overlaps
   * - frame load at 8 bytes a cycle
     - 350
     - not measured alone
     - previous frame's sequence stage
   * - headers and Huffman weights
     - 150
     - about 242
     -
   * - Huffman table fill, 256 words
     - 260
     - about 350
     -
   * - four-stream literal decode
     - 2,040
     - 0.96 to 0.99 literals a cycle
     - previous frame's sequence stage
   * - raw and RLE literals
     -
     - 1 byte a cycle
     -
   * - FSE table builds
     - hidden in the literal decode
     - 581 to about 5,200, below
     - next frame's literal stage
   * - sequence decode
     - 800
     - 2.00 cycles a sequence
     - copy of the same frame
   * - copy and merge
     - 1,000 to 1,200
     - 1,105 to 1,174
     - sequence decode
   * - page drain, 256 beats
     - 256
     - 256
     - next frame's literal stage

The FSE build time depends on the accuracy logs of the three tables, given here for literal length, offset
and match length.

.. list-table::
   :header-rows: 1

   * - Tables
     - Build cycles
   * - predefined
     - 581
   * - 6/6/6
     - 685 to 710
   * - 7/6/8
     - 1,448
   * - 8/7/7
     - 1,624
   * - 9/5/6
     - 2,599
   * - 9/8/9
     - about 5,200

Every compressed block with sequences builds each table that it does not repeat, so a page's time grows by
these build times for each such block. Pages leave in order, so the pages of the other lanes wait behind
such a page. A page of 324 blocks of 1 to 24 bytes, 99 of them compressed with tables of 5/5/5, takes
about 37,500 cycles, and with tables of 9/8/9 in every compressed block (26 to 44 bytes) about 503,000
(Lane cycle budget runs).

The lane bench measures a lane fed at full rate with reference pages at 3,109 cycles a page in steady state
and prints ``FIGURE page_cycles N``, which must not exceed 3,500. The figure holds for frames that load beside
the previous frame's sequence section (below), up to about 3.1 KB after a reference page, with at most about
2,040 literals and FSE tables of accuracy log 8 or less, at most two of them of log 8. Such frames took at
most 3,385 cycles a page in the runs. Tables of 8/8/8 took 3,461 to 3,498, at the figure's edge, and lie
outside the scope. At level 19 the zstandard library writes the reference pages in 2.5 to 2.8 KB with tables
of 6/6/6, and these take 2,942 cycles a page. Other legal encodings of a page take longer, and the delays
below add up (Lane cycle budget runs):

- A table of log 9 adds its longer build. The reference page's literals and sequences take 4,117 to 4,439
  cycles a page as raw literals with one table of log 9, and 6,231 as Huffman literals with tables of
  9/8/9.
- A frame loads beside the previous frame's sequence section only while both fit the frame ring's 4,080
  bytes. Frames of 3,200 to 3,203 bytes still fit beside sections of 0.84 to 0.88 KB. A larger frame waits
  for that section's decode. Frames of 3.25 to 3.6 KB take 5,604 to 5,701 cycles a page, and 9,146 with
  tables of 9/8/9.
- A frame of more than about 2,040 literals can reserve its literals only once the previous frame's copy
  has freed room in the 4 KB literal ring. Pages of 2,100 literals take 4,459 cycles. The library writes
  the reference pages at level 3 with about 2,400 literals and 300 sequences, and at level 1 with about
  2,750 literals and 200 sequences, which take 4,190 and 4,529 cycles a page.

The plan's estimate of 2,450 cycles, bound by the literal stage, does not hold, because the weights and the
table fill are slower than planned and the FSE builds do not overlap the literal decode.

With six lanes the requirements' rate is taken in proportion: 6/8 of 9,362 output bytes per 1,000 core
cycles, which is 7,022 (6 x 4,096 bytes in 3,500 cycles, about 5.6 GB/s at 800 MHz). Six lanes at 3,109
cycles a page give at most 7,905. The dispatcher sends one frame at a time, 350 cycles for a reference frame
plus any wait on a lane's full frame ring, so the lanes set the rate while the dispatcher spends under
3,109 / 6, about 520 cycles, on each frame. The top bench measures the rate on a sustained stream of
reference pages and prints ``FIGURE out_bytes_per_kcycle N``, which must be at least 7,022. Only the top bench
sees the dispatcher and the ring stall together.

Literal-heavy pages (about 3.7 KB and 3,700 literals) need over 3,700 cycles for the literal decode alone
and do not meet this rate. They serve the power activity, which the requirements set on them.

Timing-critical loops
~~~~~~~~~~~~~~~~~~~~~

- Sequence loop, two one-cycle stages budgeted apart. Stage A: SRAM clock-to-output (218 ps typical, 240 ps
  with the derate, likely 300 to 320 ps at SS), entry select and the sum of the bit counts, about 0.9 ns,
  an estimate. Stage B: the field extractions, new state as base plus bits, the BIST mux and the SRAM address
  setup (50 ps), about 1.0 ns. Each table entry stores its extra-bit count at build time, so stage A needs no
  second look-up.
- Huffman loop: peek 11 bits, table read, entry select, position update and the next peek in four cycles
  per stream.
- Copy rotator: a full cycle between registers, as above.
- BIST muxes: one 2:1 level at each wrapper, placed by the macro pins.

Test logic
----------

- Full scan. Every flop but the TAP's is a scan flop. ASAP7's scan flop has only QN, so chains invert.
- Eight chains per lane and four at the top, each level balanced within 10 flops and stitched by placement
  after global placement. The lane's chains hold 1,269 flops each. Chain k of an upper lane and chain k of
  the lower lane facing it are joined in their pocket through a lockup latch, which gives 24 lane chains of
  2,538 flops with six lanes (``scan_in`` and ``scan_out`` [8p] to [8p + 7] for pocket p, on the north and
  south edges over and under that pocket) and four top chains of 649 to 650 flops on [24] to [27]. The
  TAP's flops stay out of the chains.
- Lockup latches (DLLx1) where a chain changes clock (``clk`` to ``axil_clk``) and at every lane scan output,
  inside the lane.
- Clock gating with ICGx cells and SE on ``scan_en``: coarse gates per unit behind ``clock_gate``, fine gates
  from synthesis.
- Memory BIST runs on lanes that the TAP masks in MBIST_CTRL, as described under the ordering protocol. The
  BIST map lists the 42 macros by lane and fail bit. The gate-level BIST simulation uses the project's SRAM
  models, because the kit's models OR their writes, and one run has a stuck bit that must fail.

BIST control from the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP loads its instruction register on the falling edge of ``tck`` in Update-IR and the MBIST_CTRL
request and mask on the falling edge in Update-DR, as IEEE 1149.1 has it, so the request reaches the core
within three core cycles of that falling edge, also when ``tck`` stops low after it. In Test-Logic-Reset the
instruction returns to IDCODE and the request and mask clear.

The start bit of MBIST_CTRL is a level request. It enters the core clock through a two-stage synchronizer
that the core reset does not reset. A register ``armed`` resets low and is set while the synchronized request
is low. A session begins when the request is high and ``armed`` is set, and the lane mask is sampled then.
A request that is already high when a core reset ends, including one raised while the core is held in
reset, is therefore acknowledged without a run, and a new run needs the request seen low first. The session
ends when the request falls. A lane already running keeps its start until it reports done, so a TAP reset
lets the run finish. A core reset aborts every run and clears done.

The lane mask crosses from ``tck`` into ``clk`` without a synchronizer, as a quasi-static signal. It is sampled
only when a session begins, at least two core edges after the TAP update that raised the request, and a
later change is not sampled until the request has been low. Its path is constrained to a maximum delay of
one core period, so a mask written together with the request has settled when it is sampled. The status
goes back to ``tck`` through one synchronizer per bit (see the interface description for how it is read).

Floorplan and clocking
----------------------

Sizes
~~~~~

The macros of a lane take 7,374 um2: four 256x128 of 16.72 x 84 um, two 256x64 of 16.72 x 42 um and one
256x32 of 8.36 x 42 um. The plan put the lane's logic at 24,000 instances; the lane synthesizes to 51,746
cells (L14). The lane's box is 184.68 um square with a 61.56 um notch, a third of its side, so the L covers
8/9 of the box, and the lane fills 52.9% of the L at placement (L14), against the 53% target. The side is a multiple of 0.81 um, so that the notch corner lies on the site and row grid.

The top with its lanes as black boxes synthesizes to 10,690 cells (T23), against the planned 15,000. It is two
rows of three lanes with 10 um plain channels between lanes, the upper row mirrored. Three boxes of 184.68
um and two channels give 574.0 um, and two rows with the 10 um spine channel give 379.4 um, so with a
margin of 10.944 um on every side the die is 595.928 x 401.248 um (0.24 mm2). Each of the three pockets is
about 62 x 133 um.

The requirements estimate the block at about 207,000 instances and 56 macros as placed. From the trial,
six lanes of about 62,000 placed instances and the top come to about 382,000 instances and 42 macros. These
are the trial's figures, with no logic added or removed to approach the estimate. Eight lanes would be
further off, which is why ``LANES`` is 6.

Lane floorplan
~~~~~~~~~~~~~~

- The lane is hardened as an L: its die is the bounding box, its core the L, and the notch holds no lane
  cell, wire or obstruction on M1 to M6. The notch is at the north-east corner in the lane's own frame, and
  every lane port sits on its two inner edges.
- Every macro pin is on the macro's long left edge on M4, which runs horizontally, so the macros keep R0 or
  MY and stand in columns with their long edges vertical. Columns go in mirrored pairs facing a shared pin
  channel a few um wide, and signals leave it on M5 and M6 over the macros.
- Two pairs, about 76 um wide and 126 um tall (an 84 um and a 42 um macro stacked), fill the west of the L,
  where it is full height. The logic takes the east, next to the notch. The history and the frame ring sit
  nearest the notch, the Huffman table beside the literal decoder, the three FSE tables around the sequence
  decoder, and the literal ring and history on either side of the copy unit.

Top floorplan
~~~~~~~~~~~~~

- The upper row is mirrored (MX), so the notches face each other across a 10 um spine channel. Each facing
  pair of notches forms a pocket that holds both lane stages, the spine stage and the spine repeaters.
- The dispatcher sits in the west pocket and the collector with the order FIFO in the east pocket. The
  registers, TAP, BIST sequencer and the AXI4-Lite reset synchronizer sit in the middle pocket near the
  south pins, reached through the channel between the second and third lane columns. Every pocket has its
  own core reset synchronizer, and the ``rst_n`` pin has three core periods to reach each of them.
- M7 runs vertically, so east-west top wiring uses the spine on M2 to M6. The spine carries about 300 wires
  between pockets (frame bus with lane valids, page bus, grants, order entries and page ends, BIST, reset
  and scan) against 641 raw tracks in the 10 um channel. Separate links for every lane would need up to 940
  and do not fit.
- Pins: stream input on the west edge, stream output on the east, AXI4-Lite and TAP on the south, ``clk``
  and ``rst_n`` at the south centre, scan inputs on the north and scan outputs on the south, those of the
  joined lane chains over and under their pocket.
- Rows stand only in the pockets, in a band of 12 um about the spine channel, in the die margins at the pins
  and on the clock trunk's riser. A repair buffer left in a plain channel can reach a pocket only round a
  lane, and the first routes drew such wires straight across the lanes' arms.
- With the lane's L blocked on M1 to M6 in its abstract, the top's global route left 6,600 to 13,100
  overflowing edges, most of them across the lanes' arms, so the spine and the pockets do not hold the top's
  wiring as estimated above. The top's router therefore uses the tracks that the lane leaves free on M3 to
  M6 over the lanes, between the lane's own shapes. On M1 and M2, where it needs about 1 mm of wire over
  the lanes, the L stays blocked. This departs from the plan (see the design review).
- The sign-off extraction of each level reads the other's metal as an obstruction.
  ``make coupled-timing-top`` times the coupling between the top's wires and the lanes' wires over the
  lanes, with every neighbour quiet. This is an open item.
- The hardened lane is a rectangle to the placer and to sign-off. Where a check reads the lane by its
  bounding box, the project's own check that no top instance overlaps the lane's L stands in.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each lane has its own clock tree from its ``clk`` pin on the notch edge. In the lane's timing views (L14)
the latest register sees a rising clock edge 339 to 366 ps after the pin at SS and 185 to 202 ps at FF,
for transitions of 0 to 80 ps at the pin. A tree that the tree builder builds across the die must go round
the lanes and came out up to 230 ps later at global route than it had estimated, so both clocks of the
core family run on trunks of their own, made of one buffer (BUFx12f) and placed from the floorplan:

- ``clk`` climbs from its pin at the south centre up the channel to the spine on four buffers (the riser)
  and runs along the spine to each pocket on two branches. The lane branch has two buffers to the x of the
  lanes' ``clk`` pins and then one buffer for each lane. The register branch has thirteen buffers to the
  pocket's centre, where the tree builder builds the pocket's tree below the tap.
- ``axil_clk`` climbs beside the core clock's riser on four buffers and runs along the spine on eighteen
  buffers to the middle pocket, which holds the register block, and the tree builder builds below that tap.
- ``tck`` feeds only the TAP and keeps a tree of its own from its pin.

The register branch stands in for the lane's insertion delay. Port budgets count from the mean clock
arrival over all registers, and in flat timing that mean is set by the lanes' registers, so the top's
registers must see the clock when the lanes' registers do. A trunk stage adds about 24 ps at SS and 13 ps
at FF where the stages are spread over the spine. The register branch has thirteen stages; with fourteen,
the stream inputs missed hold by 0.8 ps at SS in flat timing.

``axil_clk`` is a generated clock of ``clk`` and its paths to and from ``clk`` are timed as synchronous,
so its registers must meet the core clock's registers in the middle pocket. With the same number of
stages they came 100 ps (SS) and 61 ps (FF) early, because the core clock's riser drives six branches
over the spine and the tree builder's tree below its middle tap is about 65 ps longer, that pocket's
registers reaching down the riser to the south pins. The four extra stages stand close together and add
less than the spread stages, and a gap remains (below).

The tree builder fills a leaf with at most 40 registers. With its default of 64, two leaves in the west
pocket drove 63 and 64 registers with 41 fF and gave 62.3 ps of clock slew at TT, over the 60 ps limit.

On T25 the sign-off clock check takes the mean clock arrival as 621 ps for ``clk`` and 613 ps for
``axil_clk`` at SS (355 and 341 ps at FF). Every port register of ``clk`` lies within 60.5 ps of its clock's
mean at SS (limit 62.5 ps), and every one of ``axil_clk`` within 9.5 ps (limit 125 ps). The latest are the
output lockup latches of ``scan_out[25]`` to ``[27]``, at the far ends of the middle pocket's tree.

Each pocket's tree hangs from its trunk tap. The tree builder may put a root buffer between the tap and the
first branch buffers, which puts every register of that pocket one stage later than those of the other
pockets, so the repair step after the tree takes such a buffer out.

Power
~~~~~

- Lanes use M1 to M6 for signals and supply. The top routes signals on M1 to M7, and M8 and M9 carry only
  supply. The lane's power pins are its M6 straps, on which the top's M7 straps land.
- Bumps at 50 um pitch feed an M9 and M8 mesh, and sign-off gets the bump positions as sources. M8 and M9
  have 0.4 ohm a square and straps of at most 2 um, so both layers are filled with 2 um straps at a 3 um
  pitch, VDD and VSS in turn (67% of each layer), and each bump's 16 um pad lands on two or three straps of
  its net. Single 1.6 um straps at 25 and 50 um pitch dropped 6.85% at the workload power, most of it
  along the M9 strap away from each bump. The mesh drops 0.80% on VDD and 1.01% on VSS at the workload power
  (T25).
- Workload power: the SRAMs at 3 mW per 256x128, 2 mW per 256x64 and 1.5 mW per 256x32 give 17.5 mW a lane
  and 105 mW for six lanes. The logic's share comes from the workload activity on the placed design.
  Sign-off reads 283.5 mW for the top with its lanes (T23, an estimate on the typical-only SRAM views).
  The plan's estimate of 275 mW in all assumed the planned instance count.
- Static drop scales with current, so 3% at 1.25 times the workload power is 2.4% at the workload power. The
  levels' drops add, so it is shared as 0.8% in the lane and 1.6% at the top.

RTL freeze
----------

The RTL is frozen at the commit that brings this section. The first full pass took both levels to GDS and
through sign-off with no RTL change. After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

Port budgets
------------

Every lane port is a register-to-register crossing between the lane and a register of the top in the same
pocket (the spine stage for the links, the lane stage for reset and BIST). The top's side of each crossing
gets 60% of the cycle and the lane keeps 500 ps for its first and last logic level, so the lane's inputs
have 750 ps input delay and its outputs 750 ps output delay against the 1.25 ns clock in ``func``,
``capture`` and ``bist``. In ``shift`` the same shares of the 10 ns cycle apply. The top must therefore start
or end every such path at one of its own registers. A path through top logic from one lane's output pin to
another lane's input pin gets only the 250 ps left between the two lanes' shares.

The lane's scan outputs leave through lockup latches that open on the falling edge of ``clk``, so their
output delay counts from that edge and is 60% of the half cycle (3 ns in ``shift``).

A joined lane chain runs from the upper lane's scan output through the pocket's lockup latch into the lower
lane's scan input. Both latches open on the falling edge, so at 1.25 ns the path has half a cycle, less than
the two lanes' shares (250 ps out, 500 ps in) and the pocket's wires and latch together. The path carries
data only in ``shift``, where it is timed at the 10 ns cycle. In ``func``, ``capture``, ``bist`` and ``tap``
``scan_en`` is held at 0, every scan flop takes D, and no SI pin is observed, so the top's constraints make
the path from each pocket latch false in those modes. The proof is structural, on the final netlists of
both levels (``make scan-join-paths``): each pocket latch drives only one lane scan input, and each lane scan
input reaches only SI pins of scan flops whose SE comes from ``scan_en`` through buffers. The check fails on
a copy of the lane netlist in which one such flop takes SE from ``test_mode`` (``make
scan-join-paths-broken``).

.. list-table::
   :header-rows: 1

   * - Top interface
     - Clock
     - Input and output delay
     - Modes
   * - page input (``s_axis_*``)
     - ``clk``
     - 650 ps
     - ``func``, ``bist``, ``tap``
   * - page output (``m_axis_*``)
     - ``clk``
     - 480 ps
     - ``func``, ``bist``, ``tap``
   * - registers (``s_axil_*``)
     - ``axil_clk``
     - 1.0 ns
     - ``func``, ``bist``, ``tap``
   * - TAP (``tms``, ``tdi``, ``tdo``)
     - ``tck``
     - 8 ns
     - ``func``, ``bist``, ``tap``

The budget of each interface applies to both directions. The stream ports are registered at the die edge.
In ``shift`` and ``capture`` the constraints give every port a value with a written reason, and the scan ports
have a budget in ``shift``.

Test plan
---------

The lane bench is ``tb/zdec_lane_tb.sv`` and the top bench ``tb/zdec_tb.sv``. Each takes ``+test=NAME`` and
``+seed=N``, checks every output beat against the reference model's page, checks that every page owed
arrives within its stall limit, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every top run starts with all
three resets at their minimum length.

.. list-table::
   :header-rows: 1

   * - Lane run
     - What it checks
   * - ``ref``
     - reference pages back to back, then the literal-heavy set: table builds across frames, literal-ring
       reservation and the frame-ring stall
   * - ``formats``
     - raw, RLE, treeless, Repeat mode, two-block and FSE-table frames with input gaps and output
       back-pressure
   * - ``overlap``
     - offsets 1, 3, 15, 16, 17, 31 and 47 at every start byte with lengths 3 and 64, and the all-zero page
   * - ``malformed``
     - every error case, each followed by a good frame, including truncated, one-byte and overlong frames,
       then raw last blocks of 4,096 bytes cut short or followed by bytes, each followed by short frames
   * - ``workload``
     - sustained reference frames, printing ``FIGURE page_cycles``
   * - ``stress``
     - sustained literal-heavy frames under heavy back-pressure and input gaps
   * - ``reset``
     - reset alone during a frame's input, during a page's output and at a random point, at the minimum
       length, each followed by an access in the first cycle
   * - ``reset_start``
     - first reset at the minimum length from a random start state
   * - ``bist``
     - BIST on an idle lane, traffic after it, BIST requested in the middle of a frame, a second run, the
       run length, a request dropped and raised during a run, and a run with a stuck bit in every macro,
       whose fail bits stay after ``start`` falls and clear in a reset
   * - ``ring_reserve``
     - a frame whose copy waits through a run of matches, then a four-stream frame whose streams wrap onto
       literals the first has not read, so the literal ring's reservation must hold the second back
   * - ``rle_section``
     - a compressed block whose 520 RLE literals are written while the frame ring fills past the block's
       sequence section
   * - ``flush_queue``
     - from reset, a four-stream literal section that ends with a whole word still queued for the literal
       ring while the flush reaches the last stream's partial word

.. list-table::
   :header-rows: 1

   * - Top run
     - What it checks
   * - ``workload``
     - sustained reference pages on every lane, printing ``FIGURE out_bytes_per_kcycle``, then literal-heavy
       pages for the power activity
   * - ``order``
     - slow and fast pages on a west and an east lane with error pages and back-pressure, so that a later page
       is ready before an earlier one, back-to-back one-beat frames, two pages in a row from one lane, and a
       lane holding two frames whose first page is held on the spine by back-pressure while a third frame
       waits for it, then raw last blocks of 4,096 bytes cut short or followed by bytes on one lane
   * - ``traffic``
     - every case on all lanes with input gaps and random ``m_axis_tready``, then the raw last blocks on all
       lanes
   * - ``regs``
     - register reset values and access, handshake orders, unmapped addresses, a read and a write of CONTROL
       together, the lane mask, counters and STATUS, and STATUS for each lane alone with one to three frames
       held back
   * - ``tap``
     - IDCODE after ``trst_n`` with ``tck`` stopped, straight into Shift-IR, BYPASS, the TAP beside traffic,
       then a BIST request taking effect at the falling edge of ``tck`` in Update-DR with ``tck`` stopped low
       and running, and a request raised 1 to 4 core cycles before a core reset ends starting no run
   * - ``mbist``
     - BIST requested from the TAP alone on lanes holding frames during traffic, then held lanes taking no
       frame and released lanes decoding again
   * - ``mbist_reset``
     - a request across a core reset starting nothing, a new run after the request is low, a TAP reset after
       a run, a core reset during a run on every lane, a run with a stuck bit in every macro of four lanes
       whose fail bits a core reset clears, a full run after it, and lane 0's run length
   * - ``core_reset``
     - core reset alone in mid-traffic at the minimum length, with frames in the lanes and a page on the
       output, keeping the registers and the TAP
   * - ``axil_reset``
     - AXI4-Lite reset alone in mid-traffic while decoding goes on, with a read held through the reset
   * - ``tap_reset``
     - TAP reset alone in mid-traffic and during a BIST run, which finishes
   * - ``resets_together``
     - all three resets together in mid-traffic, each followed by an access in its first cycle
   * - ``reset_phase``
     - each reset released in each cycle of a transfer between ``clk`` and ``axil_clk``

Own scripts cover what sign-off does not: the scan shift simulation through every chain, the four-state
reset simulation (no control output unknown after reset), the BIST simulation on the final netlist with one
stuck-bit run, flat timing across the hierarchy, and the floorplan and scan targets (utilization over the L,
channel width, SLVT share, chain count and balance, lockup latches, scan-only wire length). Each finding of
the design review and its covering test or run is listed in the design review table.
