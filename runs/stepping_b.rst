Stepping B
==========

Stepping B was made from the third full pass's ``6_final.odb`` with ``make gds-b THREADS=8`` (the scripts of commit c853fda), and ``signoff run signoff/delavan_b.toml`` then ran in full on its layout. Its constraints add 60 ps of hold uncertainty and a 0.8 ns maximum transition to stepping A's, and its sign-off compares the layout with stepping A's under ``[frozen]`` (ports, logic, clock tree, pins and outline). ``make checks-b`` ran the project's checks that the ECO can change. Figures come from ``build/delavan_b/reports/eco_summary.txt``, the ECO log and ``build/signoff/delavan_b/report.json``.

Before the ECO, stepping A met hold at 60 ps of uncertainty by 41 ps at the fast corner, so no hold repair was needed, and 766 pins were over 0.8 ns at the slow corner. The first version of the ECO repaired transition with ``repair_design`` alone and stalled at 73 pins after three rounds. Those nets run round the macros, and ``repair_design`` sizes its fix from a straight-line estimate of the wire, so it judged them repaired while their extracted wires still broke the limit. Each round now reads the violations again with the extracted wires after ``repair_design``, and puts an sg13g2_buf_8 at the driver of every net still over 90% of the limit (21 nets in the first round, 9 in the second). With that, transition was clean after three rounds:

=====  ==============================  ===============================================  ============
round  start (func, slow corner)       repair                                           nets routed
=====  ==============================  ===============================================  ============
1      766 slew pins, setup +0.172 ns  332 buffers, 21 driver buffers, 107 + 4 diodes   1,245
2      17 slew pins, 5 fanout pins     45 buffers, 9 driver buffers, 6 diodes           115
3      23 slew pins                    1 buffer                                         7
4      clean in func and in shift      none                                             ..
=====  ==============================  ===============================================  ============

Figures with stepping B's constraints and each database's own extraction, scaled to each corner:

=================================  ===============  ===============
figure (the ECO's reading)         stepping A       stepping B
=================================  ===============  ===============
setup, func, slow                  +0.172 ns        +0.126 ns
setup, shift, slow                 +4.917 ns        +4.993 ns
hold at 60 ps, func, fast          +0.041 ns        +0.022 ns
hold at 60 ps, func, slow          +0.155 ns        +0.163 ns
pins over 0.8 ns, slow             766              0
pins over a capacitance limit      0                0
cells touched since stepping A     ..               926 of 56,066 (1.65%): 525 added, 401 resized, none moved or removed
=================================  ===============  ===============

The 525 added cells are 378 buffers from ``repair_design``, 30 buffers at drivers and 117 antenna diodes on the rerouted nets. Registers were held at their size and the clock tree cells were not touched, so no clock net was routed again. Sign-off's ``frozen`` check counts 408 cells added (the diodes aside), 401 resized, 180 moved (all of them among the resized, legalized to a new place) and 2,283 nets rerouted, and finds no change of ports, logic, clock tree, pins or outline.

The first sign-off run passed every check but ``record``, since ``runs/signoff.csv`` had no row for stepping B yet::

  PASS  frozen       5 of 5 items passed, 199 s
  PASS  slack        36 of 36 items passed, 116 s
  PASS  electrical   19 of 19 items passed, 114 s
  PASS  drc          3 of 3 items passed, 1832 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for delavan_b: run once with --record, and commit it
  SIGNOFF FAIL delavan_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Run again with ``--record``, which wrote stepping B's row of ``runs/signoff.csv``, the whole sign-off passed::

  PASS  drc          3 of 3 items passed, 1861 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS delavan_b: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off reads the worst hold at the fast corner as +0.012 ns, on the input port ``bist_wdata[26]`` into ``test_data[26]``, where the ECO's own reading was +0.022 ns. The ECO reads the constraints before the extraction, so its port budgets count from the mean clock arrival without wires, while sign-off reads the extraction first. The difference is on port paths alone, and the ECO's hold margin of 20 ps did not cover it. The ECO scripts should read the extraction ahead of the constraints and again after, as the project's stepping B count check does. This was not changed in this run.

Other figures from sign-off: the worst transition is 0.718 ns at the slow corner, power at the workload 72.15 mW, IR drop 0.353% on VDD and 0.493% on VSS. The project's checks on the stepping B database pass: clk_core reads 2.643 ns of insertion and 0.474 ns of skew at the slow corner (2.661 and 0.492 in stepping A), the macros lead their registers by at most 0.053 ns, hold buffers are 3.30% of cell area, routed utilization is 63.51%, and the four-state run and the scan shift pass.

Not run: gate-level simulation with delays, the hand-off views of stepping B (``make views`` writes stepping A's), and DRC inside the SRAMs.
