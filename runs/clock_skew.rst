Run 6: clock skew repair on the routed database
================================================

Run 5's routed ``clk_core`` tree read 0.608 ns of skew on stepping A and 0.635 ns on stepping B at the slow corner (``scripts/clock_tree.tcl``), against the specification's 0.6 ns, so ``make signoff`` ended with the own check ``clock_tree`` failed. Run 6 rebuilt both steppings from synthesis at commit 160bb13 with ``THREADS=8`` on an empty build folder (``make gds-b``), the same RTL and flow as run 5 but for the new stage ``5_3_skew`` between detailed routing and the repair rounds.

Where the skew came from
------------------------

On run 6's routed database before the new stage (``5_2_route``, extracted, slow corner), the 6,341 ``clk_core`` sinks arrive from 1.861 to 2.476 ns. The root buffer feeds two halves of the top tree:

============================  =====  ==============  ====================================
top-tree buffer               sinks  arrivals (ns)   where
============================  =====  ==============  ====================================
``clkbuf_1_0_0_clk_core``     2,801  1.861 to 2.275  west half, trunk at (789, 627 um)
``clkbuf_1_1_0_clk_core``     3,540  1.961 to 2.476  east half, trunk at (1,166, 624 um)
``clkbuf_6_38_0_clk_core``    148    2.171 to 2.476  east, south of the flag macros
``clkbuf_leaf_236_clk_core``  42     2.317 to 2.476  ``erasure_store.ef1`` port registers
============================  =====  ==============  ====================================

The west half as a whole is about 0.1 ns early, and the late tail is the ``ef1`` register group at about (1,340, 500 um), whose leaf buffer lies past the end of a branch that runs round the flag macros.

The stage
---------

``flow/scripts/clock_skew.sh`` runs up to two rounds of ``flow/scripts/clock_skew.tcl``. Each round extracts the routed database, scales the extraction to both corners, and times every ``clk_core`` sink, macro clock pins included, midway between early and late as ``scripts/clock_tree.tcl`` does. It then swaps the buffers and delay cells of the tree one at a time, each for the one of ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1`` that narrows the spread most at the worse corner, trying the cells above the latest and the earliest sink, until the spread is within 0.5 ns (``clock_skew_target`` in ``flow/delavan/route.tcl``). A swap is refused where it raises a sink's or a tree pin's slew over the worst before, adds a capacitance violation, raises the insertion delay over 2.9 ns or the macro lead over 0.18 ns, or takes setup slack more than 10 ps under the lower of zero and its value at the start. The swapped cells are legalized with every other cell locked, and their nets are routed again. The aim of 0.5 ns leaves room for what the repair rounds and stepping B add to the routed skew, 0.027 ns in run 5.

Two swaps met the aim in the first round: ``clkbuf_1_0_0_clk_core`` from ``sg13g2_buf_8`` to ``sg13g2_buf_2``, which delays the west half, and ``clkbuf_leaf_236_clk_core`` from ``sg13g2_buf_2`` to ``sg13g2_buf_8``. The second round found the routed result within the aim and swapped nothing.

::

    round  database                  skew (slow)  insertion  macro lead  slow arrivals   fast arrivals
    1      5_2_route, before         0.615 ns     2.476 ns   0.112 ns    1.861 to 2.476  0.753 to 0.966
    1      after 2 swaps, estimated  0.458 ns     2.413 ns   0.068 ns    1.955 to 2.413  0.785 to 0.946
    2      routed again, extracted   0.457 ns     2.412 ns   0.073 ns    1.955 to 2.412  0.784 to 0.944

The stage took 10 minutes, most of it in detailed routing.

Own clock-tree check
--------------------

``scripts/clock_tree.tcl`` on the final databases of run 6 (``make check-clock-tree``, and the same check inside ``make checks-b``):

::

    clock     corner  sinks macros repeaters gates fanout  insertion    skew   lead, all  lead, near
    A clk_core  slow  6341     20      1876   850      8      2.427   0.459       0.075       0.050
    A clk_core  fast  6341     20      1876   850      8      0.949   0.160       0.023       0.017
    A clk_out   slow    70      0        26     2      8      1.369   0.444          ..          ..
    A clk_out   fast    70      0        26     2      8      0.514   0.156          ..          ..
    B clk_core  slow  6341     20      1876   850      8      2.415   0.492       0.083       0.048
    B clk_core  fast  6341     20      1876   850      8      0.938   0.164       0.025       0.017
    B clk_out   slow    70      0        26     2      8      1.366   0.440          ..          ..
    B clk_out   fast    70      0        26     2      8      0.512   0.153          ..          ..
    PASS clock_tree (both)

