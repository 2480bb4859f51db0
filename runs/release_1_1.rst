Release 1.1: power and clock recovery
=====================================

Release 1.1 is a new implementation of stepping A from the RTL of release 1.0.2, with the same function, outline, pins, pin order and macro placement. It brings power down by clock gates that synthesis inserts from the registers' load enables and by a clock tree without dummy loads and with smaller leaf drivers, adds spare-cell islands for metal-only changes, and gives the Metal1 rails along the macro halos their via stacks. Stepping B is redone on it. This record is written as the work goes, so sections without figures have not been run yet.

The release's own goals are in ``signoff/delavan.toml``: ``power_mw`` at most 58 mW and ``clock_power_mw`` at most 14 mW at the bench workload, against 71.80 mW and 22.78 mW in release 1.0.2.

Enable profile and estimate
---------------------------

The profile was taken before any layout run, with ``make power-estimate PROFILE_RTL_REV=454d82e`` (scripts/power_profile). Yosys elaborates the RTL of release 1.0.2 flat, each flip-flop with a load enable keeping its enable, and the bench's workload run (``+test=workload``, 11,908 clk_core cycles) runs on that netlist with a monitor that counts, for each group, the clock edges that load it. The whole table is in `release_1_1_profile.rst <release_1_1_profile.rst>`_ and the estimate in `release_1_1_estimate.rst <release_1_1_estimate.rst>`_. Both are generated files.

.. list-table:: Enable profile of release 1.0.2 by unit
   :header-rows: 1

   * - unit
     - flip-flops
     - with an enable
     - in groups of 8 or more
     - mean enabled fraction
   * - input_unit
     - 411
     - 351
     - 340
     - 0.082
   * - frame_control
     - 571
     - 388
     - 349
     - 0.317
   * - frame_store
     - 855
     - 424
     - 424
     - 0.244
   * - column_decoder
     - 690
     - 268
     - 263
     - 0.003
   * - row_solver
     - 1,834
     - 1,278
     - 1,239
     - 0.013
   * - erasure_store
     - 1,209
     - 808
     - 744
     - 0.029
   * - output_unit
     - 428
     - 365
     - 350
     - 0.119
   * - top
     - 171
     - 64
     - 64
     - 0.000

Every one of the 239 groups without an enable holds its value in at least 25% of the cycles. The largest are the row syndrome accumulators (``row_solver.sum_s0``, ``sum_s1``, ``sum_s3``, 544 flip-flops, holding in 31% of cycles), the column decoder's pipeline registers, the bank wrappers' launch registers, ``frame_control.frame_flags`` and ``next_flags`` and the input port register ``beat_data``. 93 small groups (136 flip-flops) must see every edge: the reset synchronizers and the stages of the two-flop synchronizers, the port handshake registers, one-cycle strobes, valid bits and phase shift registers. Each is listed with its reason in the profile.

The estimate takes release 1.0.2's sign-off power by instance at the typical corner, summed by unit and kind in ``scripts/power_profile/release_1_0_2_power.csv``, and scales each group by its enabled fraction. A flip-flop's clock pin draws 6.05 uW clocked every cycle (Liberty, sg13g2_sdfrbpq_1, typical corner), a leaf buffer's load switches only while its gate is open, and each gate adds its own power. For the tree, the leaf drivers go from sg13g2_buf_8 to the smallest cell that drives 8 clock pins and 60 um of wire within 150 ps at the typical corner, branch buffers shrink in proportion, and the 405 dummy loads go.

.. list-table:: Estimate by kind (mW, typical corner, bench workload)
   :header-rows: 1

   * - kind
     - release 1.0.2
     - gated, RTL of 1.0.2
     - gated, designed tree
     - gated, RTL of 3f6764f, designed tree
     - gated, RTL of 1e4a1a5, designed tree
   * - sequential
     - 31.02
     - 18.11
     - 18.11
     - 13.81
     - 11.17
   * - clock network
     - 22.78
     - 17.28
     - 7.00
     - 6.71
     - 6.42
   * - combinational
     - 6.72
     - 6.72
     - 6.72
     - 6.72
     - 6.72
   * - macro
     - 11.28
     - 11.28
     - 11.28
     - 11.28
     - 11.28
   * - total
     - 71.80
     - 53.39
     - 43.11
     - 38.52
     - 35.59

