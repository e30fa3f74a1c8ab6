Ortona-ZDEC interface
=====================

The block takes Zstandard frames on one AXI4-Stream and returns one 4,096-byte page for each frame, in the
order the frames arrived, on another. An AXI4-Lite slave holds the lane enable mask, status and event
counters, and an IEEE 1149.1 TAP starts memory BIST and reads its result. The decode lane ``zdec_lane`` is
hardened on its own and is also verified at its ports, so its ports are given here too. Reset lengths, the
cycle budget and the port timing budgets are in the specification.

Byte i of a data word is bits ``[8i+7:8i]``, and byte 0 comes first in the stream. Unless stated otherwise a
signal belongs to the clock of its interface, and the reset column gives its value while the logic behind
it is in reset.

Ports of zdec
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 12 43

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     -
     - frame bytes
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``clk``
     -
     - bytes of the ``tlast`` beat, see the stream rules
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     -
     - last beat of a frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - 0 (core)
     - beat taken when high with ``tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - undefined
     - page bytes
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - undefined
     - error page, the same on every beat of a page
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - undefined
     - 256th beat of a page
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 0 (core)
     - beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - beat taken when high with ``tvalid``
   * - ``axil_clk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock, ``clk`` divided by two with rising edges aligned
   * - ``axil_rst_n``
     - in
     - 1
     - async
     -
     - AXI4-Lite reset, low active
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     -
     - byte address, bits ``[1:0]`` ignored
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3
     - ``axil_clk``
     -
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1
     - ``axil_clk``
     -
     - address or data offered
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1
     - ``axil_clk``
     - 0 (AXI4-Lite)
     - address or data taken
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     -
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     -
     - byte strobes, of which only ``[0]`` reaches a field (CONTROL)
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - 00 (AXI4-Lite)
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - out
     - 1
     - ``axil_clk``
     - 0 (AXI4-Lite)
     - response offered
   * - ``s_axil_bready``, ``s_axil_rready``
     - in
     - 1
     - ``axil_clk``
     -
     - response taken
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - undefined
     - read data, 0 for an unmapped address
   * - ``tck``
     - in
     - 1
     -
     -
     - test clock, asynchronous, 20 ns
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, low active
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rising
     -
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - 0 (TAP)
     - data out in Shift-IR and Shift-DR, 0 in every other state
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, low active
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 0 in function and BIST, 1 in scan, where the reset pins act directly
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift, opens every clock gate
   * - ``scan_in``
     - in
     - 28
     - ``clk``
     -
     - eight chains through each pocket's facing lane pair and four through the top (``4 * LANES + 4``)
   * - ``scan_out``
     - out
     - 28
     - ``clk``
     -
     - chain outputs, in the order of ``scan_in``

Ports of zdec_lane
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 12 59

   * - Port
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, the lane's only clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, low active, registered in the lane before use
   * - ``in_data``
     - in
     - 64
     -
     - frame bytes
   * - ``in_keep``
     - in
     - 8
     -
     - bytes of the ``in_last`` beat
   * - ``in_last``
     - in
     - 1
     -
     - last beat of a frame
   * - ``in_valid``
     - in
     - 1
     -
     - beat offered
   * - ``in_ready``
     - out
     - 1
     - 0
     - beat taken
   * - ``out_data``
     - out
     - 128
     - undefined
     - page bytes
   * - ``out_error``
     - out
     - 1
     - undefined
     - error page, the same on every beat of a page
   * - ``out_last``
     - out
     - 1
     - undefined
     - 256th beat of a page
   * - ``out_valid``
     - out
     - 1
     - 0
     - beat offered
   * - ``out_ready``
     - in
     - 1
     -
     - beat taken
   * - ``bist_start``
     - in
     - 1
     -
     - BIST request, a level, registered in the lane
   * - ``bist_done``
     - out
     - 1
     - 0
     - run finished, high while ``bist_start`` stays high
   * - ``bist_fail``
     - out
     - 7
     - 0
     - fail bit per macro: 0 frame ring, 1 Huffman table, 2 literal ring, 3 history, 4 literal-length
       table, 5 match-length table, 6 offset table
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - the lane's eight chains

Every lane output comes from a register, and every lane input reaches a register within the lane's first
logic level.

Streams and links
-----------------

Page input (``s_axis``) and lane input link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A frame is exactly the bytes from its first beat up to its ``tlast`` beat. Frames of any length are
  accepted, and one that is not a valid page frame returns an error page.
- Every byte of a beat without ``tlast`` is taken, whatever ``tkeep`` holds.
- On the ``tlast`` beat the bytes taken are byte 0 up to the highest set bit of ``tkeep``. A ``tlast`` beat with
  ``tkeep`` zero adds no byte.
