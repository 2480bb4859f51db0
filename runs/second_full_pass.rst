Second full pass
================

The block was rebuilt from synthesis with ``make signoff THREADS=8`` from the frozen RTL of commit e3fd1b4 and the flow of commit b8cc58c, with ``shift.sdc`` holding the resets released in shift and 4 um between ``ef0`` and ``ef1``. The whole sign-off then ran with ``--record``, which wrote ``runs/signoff.csv``, and ``make checks`` ran the project's own checks on ``6_final.odb`` with its SPEF. The layout matches the RTL, so the RTL comparison and every gate-level run now pass.

The verdict was SIGNOFF FAIL. gatesim, rtl and record failed only because the pending list of the first pass still named them, so the real misses are slack and electrical::

  FAIL  slack        35 of 37 items passed, 78 s
        fail setup/func/slow_1p08V_125C: -0.15416 ns (at least 0), row_solver.lanes[1].row_lane.root[7]$_DFFE_PP_/Q
             to row_solver.lanes[1].row_lane.error_columns[3]$_DFFE_PN0P_/D; 37 of 12905 endpoints miss, by 2.436 ns in all
  FAIL  electrical   9 of 19 items passed, 75 s
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst erasure_store.ef1.macro/A_DOUT[31] 80.97 fF (at most 64)
        fail slew/func/slow_1p08V_125C: 60 pins over; worst _32147_/A1 1.96 ns (at most 1.2)
  FAIL  gatesim      24 of 25 items passed, 141 s
        fail pending/*: nothing fails under the pending row delavan:gatesim: remove the row
  FAIL  rtl          7 of 8 items passed, 451 s
        fail pending/*: nothing fails under the pending row delavan:rtl: remove the row
  PASS  lvs          11 of 11 items passed, 519 s
  PASS  drc          3 of 3 items passed, 1891 s

=========================================  ====================  =====================  =====================
figure                                     specification         first pass             second pass
=========================================  ====================  =====================  =====================
setup, func, slow                          at least 0            -0.119 ns, 11 ends     -0.154 ns, 37 ends
setup, shift, slow                         at least 0            -13.99 ns              +4.938 ns
hold, worse corner and mode                at least 0            +0.002 ns              +0.071 ns
pins over 1.2 ns of slew, slow             none                  24, up to 1.577 ns     60, up to 1.96 ns
clk_core insertion, slow (own check)       at most 3.0 ns        2.968 ns               3.278 ns
clk_core skew, slow (own check)            at most 0.6 ns        0.756 ns               1.048 ns
macro clock lead over its registers        at most 0.2 ns        0.111 ns               0.221 ns
hold buffers in cell area                  under 8%              4.71%                  4.67%
utilization, floorplan and routed          52%, under 65%        52.15%, 63.63%         52.12%, 63.70%
IR drop, worse rail                        at most 3%            0.33%                  0.56%
power at the workload                      ..                    69.0 mW                70.3 mW
DRC, LVS, router, antennas                 clean                 clean                  clean
synthesized cells                          about 33,000          33,522                 33,725
nets over 0.8 ns, slow (stepping B)        ..                    201                    195
hold endpoints under 60 ps, fast           ..                    13 (7 macro pins)      23 (15 macro pins)
=========================================  ====================  =====================  =====================

Diagnosis
---------

Registering the one-error locators removed the first pass's worst path, and the limit moved to the row lane's fourth phase. There the quadratic root is multiplied by ``even_s1`` and sent through the one column table, whose input multiplexer also serves phase 5. The timer therefore sees a path from ``root`` through the multiplier and the table into ``error_columns``, although ``error_columns`` is loaded only in phase 5, when the multiplexer selects another input. The fix is in the RTL: either a second column table for phase 5, or a registered table input, so that no capture of phase 5 is reachable from an operand of phase 4. It was not made, because the RTL is frozen and this run is its reason.

The clock tree came out worse than in the first pass with the same settings, at 1.048 ns of skew and 3.278 ns of insertion at the slow corner with extracted wires. The tree builder balances against its own wire estimate, and the skew grows once the real wires are extracted, so the next step is to read the tree's leaf arrivals after routing and rebalance the slow branches, not to change the settings blindly.

The slew misses are long nets that the ECO round repairs against nominal extraction, while sign-off reads the slow corner with 1.12 times the capacitance. ``ef1`` drives 80.97 fF from ``A_DOUT[31]``, so one capture register of that wrapper stands far from its pin.

Not run: gate-level simulation with delays, and the stepping B ECO.
