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
