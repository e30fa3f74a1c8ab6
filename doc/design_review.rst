Ortona-ZDEC design review
=========================

The plan was reviewed before design work by readers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported only faults they could show.
Findings 1 to 12 came from that review and 13 to 18 from a second reading of the plan. Every fix below is in
the specification. The lane bench is ``tb/zdec_lane_tb.sv`` and the top bench ``tb/zdec_tb.sv``, and a run is
named as it is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A copy source chosen by "offset under 16" fails. Offset 1 at byte 0 needs byte 15 of the word before,
       and offset 17 with length 64 reads a word still in the write pipeline, so the SRAM returns the
       previous page's bytes. Short offsets also add only as many bytes a pass as the offset.
     - high
     - Every word not yet in the history is held in registers and chosen by word address. Offsets under 16
       use a doubled pattern.
     - lane ``overlap``
   * - 2
     - With one copy of each FSE table, frame N+1 built its tables during its literal stage while frame N
       still decoded sequences, and block 2's tables overwrote block 1's before block 1 was decoded.
     - high
     - Every block's tables are built in the sequence stage, once the previous block's decode has ended and
       the block's sequence job has arrived after its literals. Repeat mode keeps the previous table.
     - lane ``ref``, ``formats``
   * - 3
     - The eight-lane rate was budgeted without the dispatcher, which sends one frame at a time, or the frame
       ring, whose held sequence section stalls the next load and the dispatcher with it. The round came to
       about 3,570 cycles.
     - high
     - The round is budgeted in the specification's cycle budget from the measured lane rate and the
       dispatcher's time per frame, including the ring stall. The FSE builds are not hidden (finding 2).
     - lane ``workload`` (``page_cycles``), top ``workload`` (``out_bytes_per_kcycle``)
   * - 4
     - A truncated frame (one beat with ``tlast``) left the lane waiting. It either merged the next frame into
       its page, putting the order FIFO out of step, or gave no page and hung the collector.
     - high
     - A frame is the bytes up to ``in_last``. An early ``in_last`` and bytes after the last block are errors,
       and every frame gives one page. A raw last block over 4,080 bytes is issued before its end is known,
       and its copy is bounded by the frame's end (specification, Frame ring).
     - lane ``malformed``, top ``order``
   * - 5
     - A literal length beyond the block's literals took the next frame's literals, a short raw block
       returned old history bytes without an error, and offset 0 was accepted.
     - high
     - Literal-length overrun, output short of or past 4,096 bytes and offset 0 are errors, and each frame's
       copy starts where its own literal stage put its literals. The copy unit also turns an inconsistent
       frame into an error page on its own, so every page is 256 beats.
     - lane ``malformed``
   * - 6
     - BIST started from the TAP on a lane holding frames took the macros in mid-decode, and pages built from
       March patterns came back without the error flag.
     - high
     - BIST runs only on a held, idle lane, and other lanes report "not run". The lane takes no frame during
       the run and restarts its rings after it.
     - top ``mbist``, lane ``bist``
   * - 7
     - With a toggle synchronizer for the BIST start, a core reset alone after one run cleared the clock side
       but not the TAP side, and every lane started BIST as traffic resumed.
     - high
     - A level request with a synchronized acknowledge. The request clears on ``trst_n`` and in
       Test-Logic-Reset, and a core reset aborts BIST.
     - top ``mbist_reset``, ``tap_reset``
   * - 8
     - The ``bist`` mode had no AXI4-Lite clock while the AXI4-Lite budget applied there, and ``shift`` and
       ``capture`` had no ``tck``, so registers were unclocked and ports undelayed in those modes.
     - medium
     - All three clocks in every top mode, each budget where its clock runs, and every port constrained in
       every mode.
     - early sign-off on the top in every mode
   * - 9
     - The macro pins are on the long left edge on M4, which runs horizontally, so a macro turned to lie
       along the south edge cannot bring out its pins.
     - high
     - Macros in R0 or MY, in columns with the long edge vertical, mirrored pairs facing a shared pin
       channel, escape on M5 and M6.
     - lane trial placement (legal macros, pin access, global route overflow)
   * - 10
     - One link per lane along the spine needs 714 to 942 east-west wires against 641 raw tracks in the
       10 um channel.
     - high
     - A shared 73-bit frame bus with one valid per lane and a ready, and a shared 130-bit page bus with a
       valid and a ready, both registered in every pocket, with one grant line per lane.
     - top trial placement and global route of the spine
   * - 11
     - The sequence loop was budgeted as 2.1 ns over two cycles, but its register splits it into two
       one-cycle paths, and stage A carried nearly all the logic after a typical-only SRAM read.
     - medium
     - The register follows the sum of the bit counts, the extractions and the add are in stage B, and the
       extra-bit counts are stored at table build. Each stage is budgeted alone, stage A as an estimate.
     - timing of both stages at SS on the signed-off lane: stage A +272.2 ps, stage B +73.2 ps (lane
       sign-off record)
   * - 12
     - A scan pin pair for every lane chain needs about 18 mm of scan-only wire at the top against a 3%
       limit of roughly 7 to 13 mm.
     - medium
     - Each upper lane chain joins the facing lower lane chain in their pocket, giving eight lane chains
       per pocket and four top chains.
     - own scan wire-length check on the routed top; open, since the top is neither stitched nor routed
   * - 13
     - The literal ring stalled its writer only when full. A four-stream decode writes at four positions
       spread over the whole block, so the later streams overwrote literals of the previous frame that its
       copy had not read yet.
     - high
     - The Huffman unit reserves the block's whole regenerated size, counted in words from the one that
       holds ``lit_tail``, before it writes a literal.
     - lane ``ring_reserve`` (the failing case itself), ``ref``, ``workload``
   * - 14
     - A corrupt literal size could fill the literal ring with no copy to empty it, since only the same
       frame's copy does, and the lane hung.
     - high
     - Parse adds up the frame's regenerated literal, raw and RLE sizes and ends the frame in error before
       the sum passes 4,096.
     - lane ``malformed`` (case ``literal_sum``)
   * - 15
     - A later page put its beats on the shared output bus ahead of an earlier page from a lane further
       east, and the collector, waiting for the earlier page, deadlocked.
     - high
     - A lane's beats enter the output bus only after the collector has granted it the page at the head of
       the order FIFO, and the head stays in the FIFO until that page has passed. The protocol model shows
       the deadlock without the rule.
     - top ``order``
   * - 16
     - ``trst_n`` released through a synchronizer on ``tck`` lost the first TMS values after the release,
       so the first instruction shift after a TAP reset went wrong.
     - medium
     - The TAP controller, the instruction register and the BIST request reset directly from ``trst_n`` and
       stay off the scan chains.
     - top ``tap``
   * - 17
     - Memory BIST could not be started through the TAP alone, because the AXI4-Lite enable mask resets to
       all lanes enabled and BIST needed a disabled lane.
     - medium
     - The MBIST_CTRL lane mask holds its lanes from dispatch whatever CONTROL holds.
     - top ``mbist``
   * - 18
     - A BIST request still high across a core reset started BIST on every masked lane as soon as the core
       left reset.
     - medium
     - The request synchronizer is not reset. A request already high after a reset is acknowledged without
       a run, and a new run needs the request seen low first.
     - top ``mbist_reset``

