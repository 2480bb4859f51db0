Delavan-PCD interface
=====================

Delavan-PCD takes product-code frames on a 32-bit input stream in the ``clk_core`` domain and returns the decoded information rows, with one status word a frame, on a 32-bit output stream in the ``clk_out`` domain. The two clocks are asynchronous. Every input port is sampled by a register directly behind the pin, and every output port is driven by a register.

Ports
-----

===================  =====  ======  ==========  ================================================
port                 dir    width   clock       function
===================  =====  ======  ==========  ================================================
``clk_core``         in     1       ..          decoder clock, 140 MHz
``clk_out``          in     1       ..          output clock, 125 MHz, asynchronous to ``clk_core``
``rst_core_n``       in     1       async       core reset, active low
``rst_out_n``        in     1       async       output reset, active low
``in_valid``         in     1       clk_core    input beat valid
``in_ready``         out    1       clk_core    input beat accepted when high with ``in_valid``
``in_data``          in     32      clk_core    input beat
``in_first``         in     1       clk_core    header beat of a packet
``in_lost``          in     1       clk_core    the row of this beat is lost
``out_valid``        out    1       clk_out     output beat valid
``out_ready``        in     1       clk_out     output beat taken when high with ``out_valid``
``out_data``         out    32      clk_out     output beat
``out_first``        out    1       clk_out     first beat of a frame
``out_last``         out    1       clk_out     status word, last beat of a frame
``scan_en``          in     1       ..          scan shift enable
``scan_mode``        in     1       ..          scan test mode, static in function
``scan_in``          in     8       ..          scan chain inputs
``scan_out``         out    8       ..          scan chain outputs
``bist_en``          in     1       clk_core    memory test access request
``bist_ready``       out    1       clk_core    memory test access granted
``bist_sel``         in     4       clk_core    target of a test access
``bist_addr``        in     8       clk_core    word address
``bist_wdata``       in     32      clk_core    write data or write mask
``bist_we``          in     1       clk_core    write request
``bist_re``          in     1       clk_core    read request
``bist_rdata``       out    32      clk_core    read data
===================  =====  ======  ==========  ================================================

A transfer takes place on a rising edge of the stream's clock at which both valid and ready are high. A source must hold a beat stable until it is transferred. The output stream never withdraws a beat that it has offered, except at a reset. While ``out_valid`` is low, ``out_data`` holds the last beat that was offered, and ``out_first`` and ``out_last`` are low.

``scan_mode`` is held low and ``scan_en`` low in functional operation. The scan chains are described in the specification.

Input stream
------------

The input stream carries packets. A packet starts with a header beat, marked by ``in_first``, whose top byte is the tag.

=========  =============  ======================================================================
tag        packet         content
=========  =============  ======================================================================
``0xA5``   frame          header beat followed by exactly 256 data beats
``0xC3``   configuration  header beat only, with the fields below
other      ..             the beat is discarded
=========  =============  ======================================================================

A beat that arrives between packets with ``in_first`` low is discarded. Inside a frame the 256 beats after the header are data, whatever ``in_first`` says, so a frame can never be cut short. Bits 23 to 0 of a frame header are ignored.

Configuration header fields:

=========  =================  =====================================================================
bits       field              meaning
=========  =================  =====================================================================
2:0        ``iterations``     number of column sweeps, 1 to 4; any other value leaves the setting as it is
8          ``bypass``         1: frames are sent without correction
others     ..                 ignored
=========  =================  =====================================================================

After reset the iteration limit is 2 and bypass is off. A configuration packet applies to every frame whose header is accepted after it, and never to a frame whose header was accepted before it, however far that frame's decoding has gone.

Data beat 8r + k of a frame (r = 0 to 31, k = 0 to 7) carries row r, columns 32k to 32k + 31, with column 32k + i in bit i. A row is lost when ``in_lost`` is high on any of its eight data beats. ``in_lost`` is not read on header beats. The data of a lost row is stored as it arrives and is treated as erased.

``in_ready`` is low while ``rst_core_n`` is asserted, for the erasure-store clear after every release of ``rst_core_n`` and after test access ends (at least 256 cycles), between packets while test access is requested or active, while a frame header waits for a free frame slot, and for single cycles in which a write-back occupies the frame store's write port. While the source holds back the last data beat of a frame and no header could be accepted, ``in_ready`` is also low in every other cycle until that beat is taken, since the beat could have been on its way in each cycle in which ``in_ready`` was high. Inside a frame ``in_ready`` is never low for two cycles in a row. Between packets ``in_ready`` is high only when a frame header could be accepted, so configuration beats and discarded beats wait as a header would.

A frame header is accepted only when a frame slot is free and the erasure-flag macro that the frame will use has been cleared by the frame two ahead of it. A frame that arrives while the slot it needs is busy waits with ``in_ready`` low on its header beat.

Output stream
-------------

Each frame that was accepted is sent once, in the order of arrival, as 169 beats: the 21 information rows in eight beats each, then the status word. Beat 8r + k (r = 0 to 20, k = 0 to 6) carries row r, columns 32k to 32k + 31, with column 32k + i in bit i. Beat 8r + 7 carries columns 224 to 238 in bits 14 to 0, and bits 31 to 15 are 0. ``out_first`` is high on beat 0 only, and ``out_last`` on the status word only.

Status word:

=========  ====================  ======================================================================
bits       field                 meaning
=========  ====================  ======================================================================
15:0       ``corrected``         bits that the decoding inverted, summed over all sweeps of the frame
24:16      ``failed_columns``    columns that failed in the last sweep, 0 to 256
30:25      ``failed_rows``       rows whose syndromes are not zero after the last sweep, 0 to 32
31         ``bypass``            the frame was sent without correction
=========  ====================  ======================================================================