Gating alone meets the total goal and misses the clock goal, so the designed tree carries the clock network. The smallest leaf driver is sg13g2_buf_1 (141 ps), which leaves 9 ps of margin on a lumped load. The flow uses sg13g2_buf_2 (79 ps), for which the estimate gives 44.23 mW and 8.12 mW of clock network on the RTL of release 1.0.2. The estimate keeps a floor of 0.22 to 0.29 uW for a flip-flop behind a closed gate, as release 1.0.2 reads for erasure_store behind its unit gate. That floor is the gate's 4.8% pass rate times the clock-pin power, so the estimate is about 1.1 mW high there. Logic and macro power are held at release 1.0.2's, and no layout was run for it.

RTL changes
-----------

Each change keeps the function cycle for cycle at the ports, and the locked bench, coverage and mutants pass on it.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 3f6764f
     - The unit gates of erasure_store, frame_control, frame_store, input_unit and output_unit are removed. Their registers run on the plain clock under their own load conditions.
     - Each unit gate's enable was only the OR of its groups' enables, so the synthesis gates under it would have been a second gate level (1,527 flip-flops at depth 2 in the first gated synthesis), 0.25 ns deeper than the rest.
   * - 3f6764f
     - erasure_store loads its slot row flags and each arrival queue entry under one condition.
     - Yosys saw three enables for one queue entry and a clear outside the enable for the row flags, which left 176 flip-flops ungated.
   * - 3f6764f
     - The bank wrappers load their address, data and mask launch registers only on a request, and clock each macro port through a gate on its launch enable.
     - The profile shows the launch registers loading every cycle with the macro idle between accesses, and the macros were clocked at gate depth 0 while their capture registers sit behind a gate.
   * - 3f6764f
     - The row syndrome accumulators load only at a sweep start or on a set column bit.
     - The profile shows them holding in 31% of cycles without an enable (544 flip-flops), and outside those conditions the old expression gave back the same value.

   * - 1e4a1a5
     - The column decoder's pipeline stages load on the previous stage's valid, frame_control's stage and tag shifts on the valid ahead of them, and ``frame_flags`` and ``next_flags`` only in the state that reads them.
     - The profile shows the column decoder's registers (about 420 flip-flops) and the stage shifts holding in most cycles without an enable. Each stage's value is read only under its own valid, and the flags are read one cycle after the state begins, so the copy is the same.
   * - 1e4a1a5
     - erasure_store's drain and arrival write registers load on their pops, input_unit's correction, header and beat count registers on their events, ``issued`` and ``returned`` in one condition chain each, the top level's port registers (``beat_data``, the test access registers, ``return_select``) on their handshakes, frame_store's return select on its reads, and the flag wrappers' data and mask only on writes.
     - Each group held in most cycles in the profile and is read only under its qualifier. The flag wrappers' data and mask had been clocked on every flag read.
   * - 1e4a1a5
     - The row lanes' zero search clears inside its load condition.
     - Written as a clear ahead of the enable, it synthesized to a synchronous reset over the enable, which ``clockgate`` leaves alone.