Changes after the review
------------------------

The design as built departs from the reviewed plan in the ways below. Each is described in the
specification. None of these changes has had a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Change
     - Reason
     - Covered by
   * - ``LANES`` is 6, with the rate target taken in proportion.
     - The first lane synthesis gave more than twice the planned area, and six lanes come nearest the
       requirements' instance estimate.
     - top ``workload`` (``out_bytes_per_kcycle``)
   * - The lane stage registers only reset and BIST. The links run between the spine stage and the lane's
       own register slices in the same pocket.
     - Both ends are already registers inside the pocket, so a staging register repeated them. Leaving it
       out saves about 8,500 top cells.
     - early sign-off on the top; flat timing across the hierarchy is not run yet and stays open
   * - A block's FSE tables are built after its literal stage, not during the literal decode.
     - The sequence job leaves the Huffman unit only after the block's literals are written.
     - lane ``workload`` (``page_cycles``)
   * - A compressed block, or a raw block that is not the last, is limited to 4,080 bytes. A larger raw
       last block streams through the frame ring.
     - The ring writes whole words, so a resident block must leave the word that holds the tail. The
       streamed block's copy is bounded by the frame's end, so a frame that ends inside it or goes on after
       it is an error, and the page's end waits for the frame's end.
     - lane ``malformed`` and the ``bigblock`` cases, lane ``formats`` for the raw block of 4,096 bytes, and
       the ``raw_last_block`` case (cut short or followed by bytes) in lane ``malformed`` and top ``order``
       and ``traffic``
   * - The core reset has a synchronizer in every pocket's spine stage, and only the AXI4-Lite reset
       synchronizer stays in the middle pocket. The pin has three core periods to every synchronizer,
       and the minimum core reset is 8 cycles.
     - The central synchronizer's reset had to reach every pocket across the die in one cycle, which the
       placed trial missed by up to 560 ps. A one-period bound from the pin to the synchronizers was then
       missed by 390 ps in the placed top. With three periods the pockets can see the pin up to four edges
       apart, which the longer reset covers.
     - message model (pockets reset in either order), top ``core_reset``, ``resets_together``,
       ``reset_phase``
   * - Page ends are sent by the lane's pocket as the page's last beat leaves the lane and registered in
       each pocket on their way west. Order entries are registered in each pocket on their way east. A
       lane's count is held until its page has left the lane.
     - The page end from the collector and the order FIFO's head beside the dispatcher each crossed the die
       in one cycle, like the reset. One register a pocket splits both paths into pocket-to-pocket hops.
     - message and pipeline models, top ``order``, ``workload``
   * - The order FIFO sits in the collector, with room for ``2 * LANES + 1`` entries or more (16 at six
       lanes) and no full stall.
     - Counts now fall before a page is collected, so the FIFO can hold one entry more than two a lane.
       Next to its reader the head and the pop stay inside one pocket.
     - message model (entries exceed the counts by at most one), pipeline model (FIFO bound), top ``order``
   * - The top routes over the lanes on M3 to M6, on the tracks that the lane's own shapes leave free. The
       plan keeps these layers to the lane over its L, with the top's east-west wiring in the spine.
     - With the L blocked in the lane's abstract, global route left 6,600 to 13,100 overflowing edges across
       the lanes' arms, and the plan's count of about 300 spine wires against 641 raw tracks left out the
       track adjustment, the supply vias and the pockets' own wiring. This is open. Each level's sign-off
       extraction reads the other's metal as an obstruction.
     - top route record (T5), sign-off routing and DRC on the merged GDS, ``make coupled-timing-top`` for
       the coupling between the top's wires and the lanes' wires, with every neighbour quiet
   * - The top's core clock runs on a trunk of its own along the spine, with a short branch to the lanes'
       clk pins and a longer one to each pocket's registers.
     - The tree builder's tree crossed the lanes and came out up to 230 ps later at global route than it
       had estimated, which left 5,000 hold buffers.
     - top route record (T5), top sign-off hold in every mode
   * - The joined lane chains' scan pins stand over and under their own pocket.
     - With all scan pins at the middle channel the outer pockets' chains ran 300 to 350 um along the die
       edges. Even so, the top's scan-only wire (about 36 mm) is far above the plan's estimate of 8 mm,
       because the enable tree and the branches of shared nets were left out of it.
     - ``make scan-wire-top``