The repair rounds moved stepping A's skew by 2 ps after the stage, and stepping B's ECO added 33 ps (27 ps in run 5), which the 0.5 ns aim covers.

Stepping A
----------

The repair rounds after the stage took 31 minutes and ended clean: setup +0.184 ns, hold +0.083 ns in the flow's own timing of ``6_final`` (``build/delavan/reports/final_timing.txt``).

Sign-off of stepping A (``signoff run signoff/delavan.toml --record``) ended in SIGNOFF PASS: 29 checks passed; frozen, rebuilt, levels and faults are not applicable, and record wrote its figures.

::

    setup/func/slow      0.18418 ns  row_solver.lanes[0].row_lane.phase[1] to lanes[2].row_lane.even_s1[2]
    hold/func/fast       0.06986 ns  scan_in[1] to row_solver.lanes[2].row_lane.second_remainder[3]/SCD
    setup/shift/slow     5.3869 ns
    slew/func/slow       0 pins over; worst 1.152 ns (at most 1.2)
    clocks               clock-pin slew 138.25 ps at typical (at most 150); clock_skew_ns 0.459;
                         port registers within 0.206 ns (clk_core) and 0.284 ns (clk_out) of the mean at slow
    power_mw             37.155 (at most 58): sequential 14.23, clock 11.45, combinational 6.21, macro 5.26
    ir_drop_pct          0.04175 (VDD), 0.041417 (VSS)
    size                 31455 cells; mutants 30 of 30 and 17 of 20; coverage 92.5% lines, 97.3% branches

Stepping B
----------

``make gds-b`` ran the stepping B ECO on run 6's stepping A. It touched 1,092 of stepping A's 51,669 cells in its own count (2.11%, limit 1,550): 627 added and 465 resized.

::

    mode   corner figure                before      after
    func   slow  setup_slack_ns         0.184      0.134
    func   slow  slew_pins               1255          0
    func   fast  hold_slack_ns          0.050      0.047
    shift  slow  setup_slack_ns         5.387      5.384
    shift  fast  hold_slack_ns          0.050      0.047

Stepping A's routed database counted 281 nets over 0.8 ns and 2 hold endpoints under 60 ps, against a limit of 544 (``scripts/stepping_b_counts.tcl``).

Sign-off of stepping B (``signoff run signoff/delavan_b.toml --record``) ended in SIGNOFF PASS: 30 checks passed, ``frozen`` included (ports, logic, clock tree, pins and outline unchanged against run 6's stepping A); rebuilt, levels and faults are not applicable, and record wrote its figures.

::

    setup/func/slow      0.13428 ns  row_solver.lanes[0].row_lane.phase[1] to lanes[2].row_lane.even_s1[2]
    hold/func/fast       0.04673 ns  with 60 ps of uncertainty, scan_in[1] to row_solver.lanes[2].row_lane.second_remainder[3]/SCD
    setup/shift/slow     5.3845 ns
    slew/func/slow       0 pins over; worst 0.716 ns (at most 0.8)
    clocks               clock-pin slew 141.52 ps at typical (at most 150); clock_skew_ns 0.492
    power_mw             37.299, clock 11.47
    ir_drop_pct          0.0475 (VDD), 0.040917 (VSS)
    frozen               541 cells added, 465 resized, 245 moved, 0 removed: 1,251 touched, touched_instances_pct 2.4176 (at most 3)

Own checks
----------

``make checks`` and ``make checks-b`` on run 6 pass every check on both steppings: the four-state run, the scan shift through all eight chains, the clock tree (above), hold buffers (3.23% and 3.19%), utilization (50.04% at the floorplan, 61.60% and 62.01% routed), the stepping B counts, and the spare islands (60 islands, 1.73% and 1.72% of the logic cells, worst distance 135.6 um).

``make signoff THREADS=8`` at commit 9b692e3, on run 6's databases with ``runs/signoff.csv`` holding run 6's figures, exited 0: both sign-off runs ended in SIGNOFF PASS with ``record`` passed (17 of 17 and 19 of 19 figures as recorded), and ``make checks`` and ``make checks-b`` passed every check.

Not run on run 6: the gate-level runs with delays, the hand-off views and their read-back, and the release run from a clean clone.