After 3f6764f, synthesis inserts 160 gates and the RTL holds 20 (the macro ports). 5,037 of 6,169 flip-flops sit behind exactly one gate and none behind two (``python3 flow/scripts/clock_gates.py report build/delavan/1_synth.v``). After 1e4a1a5, synthesis inserts 188 gates, 5,880 of 6,170 flip-flops sit behind one gate, and 290 stay on the plain clocks: the synchronizers, valid and strobe bits, state registers, counters and pointers, and groups under 8 flip-flops. The deepest new enable is six cells from its registers. The bench, coverage (92.4% of lines, 97.3% of branches), mutants (29 of 30, 17 of 20 in control logic, with the same four survivors as release 1.0.2's RTL) and the gate-level runs of the synthesized netlist from four start states pass on it. One new enable comes from a port: ``beat_data`` loads on ``in_valid`` and ``in_ready``, so ``in_valid`` reaches a gate's enable through one AND gate.

Clock gates in synthesis
------------------------

``flow/synth.tcl`` runs Yosys ``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 8`` after ``synth -flatten -nordff`` and before ``dfflibmap``. Yosys connects only the enable and the clocks, so the next step ties the SCE of every inserted gate to ``scan_mode``, and the written netlist goes to ``flow/scripts/clock_gates.py check``, which stops synthesis if any gate's SCE is open, constant or on another net. ``make check-clock-gates-negative`` ties one gate's SCE low and sees the check fail::

    FAIL  _48954_: SCE tied to 1'b0
    negative run passed: the check failed on the bad input, log build/checks/negative/clock_gates.log

Yosys 0.69 leaves alone a flip-flop whose synchronous reset overrides its enable. Seven such groups stay ungated in the profile of release 1.0.2, among them ``erasure_store.slot_row_flags``, which commit 3f6764f rewrote.

Clock tree
----------

The first tree of the gated netlist came from the tree builder alone, with every gate as one of its sinks (commit 068bf8f, first placed database, wires estimated from placement). It treated the 178 gates of ``clk_core`` as a separate tree balanced against the registers' and grew an H-tree of ``sg13g2_buf_8`` below every gate, even for 8 flip-flops: 3,316 repeaters, of them 1,768 ``sg13g2_buf_8``, 2.958 ns of insertion, 0.617 ns of skew, and a macro 0.303 ns ahead of its own registers. At full activity the tree drew 16.0 mW at the slow corner.

The tree is therefore built in two parts (``flow/delavan/clock.tcl``). Below the top tree, the flow script gives every register one level in front of its leaf buffer, its gate or a pad cell, and copies a gate whose registers lie far apart. The tree builder then makes only the top tree over gates and pad cells. The first such tree left each gate driving leaf buffers up to 700 um away, and one gate took 1.4 ns to reach its registers, so gates are now copied for each group of nearby registers. The steps below were judged on the tree stage's database with wires estimated from placement. The last line is the first detailed route.

.. list-table:: clk_core at the slow corner (ns)
   :header-rows: 1

   * - commit, database
     - tree
     - repeaters
     - gates
     - insertion
     - skew
     - macro lead
   * - 068bf8f, first placed
     - tree builder only
     - 3,316
     - 178
     - 2.958
     - 0.617
     - 0.303
   * - b303257, first placed
     - gate copies within 200 um, at most 64 registers, 200 um between top-tree buffers
     - 1,619
     - 555
     - 2.317
     - 0.667
     - 0.292
   * - a2f2b83, second placed
     - 32 registers a gate, a leaf buffer before every top-tree sink
     - 1,683
     - 653
     - 2.281
     - 0.532
     - 0.188
   * - a2f2b83, second placed, routed
     - as above, wires extracted after detailed routing
     - 1,683
     - 653
     - 2.469
     - 0.742
     - 0.238
   * - a3b88ec, second placed
     - 24 registers within 120 um, delay-cell pads, buf_4 top leaves driving 6
     - 2,115
     - 1,112
     - 2.148
     - 0.328
     - 0.102

Routing added about 0.2 ns of skew over the estimate, so the estimate is kept near 0.35 ns. The second placed database is the RTL of 1e4a1a5: 188 inserted gates and 20 in the bank wrappers, 387 registers without a gate on ``clk_core`` (267 of the design and the 120 spare flip-flops) and 23 on ``clk_out``. Release 1.0.2 read 2.771 ns of insertion, so the new tree gives back more than the gate's 0.25 ns.

The critical setup path runs from ``row_solver.lanes[0].row_lane.phase[1]`` through each lane's column select into ``zero_target`` and ``even_s3``. Synthesis merges the four lanes' phase registers, since the lanes start together, so one register drives every lane's selects through a fanout tree. Keeping a register for each lane took the netlist from 31,316 to 34,834 cells and 6,170 to 6,398 flip-flops, because the merge of the registers behind it stops too, so the merge stays. The tree stage repaired design after timing, which left chains of ``sg13g2_buf_1`` fanout buffers on that net unsized (setup -0.800 ns after the tree). With design repair first, the same database reads -0.029 ns after the tree (f4426b0).

First routed runs of stepping A
-------------------------------

Two runs went through detailed routing, the ECO rounds and the final stage from the second placed database (RTL of 1e4a1a5), at eight threads in clones of their commits: run 2 at f4426b0 and run 3 at d1a5770, which differs only in the delay cell on the macro clock pins. Detailed routing took 13 minutes and ended with no violation in both. The ECO rounds took 25 minutes. ``signoff run signoff/delavan.toml`` ran on run 2 in full.

.. list-table:: Stepping A, first routed runs
   :header-rows: 1

   * - figure
     - release 1.0.2
     - run 2 (f4426b0)
     - run 3 (d1a5770)
   * - setup, slow (ns)
     - +0.064
     - +0.061 (sign-off)
     - +0.052 (flow)
   * - hold, fast (ns)
     - +0.071
     - +0.062 (sign-off)
     - +0.050 (flow)
   * - clk_core insertion, skew (ns, slow)
     - 2.771, 0.502
     - 2.434, 0.585
     - 2.638, 0.757 (fails)
   * - macro lead over its own registers (ns)
     - 0.045
     - 0.199
     - 0.133
   * - clk_out insertion, skew (ns, slow)
     - 1.092, 0.144
     - 1.434, 0.327
     - 1.501, 0.398
   * - standard cells, utilization routed
     - 56,166, 63.23%
     - 51,867, 61.73%
     - ..
   * - hold buffers
     - 3.35%
     - 3.13%
     - ..
   * - static drop, worst rail
     - 0.481% (VSS)
     - 0.058% (VDD)
     - ..
   * - power (mW)
     - 71.80
     - 39.60
     - ..
   * - clock network power (mW)
     - 22.78
     - 14.03 (goal 14, missed)
     - ..

Run 2's sign-off passed every check but two. The goal ``clock_power_mw`` read 14.032 mW against 14. The ``record`` check compares with ``runs/signoff.csv``, which holds release 1.0.2's figures, and fails on every figure that the new implementation changed (power, cells, area, wire length, timed endpoints) and on the ECO goal that release 1.1 no longer has. The project's own checks on run 2 passed: the four-state run, the scan shift through all eight chains (6,170 registers; the 120 spare flip-flops are in no chain), the clock tree, hold buffers (3.13%), utilization (49.82% at the floorplan, 61.73% routed), the spare islands (1.73% of the logic cells, worst distance 135.7 um) and the stepping B counts: 238 nets over 0.8 ns of transition at the slow corner and 9 hold endpoints under 60 ps at the fast corner, 3 of them on macro pins. The macro lead of run 2 passed at 0.199 ns, 1 ps inside the limit, so run 3 put a delay cell on the macro pins.

.. list-table:: Power by group at the bench workload (mW, sign-off, typical corner)
   :header-rows: 1

   * - group
     - release 1.0.2
     - run 2
   * - sequential
     - 31.02
     - 14.24
   * - clock network
     - 22.78
     - 14.03
   * - combinational
     - 6.72
     - 6.07
   * - macro
     - 11.28
     - 5.26
   * - total
     - 71.80
     - 39.60

The macros draw half of what they did, since their clock pins now see edges only for an access. The clock network is twice the estimate's 7.3 mW, for two reasons the estimate did not model. Every gate copy has a clock pin on the free-running top tree, 1,117 gates at 3.1 uW each (3.5 mW), and the top tree's 332 leaf buffers (``sg13g2_buf_4``, 3.7 mW) drive them at every edge. On run 2's placed database, gates of 32 registers within 160 um and ``sg13g2_buf_2`` leaves on the top tree cut the tree to 808 gates and an estimated 9.5 mW, at 0.46 ns of estimated skew, against 0.38 ns for the released settings.

Run 3 read 0.757 ns of skew on the same placement as run 2. Its arrivals fall into two groups, 2.0 to 2.25 ns and 2.35 to 2.75 ns. The late group hangs on one top-tree branch south of the flag macros (``clkbuf_6_38_0_clk_core`` at 1,356, 480 um) whose leaf buffers sit north of them (``clkbuf_leaf_251_clk_core`` at 1,402, 831 um), so the wire runs round ``ef0`` and ``ef1`` and adds about 0.36 ns. The top tree is an H-tree over the sinks' outline and does not know the macros. The plan's branches by region (input unit, column path, row solver, the strips in front of each macro row, the erasure store) would keep every branch on one side of a macro row, and that is the next step of the tree.

The static drop fell from 0.481% to 0.058%, because the rails along the macro halos now have their via stacks (``macro_grid_halo`` of 9 um) and the block draws less current. Release 1.0.2's worst place was the VSS rail along the bottom halo edge of ``ef1`` (1,935, 506.5 um). Run 2's worst is on VDD at (1,224.0, 774.9 um) and on VSS, 0.040%, at (1,476.0, 453.6 um).

Run 3 ended in the same verdict as run 2: every check passed but ``goals`` (``clock_power_mw`` 14.079 mW) and ``record``. Its sign-off figures are setup +0.052 ns (slow), hold +0.050 ns (fast), a clock-pin slew of 122 ps, 39.67 mW in all and 0.087% of static drop.

``signoff run signoff/delavan.toml --early`` on run 3's placed database, which holds the spare islands, passed its three checks (constrained, sdc, exceptions) and failed none.

Stepping B on run 3
-------------------

``make gds-b`` ran the stepping B ECO (``eco/stepping_b``) on run 3's routed database at commit 2445350. The first attempt stopped in ``repair_design`` (RSZ-3006): the ECO held every clock-tree cell ``dont_touch``, the gates too, and the resizer may not buffer an enable net into a ``dont_touch`` gate. The gates are now held by their cell, which no repair may choose, and stay free of ``dont_touch``. The ECO then touched 974 of stepping A's 51,875 cells in its own count (1.88%, limit 3%): 531 added and 443 resized.

::

    mode   corner figure                before      after
    func   slow  setup_slack_ns         0.052      0.042
    func   slow  slew_pins               1144          0
    func   fast  hold_slack_ns          0.030      0.037
    shift  slow  setup_slack_ns         5.406      5.419
    shift  fast  hold_slack_ns          0.030      0.037

Stepping B's sign-off (``signoff run signoff/delavan_b.toml``) passed every check but ``record``, including ``frozen`` (ports, clock tree, pins, pin order, outline against run 3's database) and the goal on touched instances: 468 added, 443 resized and 251 moved, 1,162 of 51,875 (2.24%). Setup +0.042 ns, hold +0.037 ns with 60 ps of uncertainty, 39.77 mW, 0.095% of static drop.

