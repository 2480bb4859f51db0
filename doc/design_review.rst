Design review
=============

The plan was reviewed against the statement of work by working concrete cases through it. Each row below is a case that broke the plan as first written, with the change that was made and the test or run that covers it. Severity is serious where frames would be lost or corrupted in normal operation, moderate where a limit or a corner case is missed, and minor where a figure or a margin was wrong. The bench runs named here are those of ``tb/delavan_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The erasure-flag macros power up with random words. A clean first frame has five bits of column 0 inverted by a stale word, and stale bits also survive a core reset between sweeps, a scan shift or a bypass frame's arrival.
     - serious
     - Both macros are written to zero after every release of ``rst_core_n`` and after test access, with ``in_ready`` low, and bypass frames make no correction writes.
     - runs ``core_reset`` and ``config`` (bypass frames, then decoded frames), gate-level runs from random starts
   * - DR-2
     - With four lanes, one flagged column and two errors left in every row, 65 correction writes compete with sweep 2 for port B, and about 17 land after their word was read.
     - serious
     - The correction queue writes through both ports between sweeps, and sweep 2 starts only when it is empty. The slot budget becomes 592 cycles at four lanes.
     - run ``dr2``, and the ``frame_cycles`` figure of run ``workload``
   * - DR-3
     - A reset of one domain alone clears some bits of a Gray pointer while the other side still reads it, so stale beats are sent, or the full test never matches again.
     - serious
     - Either reset flushes both sides of the FIFO and their synchronizers. Each side acts on its own clock, and ``out_valid`` stays low until both are out of reset.
     - runs ``core_reset`` and ``out_reset``
   * - DR-4
     - The south macro row with its own opening is wider than the core, the two rows do not line up, and the east end of the south edge lies under ``fs7``.
     - serious
     - Both rows have the same opening, the core width less 1,720 um and at least 100 um. ``clk_out`` and ``rst_out_n`` enter at the east end of the opening, and the floorplan needs at least 0.50 mm\ :sup:`2` of standard cells.
     - CI floorplan check and placement run
   * - DR-5
     - A configuration packet between two frames changes the iteration limit or bypass of the earlier frame, which is still decoding.
     - moderate
     - The limit and bypass are copied into the frame's slot entry when its header is accepted.
     - run ``config``
   * - DR-6
     - Test access during a sweep replaces a write-back and returns test data to the decoder.
     - moderate
     - Test access waits until every slot has drained, reports that on ``bist_ready``, and is followed by the erasure-store clear.
     - run ``bist``
   * - DR-7
     - At two lanes a source at line rate holds an erasure-flag macro longer than two frame slots, so every second header waits.
     - moderate
     - Frame data enters the store as soon as its slot is free, and only the arrival corrections wait in an eight-entry queue.
     - runs ``workload`` and ``linerate``
   * - DR-8
     - 20 XOR levels take 6.4 ns at the slow corner, more than the 5.8 ns left after clock-to-output, setup, uncertainty and derate.
     - moderate
     - Logic between registers is held to about 4.5 ns, about 14 XOR levels.
     - placed slow-corner timing run
   * - DR-9
     - A flag word read one cycle ahead reaches the column decoder with the next column, since it passes a capture register beside the macro and a register at the decoder.
     - moderate
     - The read of word c is launched three cycles ahead, and the queue-empty rule counts from that read.
     - run ``dr2`` (corrections at columns 0, 1, 254, 255 and in adjacent columns)
   * - DR-10
     - A macro clock lead of 0.5 ns with 0.3 ns of register spread gives 0.8 ns of skew against a limit of 0.6 ns.
     - moderate
     - The lead is at most 0.2 ns, skew is counted over every sink, and macro input hold is closed by delay cells.
     - routed-run skew, insertion-delay and hold-buffer scripts
   * - DR-11
     - The figures were quoted for one macro type, and a 40 um pin-side halo forbids the strip where the wrapper registers must stand.
     - minor
     - Each macro type's figures are quoted from its own Liberty files, and the halo is 10 um with the pin strip kept for the wrapper registers.
     - placed timing run
   * - DR-12
     - With the erasure-flag macros on the west and east edges, the rotate-by-four wires between vertically paired banks detour about 2.3 mm.
     - moderate
     - ``ef0`` and ``ef1`` sit back to back at the east end of the middle band.
     - placement congestion map and rotator path delays
   * - DR-13
     - If stepping A leaves the 544 macro input pins with under 20 ps of hold slack, stepping B must touch each of them, half of its instance budget.
     - moderate
     - Stepping A closes macro input hold with margin, and its records count the hold endpoints under 60 ps and the nets over 0.8 ns.
     - first routed run's record

A second review of the plan, by reading, gave four more cases. Each held for the plan as written and was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - With the input two frames ahead, frame 2 starts arriving while frame 0 still owns ``ef0``. With two corrections in every row, its 8-entry arrival queue overflows and corrections are lost without a flag.
     - serious
     - A frame header is accepted only after the frame two ahead has made its last clear. A bypass frame or one that never came counts as cleared.
     - run ``workload`` (two corrections in every row, input at full rate)
   * - DR-15
     - Six rows with three errors each in 18 different columns flag six rows. Taken literally, every column then fails and the frame is lost, although every column has one error.
     - moderate
     - With more than five flagged rows the columns are decoded without erasures, and with more than five flagged columns the rows are, in every sweep and row solve.
     - run ``heavy``, model self-test
   * - DR-16
     - A reset of one domain cleared FIFO state of the other, running domain asynchronously, near its clock edge, and dropped ``out_valid`` in the middle of a ``clk_out`` cycle.
     - serious
     - Each reset enters the other domain through a synchronizer and acts there as a synchronous flush. ``out_valid`` changes only on ``clk_out`` edges, and the core side writes again only after the output side has acknowledged the flush.
     - runs ``core_reset`` and ``out_reset``, sign-off crossing check
   * - DR-17
     - Memory test access had no write mask and no port selection, so a stuck mask bit of a frame-store bank, or a faulty port A write path of ``ef0`` or ``ef1``, passed the memory test.
     - moderate
     - ``bist_sel`` code 10 loads a 32-bit write-mask register, and codes 11 and 12 write ``ef0`` and ``ef1`` through port A.
     - run ``bist``