- The same rules hold for ``in_keep`` and ``in_last`` on the lane's 64-bit link.
- ``s_axis_tready`` can stay low for thousands of cycles: while no lane is free, while a lane's frame ring is
  full, and while no lane is enabled. The input takes one frame at a time.
- A lane starts a new frame only while it holds fewer than two frames and sees no ``bist_start``. Its input
  slice holds up to two beats before ``in_ready`` falls. ``in_ready`` can also drop in the middle of a frame
  when the frame ring is full.

Page output (``m_axis``) and lane output link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every frame gives exactly one page of 256 beats, with ``tlast`` (``out_last``) on the 256th and on no other.
- Pages leave in the order in which their frames' first beats were taken. ``m_axis_tvalid`` may drop between
  the beats of a page.
- An error page has zero data and ``tuser[0]`` (``out_error``) high on all 256 beats. A good page has
  ``tuser[0]`` low on all of them.
- An error page can start before its frame's last beat has been taken. The rest of that frame is still
  taken and dropped.

Register map
------------

The registers are on ``axil_clk``. One write and one read can be in progress at a time. Once a write's address
or data has been taken, neither is taken again for a new write until the write's response has been accepted,
and ``arready`` stays low while a read response waits. AW and W can come in either order or together. Mapped
addresses answer OKAY and unmapped ones SLVERR, with read data 0. A write to a read-only register answers OKAY
and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5A44_4543
     - identification, ASCII "ZDEC"
   * - 0x004
     - CONFIG
     - RO
     - 0x0001_0006
     - ``[3:0]`` lane count ``LANES`` (6 here), ``[31:16]`` version 0x0001
   * - 0x008
     - CONTROL
     - RW
     - all lanes
     - ``[LANES-1:0]`` lane enable mask, written when ``wstrb[0]`` is set. Other bits read 0.
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - ``[7:0]`` lane busy, set while the lane has frames outstanding or a frame is being sent to it. A frame
       is outstanding from its start until its page has left the lane and the page end has reached the
       dispatcher, 1 to 3 core cycles later. ``[15:8]`` lane held for BIST. Bits of lanes at or above
       ``LANES`` read 0.
   * - 0x010
     - FRAMES
     - RO
     - 0
     - frames taken: handshakes on ``s_axis`` with ``tlast``
   * - 0x014
     - PAGES
     - RO
     - 0
     - pages sent: handshakes on ``m_axis`` with ``tlast``
   * - 0x018
     - ERROR_PAGES
     - RO
     - 0
     - pages sent with ``tuser[0]`` high
   * - 0x020 + 4i
     - LANE_PAGES[i]
     - RO
     - 0
     - pages of lane i sent, for i below ``LANES``

Every other offset, 0x01C among them, is unmapped. The counters are 32 bits and wrap. Only the AXI4-Lite
reset clears them. A counter read includes every event that happened at least three ``axil_clk`` cycles
before the read's address handshake. Events while the AXI4-Lite reset is asserted are lost, and an event in
the cycle in which it releases may or may not be counted.

A disabled lane finishes the frames it holds and takes no new one. A frame not yet started goes to the next
free lane, except one that starts in the first core cycle of the new mask, which can still go to the lane.
The new mask applies from the edge at which the write's ``bvalid`` rises, so a frame whose first beat is
taken on ``s_axis`` after that edge does not go to a lane that the write disabled. With no lane enabled,
frames wait.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It has no boundary-scan register,
because the chip-level TAP owns boundary scan. The instruction register captures 0001 and holds IDCODE
after ``trst_n`` and in Test-Logic-Reset. It loads on the falling edge of ``tck`` in Update-IR, and the
MBIST_CTRL request and mask load on the falling edge in Update-DR. Registers shift least significant bit
first, and an unused instruction selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 22 44

   * - IR
     - Instruction
     - Length
     - Capture
     - Update
   * - 0001
     - IDCODE
     - 32
     - 0x1ADE_C001
     -
   * - 1000
     - MBIST_CTRL
     - 9
     - the current request and mask
     - ``[0]`` start, ``[8:1]`` lane mask (bit ``1+i`` for lane i, kept but unused for lanes at or above
       ``LANES``)
   * - 1001
     - MBIST_STATUS
     - 73
     - BIST status
     -
   * - 1111
     - BYPASS
     - 1
     - 0
     -

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - MBIST_STATUS bits
     - Meaning
   * - ``[0]``
     - acknowledge: the start bit as the core clock sees it, after its synchronizer. It is 0 while the core
       is in reset.
   * - ``[1+9i +: 2]``
     - state of lane i: 0 not requested, 1 waiting for idle, 2 running, 3 done
   * - ``[3+9i +: 7]``
     - fail bits of lane i, in the order of ``bist_fail``, kept until the lane's next run or a core reset