A bit counts in ``corrected`` once for each sweep in which the column written back differs from the column read there, so a bit inverted in one sweep and restored in a later one counts twice. A bypass frame has a status word of 0x8000_0000. The exact decoding rules are in the specification, section Decoding.

The output unit has an asynchronous FIFO of 8 entries. With ``out_ready`` held high, a frame takes at most 300 ``clk_core`` cycles at the rated clocks from its first beat to its last, which is set by the FIFO's pointer round trip and is well inside the frame slot.

Memory test access
------------------

Test access reaches one of the ten macros at a time, from ``clk_core``, through the wrappers' request path.

1. Raise ``bist_en`` and hold it. Between packets, ``in_ready`` falls on the edge after the one that samples ``bist_en`` high. A frame whose header was already accepted is received in full, and then ``in_ready`` stays low. Frames already accepted are decoded and sent to the output FIFO.
2. ``bist_ready`` rises once every frame slot is empty and no erasure-store clear is running, at the earliest on the fourth rising edge after the edge that samples ``bist_en`` high. A frame header accepted up to the edge at which ``in_ready`` falls also holds a slot. A slot is empty once the information rows of its frame have been read into the output FIFO, so up to ten beats of the last frame can still be waiting at the output when ``bist_ready`` rises. A request is carried out when ``bist_ready`` was high at the edge that samples it, and is ignored otherwise.
3. Lower ``bist_en``. ``bist_ready`` falls on the edge after the one that samples ``bist_en`` low, both erasure-flag macros are cleared, and ``in_ready`` rises when the clear is done. When ``bist_en`` is sampled low before ``bist_ready`` rises, ``bist_ready`` stays low and no clear is made.

=============  =========================  =================================  ===================================
``bist_sel``   target                     write (``bist_we``)                read (``bist_re``)
=============  =========================  =================================  ===================================
0 to 7         ``fs0`` to ``fs7``         port B, bits 15:0, masked          port A, bits 15:0, bits 31:16 read 0
8, 9           ``ef0``, ``ef1``           port B, masked                     port A
10             write-mask register        ``bist_wdata`` becomes the mask    returns the mask
11, 12         ``ef0``, ``ef1``           port A, masked                     port A
13 to 15       none                       ignored                            returns 0
=============  =========================  =================================  ===================================

Only bits whose mask bit is 1 are written. The mask is all ones after every reset of ``clk_core``, and keeps its value across test access. A request is sampled by the port registers at a rising edge of ``clk_core``. Read data appears on ``bist_rdata`` after the fourth rising edge that follows the sampling edge, and holds until the next read. A write is complete before any request sampled one or more cycles later reaches the macro, so a read in the cycle after a write returns the new word. When ``bist_we`` and ``bist_re`` are high together, the write is made and the read is ignored. Requests may be made in every cycle.

Leaving test access clears the erasure-flag macros but not the frame store, whose contents are overwritten by the next frames. The contents of the macros after a core reset are not specified.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer of their own domain, so the logic leaves reset on the second rising edge of its clock after the pin rises. Each reset is also carried into the other domain through a synchronizer, where it acts as a synchronous flush. No logic of a running domain is cleared asynchronously by the other domain's reset. A reset pulse of any width has the effects in the table.

============================  ========================================================================
event                         effect
============================  ========================================================================
``rst_core_n`` asserted       ``in_ready`` and ``bist_ready`` fall at once. Every frame in the block is dropped, accepted frames that were not yet sent included. Configuration returns to its reset values. The output domain sees the reset within three ``clk_out`` cycles, drops the frame it is sending, and lowers ``out_valid`` on a ``clk_out`` edge.
``rst_core_n`` released       Both erasure-flag macros are cleared (256 cycles), and then ``in_ready`` rises, at the earliest 258 cycles after the pin rises. The first accepted beat can be a frame header.
``rst_out_n`` asserted        ``out_valid`` falls at once. The core domain sees the reset within three ``clk_core`` cycles. It drops the frame being sent and the frame being read into the FIFO, which can be the next decoded frame with no beat sent yet, and frees the slot of the frame being read. Frames that were decoded but not yet started are kept. Input and decoding go on.
``rst_out_n`` released        After the core domain has seen the release, the next kept frame is sent from its first beat. The first beat can be taken in the first ``clk_out`` cycle in which ``out_valid`` is high.
============================  ========================================================================

After ``rst_core_n`` falls, beats of the frame being sent can still be transferred until ``out_valid`` falls, at most three ``clk_out`` edges later. Once ``out_valid`` has fallen at either reset, no beat of a dropped frame leaves, and no frame is sent twice. ``out_valid`` stays low until both domains are out of reset and the FIFO has been flushed on both sides.

Requests that meet
------------------

The block resolves every collision on a shared resource itself. None of them changes a result at the ports.

============================================================  =================================================================
requests                                                      outcome
============================================================  =================================================================
input row-slice write and sweep write-back on port B          the write-back is made; the input beat waits in the skid buffer and ``in_ready`` falls for that cycle
sweep tile-column read and output row-slice read on port A    the sweep read is made; the output read waits for the next free cycle
correction queue against a sweep on ``ef0`` or ``ef1``        the queue drains completely before a sweep starts; a sweep never waits
two queued writes to one erasure-flag word                    made in successive cycles, never in one cycle on both ports; the order is free, since each only sets bits
arrival corrections against the frame two ahead on one macro  the frame header waits until that frame's last clear, so no arrival write meets a sweep of another frame
test access against traffic                                   test requests are carried out only once every slot is empty, and traffic resumes only after the clear that follows
configuration packet against a frame in decoding              the frame keeps the settings copied at its header
============================================================  =================================================================