Gate-level runs with delays
---------------------------

``make gatesim-sdf GATESIM_SDF_RUNS="core_reset workload" GATESIM_SDF_SEEDS=1`` ran on run 3's stepping A with the parasitics of its sign-off. The first attempt stopped in the new trace behind the clock gates, which met the antenna diodes on the macro clock nets; diodes are now passed over. Then all four runs passed, with no violation and no unknown value after the start:

::

    PASS A slow core_reset seed 1: simulated 96338 ns, 1090 s, violations 0, unknowns 0, masked 36
    PASS A fast core_reset seed 1: simulated 96303 ns, 1007 s, violations 0, unknowns 0, masked 0
    PASS A slow workload seed 1: simulated 43273 ns, 478 s, violations 0, unknowns 0, masked 0
    PASS A fast workload seed 1: simulated 43266 ns, 477 s, violations 0, unknowns 0, masked 0

Of the 36 checks masked in the slow ``core_reset`` run, 20 are setup checks of a gate's ``GATE`` pin inside a reset window, the case of DR-31, which now passes. The class ``clock_gates`` holds 1,112 gates of ``clk_core``, which clock 4,778 registers without reset, 1,056 registers that ``rst_core_n`` clears, and the 10 macros. The other runs, the second seed, stepping B and the negative runs were not run on the new layouts.

Open
----

Run 5, the layout of the repaired RTL with gate copies for 32 registers within 160 um and ``sg13g2_buf_2`` top-tree leaves, is recorded in ``release_1_1_repairs.rst``. Its stepping A met the clock power goal (11.45 mW) and its sign-off passed, but its routed ``clk_core`` skew, 0.608 ns on stepping A and 0.635 ns on stepping B, broke the 0.6 ns limit. Run 6 added a clock skew repair on the routed database and brought it to 0.459 ns and 0.492 ns (``clock_skew.rst``). What stays open:

- The top tree still does not branch by region, so some branches cross the macro rows; the skew repair swaps tree buffers after routing instead.
- The hand-off views, their read-back, the gate-level runs with delays on run 6, and the release run from a clean clone were not run.