Bits of lanes at or above ``LANES`` read 0. Each of the 73 status bits crosses into ``tck`` through its own
two-stage synchronizer, so one capture can mix two core cycles. A lane that steps from state 1 to state 2
changes both state bits at one core edge, so one capture can show state 3 while the lane is only starting
its run. Status is taken only from two captures in a row that agree. A lane that is running when the
request falls, or when a TAP reset drops it, shows state 2 until its run ends and then state 0.

A run goes as follows.

#. Load MBIST_CTRL with the lane mask and start set. The core sees the request within three core cycles of
   the falling edge of ``tck`` in Update-DR, also when ``tck`` stops low after it. If it has seen the request
   low since its last reset, a session begins and the mask is sampled.
#. Each masked lane is held from dispatch, finishes the frames it holds, runs March C- on its seven macros
   (about 2,600 core cycles) and reports done. Two core cycles after the acknowledge rises in the core, the
   sequencer starts each masked lane that is idle, and the lane shows state 2 from the next cycle. A started
   lane runs to done even if the request falls. A lane not started by the edge at which the acknowledge
   falls goes back to state 0.
#. Read MBIST_STATUS until two captures in a row agree and show state 3 for every masked lane, and take the
   fail bits from them.
#. Load MBIST_CTRL with start clear. The session ends, the lanes restart their rings from empty and take
   frames again. A new run needs start written clear before it is written set again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two frames for one lane
     - The second is sent only after the first frame's last beat. A lane never holds more than two frames,
       and the order FIFO keeps their pages in order.
   * - pages ready on several lanes at once
     - The order FIFO decides, and a later page waits in its lane. The output order is that of the frames.
   * - a frame while no lane is free
     - The frame waits and ``s_axis_tready`` falls once the input slice is full. The input slice holds two
       beats.
   * - a page end and a frame start for one lane in one cycle
     - Both count, and the lane's outstanding count is unchanged.
   * - BIST request against traffic
     - Masked lanes show state 1 while they finish their frames, then 2 and 3. The other lanes go on, and the
       pages stay in order. If every enabled lane is masked, frames wait.
   * - BIST request while a frame is chosen for a masked lane but not started
     - A choice registered before the lane is held can still start the frame there. The lane's run then
       waits until that frame's page has left the lane. Otherwise the frame goes to the next free lane.
   * - CONTROL disabling a lane that holds frames
     - Its frames finish and their pages return in order. It takes no new frame.
   * - write and read of one register in one cycle
     - A read whose address handshake comes at or before the edge at which the write's ``bvalid`` rises
       returns the old value. A later one returns the new value.
   * - core reset during a transfer
     - A frame partly taken is dropped. A page partly sent ends without ``tlast``. Every frame taken whose
       page has not been sent completely is lost, and FRAMES and PAGES stay as counted. The two stream
       ports can enter and leave the reset up to four core edges apart, so a page can still complete on
       ``m_axis`` after ``s_axis_tready`` has fallen. After the reset the next beat taken on ``s_axis``
       starts a frame, and the first page sent is that frame's.
   * - core reset alone
     - Frames and pages in flight are discarded, and any BIST run is aborted. Registers, counters and the TAP
       keep their values.
   * - core reset with the BIST request high
     - After the reset the request is acknowledged without a run and no lane is held, also when the request
       was raised during the reset. A new run needs start written clear, then set.
   * - AXI4-Lite reset during a transaction
     - The transaction is dropped without a response. The registers return to their reset values, so every
       lane is enabled again.
   * - AXI4-Lite reset alone
     - Decoding goes on. Counters restart from 0.
   * - TAP reset during a shift or alone
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and the request and mask clear. A run already
       going finishes, with its lane in state 2 and held from dispatch until then, after which the lane takes
       frames again. Decoding goes on.
   * - BIST request falling before done (lane)
     - The run completes without ``bist_done``. The lane takes frames once the run has ended.
   * - first access after the core reset
     - ``s_axis_tready`` rises at the seventh ``clk`` edge after the rise of ``rst_n`` reaches the west
       pocket's synchronizer (the dispatcher leaves reset four edges after its pocket), which the pin may take up to three core periods to do. A beat offered earlier
       waits and is then taken. The first frame goes to the lowest enabled lane.
   * - first access after the AXI4-Lite reset
     - The ready outputs rise at the second ``axil_clk`` edge after ``axil_rst_n`` rises. A request offered
       earlier waits, then completes with the reset values.
   * - first access after ``trst_n``
     - The first ``tck`` rising edge after the release is taken. With ``tms`` low it moves the controller to
       Run-Test/Idle.
   * - first access after the lane reset
     - An empty lane's ``in_ready`` is high by the second ``clk`` edge after ``rst_n`` rises, and ``in_ready``
       and ``out_valid`` are low by the second edge after it falls.
