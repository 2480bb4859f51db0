Output link, last data beat and mask read: repairs and layout
==============================================================

Three faults of the RTL at fb97aac were repaired in commit 5b02f1f, with the bench changes of 5b02f1f and 94d03b0. Each new test was run on the RTL before its repair and failed. Stepping A was then laid out again from synthesis, stepping B was redone on it, and both were signed off. Bench runs below are single Verilator runs of the bench as sign-off builds it (zero delay, seed 1).

Output link after a short ``rst_out_n`` pulse
---------------------------------------------

After its own reset, the output side acknowledged any request that its synchronizer showed high. The request synchronizer reset to zero, so a reset also made a low request look seen. After a flush the core held its request low for one ``clk_core`` cycle only, which the output side could miss. A pulse shorter than a few nanoseconds could therefore restart the link on the request raised before the reset, with the write pointer not yet flushed, and the port sent beats of the dropped frame with ``out_first`` low.

The repair makes the link four-phase on both sides. The request synchronizer resets high, and the output side arms only on a sampled low request after its own reset and the core's (``out_armed``). It acknowledges only an armed request and shows ``{out_acknowledge, out_armed}`` to the core, a state that changes one bit at a time except at a reset. The core raises its request only after that state has read idle (01) on two consecutive edges, drops it when the state shows no arming, and flushes when the acknowledge is gone. The write pointer is cleared only in the flush, while the output side is not acknowledging, and is settled long before the next acknowledge.

Run ``out_reset`` keeps its two resets and then gives 40 ``rst_out_n`` pulses in the middle of consecutive frames. The widths are 0.3, 1, 2, 3, 4, 5 and 6 ns and one ``clk_core`` period. Each pulse starts at a ``clk_core`` edge plus a step of 1/40 of that period, in one of eight steps of the ``clk_out`` period after the last ``clk_out`` edge. Every beat is compared with the model, and the first beat after any output reset must carry ``out_first``. The case grew to 52 frames (``model/make_cases.py``, the first ten unchanged).

================================  =================================================  ==========================
RTL                               result                                             first error
================================  =================================================  ==========================
fb97aac output unit               BENCH FAIL, 722 errors                             pulse 2 (1 ns): first beat after an output reset without ``out_first``, then every later frame off by one
5b02f1f                           BENCH PASS, 11 frames checked, 41 dropped
================================  =================================================  ==========================

A sweep outside the bench shifted the pulse starts by 0.1, 0.3, 0.7 and 0.9 of a step and moved ``clk_out`` to five phases against ``clk_core`` (20 runs of 40 pulses, ``/var/cache`` scratch copies of the bench, not committed). The old output unit failed all 20, the repaired one passed all 20.

Last data beat after a stall or a source pause
----------------------------------------------

``in_ready`` for the next cycle assumed that once 255 data beats were counted, the last one was on its way, and then asked for a free header slot. After a write-back stall or a source pause the last beat was still to come, and ``in_ready`` stayed low until a header could be accepted, or forever with test access requested.

The repair keeps ``in_ready`` high for the last beat whenever ``in_ready`` is low in the current cycle, since no beat can then be on its way. While the source holds the beat back and no header could be accepted, ``in_ready`` dips in every other cycle. The interface document names these dips.

Every run now fails when ``in_ready`` is low for two cycles in a row inside a frame. Run ``backpressure`` gained ten frames (22 in the case, the first ten unchanged). Frames 12 to 17 come in pairs on an empty block, the second header 432 cycles after the first, with source pauses of 0, 1 and 2 cycles at data beat 216 that step the beats against the write-back stalls of the first frame's sweep. Frame 13's last data beat meets a write-back stall, and the run requires at least one such stall. Frames 18 to 21 have a one-cycle source pause just before their last data beat. Run ``bist`` raises ``bist_en`` three beats before the end of frame 2, whose source pauses before the last data beat, and requires the grant, the frame in full and every frame sent.

================================  ==================  ==============================================================
RTL and bench                     run                 result
================================  ==================  ==============================================================
fb97aac input unit, 5b02f1f       ``dr2``             BENCH FAIL, ``in_ready`` low 273 cycles before the last beat of frame 3
fb97aac input unit, 5b02f1f       ``heavy``           BENCH FAIL, 3 errors of the same kind
fb97aac input unit, 5b02f1f       ``solve``           BENCH FAIL, 6 errors of the same kind, longest 489 cycles
fb97aac input unit, 94d03b0       ``backpressure``    BENCH FAIL, frame 13 (write-back stall) and frames 18 to 21 (source pause)
fb97aac input unit, 94d03b0       ``bist``            BENCH FAIL, ``bist_ready`` not high 20,000 cycles after ``bist_en``
5b02f1f input unit, 94d03b0       all twelve          BENCH PASS, longest low run of ``in_ready`` inside a frame 1 cycle
================================  ==================  ==============================================================

Mask read
---------

``bist_rdata`` took ``test_mask`` when the read's return was due, three cycles after the read, so a mask write in those cycles was returned. A mask read now carries the mask of its own cycle through three return stages (``return_mask``, 96 flip-flops). Run ``bist`` reads the mask, two banks and a flag macro with a write of the same word one, two and three cycles after the read.

================================  =========================================================================
RTL                               result
================================  =========================================================================
fb97aac ``delavan``               BENCH FAIL, 15 errors: ``bist_rdata 9abcdef0, expected 12345678`` for the reads with the write one and two cycles later
5b02f1f                           BENCH PASS
================================  =========================================================================

The bank and flag reads returned the word as of the read before the repair as well.

Function checks
---------------

