Stepping B
==========

Stepping B was made from the third full pass's ``6_final.odb`` with ``make gds-b THREADS=8``, and ``signoff run signoff/delavan_b.toml --record`` then ran in full on its layout. Its constraints add 60 ps of hold uncertainty and a 0.8 ns maximum transition to stepping A's, and its sign-off compares the layout with stepping A's under ``[frozen]`` (ports, logic, clock tree, pins and outline). ``make checks-b`` ran the project's checks that the ECO can change. Figures come from ``build/delavan_b/reports/eco_summary.txt``, the ECO log and ``build/signoff/delavan_b/report.json``.

Before the ECO, stepping A met hold at 60 ps of uncertainty by 32 ps at the fast corner, and 766 pins were over 0.8 ns at the slow corner. A first version of the ECO repaired transition with ``repair_design`` alone and stalled at 73 pins after three rounds. Those nets run round the macros, and ``repair_design`` sizes its fix from a straight-line estimate of the wire, so it judged them repaired while their extracted wires still broke the limit. Each round now reads the violations again with the extracted wires after ``repair_design``, and puts an sg13g2_buf_8 at the driver of every net still over 90% of the limit.

A second version, from commit c853fda, passed sign-off with hold at +0.012 ns on the input port ``bist_wdata[26]``, where its own reading was +0.022 ns. It read the constraints before the extraction, so its port budgets counted from clock arrivals without wires. The ECO and its report now read the extraction ahead of the constraints and again after, as sign-off does, and their figures below agree with sign-off's. The run recorded here is that third version. The hold repair then added one buffer, and hold rose to +0.056 ns.

=====  ===================================  ===============================================================  ============
round  start (func, slow and fast corners)  repair                                                           nets routed
=====  ===================================  ===============================================================  ============
1      766 slew pins, hold +0.032 ns        332 buffers, 21 driver buffers, 111 antenna diodes               1,245
2      17 slew pins, 5 fanout pins,         45 buffers, 9 driver buffers, 1 hold buffer, 6 antenna diodes    116
       hold +0.012 ns
3      23 slew pins                         1 buffer                                                         7
4      clean in func and in shift           none                                                             ..
=====  ===================================  ===============================================================  ============

Figures with stepping B's constraints and each database's own extraction, scaled to each corner:

===============================  ==========  ==========
figure                           stepping A  stepping B
===============================  ==========  ==========
setup, func, slow                +0.172 ns   +0.126 ns
setup, func, fast                +2.654 ns   +2.650 ns
setup, shift, slow               +4.917 ns   +4.993 ns
hold at 60 ps, fast              +0.032 ns   +0.056 ns
hold at 60 ps, slow              +0.155 ns   +0.163 ns
pins over 0.8 ns, slow           766         0
pins over a capacitance limit    0           0
===============================  ==========  ==========

The ECO touched 927 of stepping A's 56,066 instances (1.65%, against a limit of 3%): 526 added and 401 resized, with none moved or removed. The added cells are 378 buffers from ``repair_design``, 30 buffers at drivers, one hold buffer and 117 antenna diodes on the rerouted nets. Registers were held at their size and the clock tree cells were not touched, so no clock net was routed again.

Sign-off's ``frozen`` check counts 409 cells added (the antenna diodes aside), 401 resized, 180 moved (all of them among the resized, legalized to a new place) and 2,286 nets rerouted, and finds no change of ports, logic, clock tree, pins or outline. The whole run passed::

  PASS  slack        36 of 36 items passed, 125 s
  PASS  electrical   19 of 19 items passed, 122 s
  PASS  frozen       5 of 5 items passed, 205 s
  PASS  drc          3 of 3 items passed, 1822 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS delavan_b: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off reads setup at +0.126 ns at the slow corner, hold at +0.056 ns at the fast corner (``erasure_store.correction_queue_column[22]`` into ``row_solver.correction_column[6]``), the worst transition at 0.718 ns, power at the workload at 72.15 mW, and IR drop at 0.353% on VDD and 0.493% on VSS. The project's checks on the stepping B database pass: clk_core reads 2.643 ns of insertion and 0.474 ns of skew at the slow corner (2.661 and 0.492 in stepping A), the macros lead their registers by at most 0.053 ns, hold buffers are 3.31% of cell area, routed utilization is 63.51%, and the four-state run and the scan shift pass.

Not run: gate-level simulation with delays, the hand-off views of stepping B (``make views`` writes stepping A's), and DRC inside the SRAMs.
