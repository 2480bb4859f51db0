Third full pass
===============

The block was rebuilt from synthesis with ``make gds THREADS=8`` on an empty build folder, from the RTL of commit a48a3c3 and the flow of commit 471528f. The whole sign-off ran with ``--record`` on that layout and the sign-off configuration of commit 073afee, and ``make checks`` ran the project's own checks on ``6_final.odb`` with its corner-scaled SPEF. Figures come from ``build/signoff/delavan/report.json``, the stage logs and the checks' logs.

Before 073afee, the RTL comparison failed on this RTL. The run below is ``signoff run --only rtl`` on the placed database of this build::

  FAIL  rtl          5 of 6 items passed, 129 s
        fail registers: 23 of 6720 registers' next states differ from the RTL: input_unit.lane.error_columns[0], ...
        note: 57 registers of the RTL have no partner: input_unit.lane.odd_candidate[19], input_unit.lane.odd_candidate[18], ...
        note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or
              recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The whole run then failed only because the pending list still held that item, and every other check passed::

  PASS  slack        36 of 36 items passed, 99 s
  PASS  electrical   19 of 19 items passed, 96 s
  PASS  lvs          11 of 11 items passed, 537 s
  FAIL  rtl          7 of 8 items passed, 689 s
        fail pending/registers: nothing fails under the pending row delavan:rtl:registers: remove the row
        note: not a full proof: 473 of 22095 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1819 s
  SIGNOFF FAIL delavan (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

With the pending list emptied, the whole run was repeated on the same layout and passed::

  PASS  rtl          7 of 7 items passed, 719 s
  PASS  drc          3 of 3 items passed, 1856 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS delavan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ====================  =====================  =====================
figure                                     specification         second pass            third pass
=========================================  ====================  =====================  =====================
setup, func, slow                          at least 0            -0.154 ns, 37 ends     +0.172 ns
setup, shift, slow                         at least 0            +4.938 ns              +4.917 ns
hold, worse corner and mode                at least 0            +0.071 ns              +0.052 ns (fast)
pins over 1.2 ns of slew, slow             none                  60, up to 1.96 ns      none, worst 1.138 ns
pins over their capacitance limit          none                  2                      none
clk_core insertion, slow (own check)       at most 3.0 ns        3.278 ns               2.661 ns
clk_core skew, slow (own check)            at most 0.6 ns        1.048 ns               0.492 ns
clk_out insertion and skew, slow           3.0 ns, 0.6 ns        0.901 ns, 0.087 ns     1.150 ns, 0.197 ns
macro clock lead over its registers        at most 0.2 ns        0.221 ns               0.034 ns
hold buffers in cell area                  under 8%              4.67%                  3.33%
utilization, floorplan and routed          52%, under 65%        52.12%, 63.70%         51.95%, 63.19%
IR drop, VDD and VSS                       at most 3%            0.56% (worse rail)     0.354%, 0.494%
power at the workload                      ..                    70.3 mW                72.09 mW
DRC, LVS, router, antennas                 clean                 clean                  clean
synthesized cells                          about 33,000          33,725                 36,573
nets over 0.8 ns, slow (stepping B)        ..                    195                    168
hold endpoints under 60 ps, fast           ..                    23 (15 macro pins)     14 (1 macro pin)
=========================================  ====================  =====================  =====================

Diagnosis and fixes
-------------------

The second pass missed setup in the row lanes because one column table served phases 4 and 5, so the timer joined phase 4's root multiplier to phase 5's capture. Commit a48a3c3 gives each error its own column table in phase 5 and registers the zero-match target and the allowed half in phases 2 and 3. This RTL change after the freeze has the second pass's setup report as its reason. Synthesis now runs with ``-nordff``, because a register merged into a table's read port came out behind the table and put the table back into the cycle before. The row lanes grew, and the design has 36,573 cells after synthesis, about 11% over the estimate of 33,000.

The clock tree of the second pass was skewed by the macros' clock pins, which the tree builder balanced with long delay chains. Commit 471528f detaches the ten macro clock pins before the tree is built and feeds each macro from a buffer of its own at the leaf level. Branch buffers whose leaves lie more than 200 um apart are copied for each group, and sinks on branch buffers get a leaf buffer. The ECO now runs in rounds against an extraction scaled by 1.12 and 0.88 at the slow and fast corners, as sign-off reads it. The first round started at -0.008 ns with 115 slew pins, the second at +0.171 ns with 9, and the third was clean at +0.172 ns.

The RTL comparison failed in the arrival decoder's row lane. Its erasure inputs are tied to zero, so synthesis replaces the erasure locators with constants and merges the slot candidates and remainders, which then always hold equal values. The check found no partner for those 57 registers, and all 23 differences came through them. They are listed under ``[[retimed]]`` in ``signoff/delavan.toml``, and the check then passes, with 473 of 22,095 compare points resting on 64 random runs of 20,000 cycles instead of a proof.

Not run or not judged: gate-level simulation with delays, and DRC inside the SRAMs, which sign-off treats as the kit's black boxes.

Worst paths
-----------

The worst setup and hold paths below come from the sign-off reports of this run in ``build/signoff/delavan/timing``, and their slacks agree with the figures above. The excerpts are copied line for line from those reports, but most of the clock tree and of the logic is left out of each.

Setup is worst in the func mode at the slow corner, at +0.172 ns from ``row_solver.lanes[0].row_lane.phase[2]`` to ``row_solver.lanes[3].row_lane.zero_target[11]`` (``build/signoff/delavan/timing/func/slow_1p08V_125C/setup.rpt``)::

  Startpoint: row_solver.lanes[0].row_lane.phase[2]$_DFF_PN0_
  Endpoint: row_solver.lanes[3].row_lane.zero_target[11]$_DFFE_PP_
                      0.0509    0.0007    2.4410 ^ row_solver.lanes[0].row_lane.phase[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2   19.4979    0.1482    0.4075    2.8485 ^ row_solver.lanes[0].row_lane.phase[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       8  142.2710    0.1340    0.2259    3.0744 ^ place21574/X (sg13g2_buf_8)
       1   51.8906    0.2820    0.5487    3.6231 v _37698_/X (sg13g2_mux2_1)
       3   34.0378    0.2229    0.3005    4.1619 ^ place19138/X (sg13g2_buf_1)
       7   31.7729    0.2099    0.3179    4.4798 ^ place19137/X (sg13g2_buf_1)
       7   30.3191    0.2009    0.3035    4.7833 ^ place19136/X (sg13g2_buf_1)
                                          8.8147   data arrival time
                      0.0529    0.0021    9.3467 ^ row_solver.lanes[3].row_lane.zero_target[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                               -0.2000    9.1467   clock uncertainty
                                0.1903    9.3370   clock reconvergence pessimism
                               -0.3503    8.9867   library setup time
                                          0.1720   slack (MET)

The path is the phase 3 update of the zero-match target. Every row lane receives the same erasure columns, and the netlist serves the four lanes almost entirely from lane 0's phase and column registers and the locator logic behind them. The buffer ``place21574`` carries phase[2] about 530 um to the column select mux ``_37698_`` (sg13g2_mux2_1), which sits by lane 0's column registers and drives 52 fF over 205 um back towards the tables, taking 0.55 ns. Three sg13g2_buf_1 placement buffers in series then fan the selected column bit out at about 0.3 ns each, ahead of the locator tables and the multiplier's XOR chain. Clock skew costs little here. After 0.190 ns of reconvergence pessimism is credited, the capture clock is 47 ps ahead of the launch clock, and the library setup time of the capturing sg13g2_sdfrbpq_1 is 0.350 ns.

The first thing to try is a larger size for the mux and the three buffers, because they are the slowest stages on the path that carry no logic, and an ECO can resize them without changing the netlist's function. A what-if on this database and its slow-corner extraction (an OpenROAD session at one corner, sizes changed in memory and wires left as extracted, a scratch run not kept in the repository) moves this endpoint to +0.340 ns with sg13g2_buf_2 for the three buffers, or to +0.264 ns with sg13g2_mux2_2 for ``_37698_``. The block would still only reach +0.209 ns in either case, because ``lanes[0].row_lane.locator_cube[26]`` (from phase[1]) and the zero_target[4] endpoints of the same locator cone come next. Their select muxes and buffers would have to be sized as well. Hold through the three buffers stays above 0.8 ns at the fast corner after the change. A larger gain needs a later RTL revision that registers the selected erasure column a phase ahead, as commit a48a3c3 did for the zero-match target. That takes the select net and the mux, 0.77 ns on this path, out of the cycle.

Hold is worst at the fast corner, at +0.052 ns in both modes, from the input port ``bist_wdata[26]`` to ``test_data[26]`` (``build/signoff/delavan/timing/func/fast_1p32V_m40C/hold.rpt``)::

  Startpoint: bist_wdata[26] (input port clocked by clk_core)
       2   44.2812    0.0229    0.0569    0.4238 ^ clkbuf_1_1_3_clk_core_regs/X (sg13g2_buf_8)
                      0.0219    0.0021    0.9098 ^ erasure_store.ef0.b_data_q[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.0000    0.9098 v input external delay
       1   12.3150    0.0155    0.0061    0.9159 v bist_wdata[26] (in)
       1  197.8124    0.0957    0.0710    0.9869 v input22787/X (sg13g2_buf_4)
                      0.1922    0.0803    1.0672 v test_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       2   44.2812    0.0229    0.0629    0.4684 ^ clkbuf_1_1_3_clk_core_regs/X (sg13g2_buf_8)
       1  133.2192    0.0443    0.0598    0.6448 ^ clkbuf_3_5_0_clk_core_regs/X (sg13g2_buf_8)
       2   37.4237    0.0245    0.1305    0.7753 ^ clkbuf_3_5_1_clk_core_regs/X (sg13g2_buf_8)
                      0.0219    0.0014    1.1033 ^ test_data[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.0400    1.1433   clock uncertainty
                                0.0000    1.1433   clock reconvergence pessimism
                               -0.1285    1.0149   library hold time
                                          0.0524   slack (MET)

The port's hold budget starts with the clock of a register at the mean arrival (``erasure_store.ef0.b_data_q[24]``, 0.910 ns). The data reach ``test_data[26]`` 0.157 ns later through the input buffer ``input22787``, which drives 198 fF of wire to a register placed about 850 um across and 350 um up from the port. The capture clock arrives 0.194 ns after the reference. Much of that lies below ``clkbuf_3_5_0_clk_core_regs``, which drives 133 fF and leaves the next buffer at 0.131 ns, about twice its neighbours. The report credits no reconvergence pessimism, although both clock paths share the tree down to ``clkbuf_1_1_3_clk_core_regs`` (the two lines of that name), where early and late derating already differ by 45 ps.

A delay cell between the port and ``input22787`` is the fix to try, because the port's setup budget leaves 2.38 ns on this endpoint at the slow corner. Stepping B's ECO did this with one sg13g2_dlygate4sd3_1 (``hold26629``), and stepping B's sign-off reads +0.263 ns on this endpoint even with 60 ps of hold uncertainty. For stepping A the block's hold would then stop at the next endpoint, the scan hop into ``row_solver.correction_column[6]`` at +0.069 ns.

The worst setup path of the shift mode is the output FIFO's crossing from ``output_unit.fifo_memory[134]`` to ``output_unit.out_last`` under the 7.0 ns max-delay bound, and at +4.917 ns it needs no attention.