``signoff run signoff/delavan.toml --only lock,design,bench,coverage,mutants`` at 94d03b0: all pass. Coverage 92.5% of lines. Mutants 30 of 30, and 17 of 20 in control logic. The three survivors are those answered in the design review as DR-20, DR-22 and DR-23, under the numbers 91, 108 and 110 of this draw.

Stepping B's size goal
----------------------

``signoff/delavan_b.toml`` held ``touched_instances`` to 1,681, 3% of release 1.0.2's stepping A. The goal is now ``touched_instances_pct``, at most 3, over the placed instances of the stepping A database that stepping B starts from. Sign-off derives that count in the run as the B database's ``placed_cells`` less the cells added and plus the cells removed.

Layout
------

Run 4 laid out the repaired RTL in a clean clone at 5b02f1f with the flow unchanged (``make gds gds-b THREADS=8``). Synthesis gave 31,497 cells and 211 clock gates. At global route the clock network drew 13.8 mW in OpenSTA with default activity, with 1,185 gate copies and 348 ``sg13g2_buf_4`` top-tree leaves. The routed tree read 0.699 ns of ``clk_core`` skew at the slow corner (``scripts/clock_tree.tcl``), and runs 2 and 3 had already missed the 14 mW clock power goal with fewer gates. Run 4 was stopped during its stepping B ECO and was not signed off.

Run 5 took run 4's placed database and changed only the clock-tree settings that commit 41254be holds: a gate copy serves up to 32 registers within 160 um (24 within 120 um before), and the top tree's leaves are ``sg13g2_buf_2``. The clone was at 3ba3c23, whose RTL and bench are those of 94d03b0, with that change to ``flow/delavan/clock.tcl``. Commit 41254be differs from the file that ran only in its comments.

::

    run  stage          gates  top leaves  clock power (GRT, default activity)  setup (GRT)  skew (routed, slow)
    4    global route   1,185  348 buf_4   13.8 mW                              -0.029 ns    0.699 ns
    5    global route     852  buf_2       11.1 mW                              +0.010 ns    0.608 ns

Stepping A of run 5 ended in SIGNOFF PASS (``signoff run signoff/delavan.toml --record``, 29 checks passed, frozen, rebuilt, levels and faults not applicable, record written):

::

    setup/func/slow      0.10481 ns  row_solver.lanes[0].row_lane.phase[1] to lanes[2].row_lane.even_s1[2]
    hold/func/fast       0.055345 ns bist_sel[2] to test_select[2]
    setup/shift/slow     5.3869 ns
    slew/func/slow       0 pins over; worst 1.154 ns (at most 1.2)
    power_mw             37.16 (at most 58): sequential 14.23, clock 11.45, combinational 6.21, macro 5.26
    clock_power_mw       11.452 (at most 14)
    ir_drop_pct          0.045833 (VDD, at clkbuf_6_38_0_clk_core, 1222.5, 525.0 um)
    size                 31455 cells; mutants 30 of 30 and 17 of 20; coverage 92.5% lines, 97.3% branches

The ECO of stepping B (``make gds-b``) touched 1,066 of stepping A's 51,681 cells in its own count (2.06%, limit 1,550): 611 added and 455 resized.

::

    mode   corner figure                before      after
    func   slow  setup_slack_ns         0.105      0.147
    func   slow  slew_pins               1208          0
    func   fast  hold_slack_ns          0.036      0.036
    shift  slow  setup_slack_ns         5.387      5.388
    shift  fast  hold_slack_ns          0.036      0.036

The first routed database counted 275 nets over 0.8 ns and one hold endpoint under 60 ps (0.036 ns), against a limit of 544 (``scripts/stepping_b_counts.tcl``).

Own checks on run 5 (``make checks checks-b``): four-state run, scan shift, hold buffers (3.23% and 3.19%), utilization (61.61% and 62.01% routed, 50.04% at the floorplan), stepping B counts and spares (60 islands, 1.73% of logic cells, worst distance 135.6 um) pass. The clock tree check fails on both steppings:

::

    clock     corner  sinks macros repeaters gates fanout  insertion    skew   lead, all  lead, near
    A clk_core  slow  6341     20      1876   850      8      2.483   0.608       0.112       0.081
    A clk_out   slow    70      0        26     2      8      1.369   0.444          ..          ..
    B clk_core  slow  6341     20      1876   850      8      2.494   0.635       0.112       0.075
    FAIL clock_tree: clk_core slow: skew 0.608 ns over 0.6 ns

The skew is release 1.1's open item of the tree: the top tree has no branches by region yet.

Not run on run 5: the gate-level runs with delays, the hand-off views and their read-back, and the release run from a clean clone.

Stepping B of run 5 ended in SIGNOFF PASS (``signoff run signoff/delavan_b.toml --record``, 30 checks passed, ``frozen`` included): setup +0.147 ns (slow), hold +0.036 ns (fast, 60 ps of uncertainty), worst transition 0.761 ns against 0.8 ns, 37.28 mW (clock 11.47 mW), 0.050% of static drop. The frozen check counted 540 cells added, 455 resized and 242 moved, 1,237 in all, and ``touched_instances_pct`` read 2.3907 against 3. Its denominator, 52,282 placed cells less 540 added, is 51,742. Stepping A's sign-off counted 51,671 placed cells. The difference is the 71 antenna diodes that the ECO added, which the frozen check leaves out of its added count, so the bar is about two instances looser than 3% of stepping A exactly.

``runs/signoff.csv`` now holds run 5's figures from these two ``--record`` runs, and release 1.0.2's moved to ``runs/signoff_1_0_2.csv``.
