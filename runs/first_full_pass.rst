First full pass
===============

The block was taken through every stage to GDS with ``THREADS=8`` from the RTL of commit 752b2c2, and ``signoff run signoff/delavan.toml`` then ran in full in both modes on that layout. The flow scripts were those of commit b8cc58c, except that ``shift.sdc`` still bounded the reset pins as in function and the two erasure-flag macros still abutted. Figures come from ``build/signoff/delavan/report.json``, the flow's stage reports and the project's own checks (``make checks``) on ``6_final.odb`` with its SPEF.

The verdict was SIGNOFF FAIL, with 25 checks passed and slack, electrical, gatesim, rtl and record failed::

  PASS  routing      6 of 6 items passed, 316 s
  PASS  ir           2 of 2 items passed, 400 s
  PASS  lvs          11 of 11 items passed, 510 s
  PASS  drc          3 of 3 items passed, 1790 s
  FAIL  slack        38 of 42 items passed, 81 s
        fail setup/func/slow_1p08V_125C: -0.11885 ns (at least 0), row_solver.lanes[1].row_lane.even_s1[7]$_DFFE_PP_/Q
             to row_solver.lanes[1].row_lane.error_columns[0]$_DFFE_PN0P_/D; 11 of 12627 endpoints miss, by 0.4595 ns in all
        fail setup/shift/slow_1p08V_125C: -13.992 ns (at least 0), rst_core_n to output_unit.core_reset_sync.stage$_DFF_PN0_/D
  FAIL  electrical   17 of 19 items passed, 78 s
        fail slew/func/slow_1p08V_125C: 24 pins over; worst place18178/A 1.577 ns (at most 1.2)
  FAIL  gatesim      22 of 24 items passed, 155 s
        fail synth/test=bist: ... input beat accepted while bist_ready is high
  FAIL  rtl          5 of 6 items passed, 415 s
        fail registers: 20 of 6475 registers' next states differ from the RTL: bist_ready, ...

Stage by stage
--------------

=================================  ==================  ===============================  =========================================================
stage                              setup WNS / TNS     hold (worse corner)              other
=================================  ==================  ===============================  =========================================================
placement, ideal clocks            +0.048 / 0          -0.686, not repaired             utilization 60%
clock trees, placement estimate    -0.000 / 0          +0.092                           2,261 hold buffers (4.35% of cell area)
global route                       -0.033 / -0.053     +0.039                           no overflow on any layer, 96 antenna faults repaired
detailed route, extracted          -0.470 / -2.731     +0.007                           0 router violations after 4 passes (17,606 at the first)
ECO and final, nominal extraction  +0.148 / 0          +0.069                           6 pins over 1.2 ns of slew
sign-off                           -0.119 / -0.460     +0.081 (func), +0.002 (shift)    24 pins over 1.2 ns of slew, power 69.0 mW
=================================  ==================  ===============================  =========================================================

========================================  ==================  =================  ======================================
figure (sign-off run or own check)        specification       measured           source
========================================  ==================  =================  ======================================
clk_core insertion delay, slow            at most 3.0 ns      2.968 ns           ``scripts/clock_tree.tcl``
clk_core skew, slow                       at most 0.6 ns      0.756 ns (miss)    ``scripts/clock_tree.tcl``
clk_out insertion delay and skew, slow    3.0 and 0.6 ns      0.914, 0.092 ns    ``scripts/clock_tree.tcl``
macro clock lead over nearby registers    at most 0.2 ns      0.111 ns           ``scripts/clock_tree.tcl``
hold buffers in cell area                 under 8%            4.71%              ``scripts/hold_buffers.tcl``
utilization after routing                 under 65%           63.63%             ``scripts/utilization.tcl``
IR drop VDD, VSS                          3%                  0.33%, 0.21%       sign-off ir
static power at the workload              ..                  69.0 mW            sign-off power
DRC, LVS, router, antennas                none                0, clean           sign-off
nets over 0.8 ns, slow                    ..                  201                ``scripts/stepping_b_counts.tcl``
hold endpoints under 60 ps, fast          ..                  13 (7 macro pins)  ``scripts/stepping_b_counts.tcl``
========================================  ==================  =================  ======================================

Diagnosis and fixes
-------------------

The setup miss is the row lane's fifth phase, where the one-error locator was formed from ``even_s1`` and the subset syndromes and then passed through the column table in the same cycle. The ECO round had met it against nominal extraction (+0.148 ns), but sign-off reads the slow corner with 1.12 times the capacitance, and a second ECO against scaled parasitics came out worse (-0.161 ns), so it was dropped. Commit e3fd1b4 registers the four candidate locators in phase 3, which takes the subset sum out of that path.

The shift-mode miss came from the reset pins. ``shift.sdc`` gave them the 40% port budget of shift and also kept the 7.0 ns bound of a crossing into the ``clk_out`` reset synchronizer, and the two cannot hold together. ``shift.sdc`` now holds both resets released while the chains shift, as the scan-shift check already assumes. A timing-only run on the same layout (``build/signoff/route-shift``) then passed shift setup, sdc, exceptions, constrained and clocks.

The slew misses are on long nets that the ECO repaired against nominal extraction. The gate-level and RTL checks fail because the layout is older than two RTL commits: 0e24b41, which makes test access wait for a header accepted as ``bist_en`` rises (the bench's race sweep fails on the old netlists), and e3fd1b4 above.

The DRC logs held 1,035 Metal2 spacing and 4 n-well spacing markers on the seam where ``ef0`` and ``ef1`` abutted, inside the macros' black boxes, which sign-off does not count. The floorplan now leaves 4 um between them.

The clock skew of 0.756 ns at the slow corner, against 0.6 ns, was seen only with extracted wires (0.570 ns with the placement estimate). It needs work on the tree and is not yet fixed.

Not run: gate-level simulation with delays, IR drop with a chip-level grid above the feed points, and the stepping B ECO.
