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

Worst paths
-----------

The worst setup and hold paths below come from stepping B's sign-off reports in ``build/signoff/delavan_b/timing``, and their slacks agree with the figures above. The excerpts are copied line for line from those reports, but most of the clock tree and of the logic is left out of each.

Setup is worst in the func mode at the slow corner, at +0.126 ns from ``row_solver.lanes[0].row_lane.phase[2]`` to ``row_solver.lanes[3].row_lane.zero_target[8]`` (``build/signoff/delavan_b/timing/func/slow_1p08V_125C/setup.rpt``)::

  Startpoint: row_solver.lanes[0].row_lane.phase[2]$_DFF_PN0_
  Endpoint: row_solver.lanes[3].row_lane.zero_target[8]$_DFFE_PP_
                      0.0509    0.0007    2.4184 ^ row_solver.lanes[0].row_lane.phase[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       1   51.8859    0.2820    0.5530    3.6068 v _37698_/X (sg13g2_mux2_1)
       3   33.9767    0.2225    0.3004    4.1458 ^ place19138/X (sg13g2_buf_1)
       7   31.7785    0.2099    0.3178    4.4636 ^ place19137/X (sg13g2_buf_1)
       7   30.3203    0.2009    0.3035    4.7671 ^ place19136/X (sg13g2_buf_1)
       1   19.2544    0.3227    0.3294    8.6134 ^ _51086_/Y (sg13g2_xnor2_1)
       1    3.6852    0.1312    0.2033    8.8167 v _51087_/Y (sg13g2_a21oi_1)
                                          8.8169   data arrival time
                      0.0517    0.0021    9.3231 ^ row_solver.lanes[3].row_lane.zero_target[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               -0.2000    9.1231   clock uncertainty
                                0.1881    9.3112   clock reconvergence pessimism
                               -0.3687    8.9425   library setup time
                                          0.1257   slack (MET)

This is stepping A's worst cone again, the column select mux ``_37698_`` and the three sg13g2_buf_1 buffers behind it at the same delays, but it ends at an endpoint that stepping A met at +0.178 ns. Most of the 52 ps lost there sits in the last two stages. Net ``_22857_`` from ``_51086_`` (sg13g2_xnor2_1) to ``_51087_`` keeps its route, but the extraction now gives it about 3 fF of coupling to the net of ``lanes[3].row_lane.zero_target[4]``, which the ECO rebuffered with ``wire26476`` (sg13g2_buf_4) in the same row. ``_51086_`` takes 0.329 ns instead of 0.297 ns, and the data path grows by 48 ps. Both clocks arrive about 23 ps earlier than in stepping A, which cancels out. After reconvergence pessimism the capture clock is 50 ps ahead of the launch clock.

The ECO repairs setup only when the worst slack falls below 0.03 ns, and it never worked on this path. Sizing the three buffers is the first thing to try, because resized cells pass the frozen check (the ECO already resized 401). A what-if on stepping B's database and slow-corner extraction (an OpenROAD session at one corner, sizes changed in memory and wires left as extracted, a scratch run not kept in the repository) gives +0.195 ns for the block with sg13g2_buf_2 in their place, with ``lanes[0].row_lane.zero_target[4]`` then leading. Hold through those buffers stays above 0.79 ns at the fast corner. The coupling on ``_22857_`` is the other target, because the library has no stronger sg13g2_xnor2 than the _1 size. Routing ``_22857_`` and the zero_target[4] net apart would give back up to 28 ps before ``lanes[3].row_lane.zero_target[11]`` (+0.154 ns) leads.

Hold is worst at the fast corner, at +0.056 ns in both modes, from ``erasure_store.correction_queue_column[22]`` to the scan input of ``row_solver.correction_column[6]`` (``build/signoff/delavan_b/timing/func/fast_1p32V_m40C/hold.rpt``, with the same path in the shift mode's report)::

  Startpoint: erasure_store.correction_queue_column[22]$_DFFE_PP_
  Endpoint: row_solver.correction_column[6]$_DFFE_PP_
       2   92.4762    0.0724    0.0531    0.0531 ^ clk_core (in)
       1   12.2143    0.0398    0.0852    0.3587 ^ erasure_store.gate.gate/GCLK (sg13g2_slgcp_1)
                      0.0217    0.0013    0.8829 ^ erasure_store.correction_queue_column[22]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       3   13.3013    0.0399    0.1410    1.0238 v erasure_store.correction_queue_column[22]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                      0.0400    0.0010    1.0248 v row_solver.correction_column[6]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
       2   92.4762    0.0724    0.0558    0.0558 ^ clk_core (in)
       1   51.9584    0.0271    0.0769    0.1327 ^ delaybuf_14_clk_core/X (sg13g2_buf_8)
                      0.0224    0.0022    1.0054 ^ row_solver.correction_column[6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                0.0600    1.0654   clock uncertainty
                                0.0000    1.0654   clock reconvergence pessimism
                               -0.0964    0.9690   library hold time
                                          0.0559   slack (MET)

This is a scan hop with no cell between two registers about 10 um apart, and the clock-to-Q time of 0.141 ns is the whole data path. The launch clock comes through the erasure store's clock gate (``erasure_store.gate.gate``) and its own tree, while the capture clock comes through the register tree behind ``delaybuf_14_clk_core``. The two trees part at the clock port, leaving almost no pessimism to credit, and the capture clock arrives 0.123 ns after the launch clock. The 60 ps of uncertainty and a library hold time of -0.096 ns then leave +0.056 ns.

A delay cell in front of the scan input would add margin at no cost, because the hop has 6.0 ns of setup slack in the func mode and 38.9 ns in the shift mode at the slow corner. One cell on this hop alone would hardly move the block's figure, though. Sign-off's endpoint list at the fast corner has seven endpoints under 60 ps, six of them scan inputs and one a data input of the macro ``erasure_store.ef1``, with ``input_unit.skid_slot[2]`` at +0.056 ns right behind this one. Of the 28 endpoints under 70 ps, 26 are scan inputs. The ECO's hold repair works to a margin of 0.02 ns, which is why it stopped after the one buffer on ``bist_wdata[26]``. A margin of about 70 ps would put delay cells on those scan hops, one per hop, well within the ECO's limit of 1,681 touched cells (927 used).

The worst setup path of the shift mode is the output FIFO's crossing from ``output_unit.fifo_memory[204]`` to ``output_unit.out_data[0]`` under the 7.0 ns max-delay bound, and at +4.993 ns it needs no attention.
