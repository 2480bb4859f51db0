Release 1.0
===========

Release 1.0 was built in a clean clone of main with ``build/`` linked to an empty folder, at ``THREADS=8`` on 15 cores. The layout stages of both steppings (``make gds-b``) ran first, from commit 6d5bc8e, in 62 minutes. The clone was then brought forward to commit 1cbf5ff, whose changes touch no stage input, so ``make -j2 release THREADS=8`` found every stage up to date and ran ``make signoff``, both steppings' views and the release runs. Both layouts came out identical to the committed pictures, and stepping B's ECO summary matched ``stepping_b.rst`` line for line.

Verdicts
--------

``make signoff`` ran the two sign-off runs and the project's own checks in 63 minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS delavan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  PASS  goals        4 of 4 items passed, 0 s
  FAIL  record       16 of 17 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): touched_instances
  SIGNOFF FAIL delavan_b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The clone had no locked limits beside it, so the first run's ``lock`` check compared nothing. Stepping B failed only because its new goal on touched instances is a main figure that ``runs/signoff.csv`` did not hold yet. The figure (990) was written with ``signoff run signoff/delavan_b.toml --only frozen,goals --record`` and committed as 7187449, and the locked limits were linked beside the clone. Every check of ``make checks`` and ``make checks-b`` exited 0, with the figures of the third full pass and of stepping B. ``make release`` stopped at the failed sign-off, so the two release runs were started by hand at commit 7187449, side by side, with the commands of its targets::

  signoff run signoff/delavan.toml --release --out build/signoff/delavan_release -j 7
  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 597 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS delavan: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/delavan_b.toml --release --out build/signoff/delavan_b_release -j 7
  PASS  frozen       5 of 5 items passed, 251 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS delavan_b: 31 passed; not applicable: rebuilt, levels, faults

Both runs report ``release`` true and nothing open or not run. With ``--release`` the drc check leaves out the kit's extra rules on a block of over 10,000 cells. Those rules ran in the two ``make signoff`` runs on the same GDS files and found nothing.

The whole release was then run again as one command, ``make -j2 release THREADS=8``, in the same clone brought forward to commit 10e47e7 with the locked limits beside it. It ran in 81 minutes and every step passed, with the stages up to date::

  SIGNOFF PASS delavan: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS delavan_b: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS delavan: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS delavan_b: 31 passed; not applicable: rebuilt, levels, faults

The first two lines are ``make signoff`` (lock and record passing in both, the kit's extra DRC rules clean), and the last two the release runs. The own checks of both steppings exited 0 again, and the figures below are equal in all the runs.

Figures
-------

=========================================  ====================  ====================  ====================  ====================
figure                                     third full pass       release, A            stepping B            release, B
=========================================  ====================  ====================  ====================  ====================
setup, func, slow                          +0.172 ns             +0.172 ns             +0.126 ns             +0.126 ns
hold, worse corner and mode                +0.052 ns             +0.052 ns             +0.056 ns             +0.056 ns
power at the workload                      72.09 mW              72.09 mW              72.15 mW              72.15 mW
IR drop, VDD and VSS                       0.354%, 0.494%        0.354%, 0.494%        0.353%, 0.493%        0.353%, 0.493%
touched instances, sign-off count          ..                    ..                    ..                    990 of 1,681
hold buffers in cell area (own check)      3.33%                 3.33%                 3.31%                 3.31%
=========================================  ====================  ====================  ====================  ====================

The sign-off feed points are now written by ``scripts/power_sources.py``, which gave the easternmost ``VSS`` strap (x = 1,932.56 um) the 12 points that the typed lists had missed since the trial floorplan. The worst ``VSS`` drop did not move (5.92 mV). It lies on the rail at y = 506.52 um along the bottom of ``ef1``'s halo, whose last via stack is at x = 1,212.56 um, so the rail is fed from about 730 um away and none of the new points reach it. The worst ``VDD`` drop is of the same kind, on the rail along the top of ``fs4``'s halo. Both stay under half of the block's 1% share. Via stacks on those rails would need a change of the power grid, and so a new layout, and were left for a later release.

Timing models
-------------

The timing models are now written without the test environment's ``set_driving_cell`` and ``set_load``. On the same database, the previous script's models and the new ones differ by the clock pin's sg13g2_buf_4, which ``write_timing_model`` had folded into every arc. Output arcs are indexed by load, so the folded load changed nothing. Stepping A's views, in ns:

===================================================  ==============  ==============  ==============  ==============
arc                                                  slow, before    slow, after     fast, before    fast, after
===================================================  ==============  ==============  ==============  ==============
``in_data[0]`` setup to ``clk_core``, rising data    -1.222          -1.036          -0.498          -0.442
``in_data[0]`` hold to ``clk_core``, rising data     1.300           1.114           0.527           0.472
``clk_out`` to ``out_data[0]`` rising, 1 fF load     1.760           1.607           0.705           0.661
===================================================  ==============  ==============  ==============  ==============

The old models asked the chip for 0.19 ns more hold at the inputs at the slow corner, but also gave 0.15 ns more clock-to-output, so hold at a chip register fed from the block looked better than it is.

Views
-----

``make views`` and ``make views-b`` wrote the views below into ``build/delavan/views`` and ``build/delavan_b/views`` (sizes in bytes, stepping A and B).

=====================================  ==============  ==============
file                                   stepping A      stepping B
=====================================  ==============  ==============
``delavan.gds``                        65,887,050      66,455,040
``delavan.lef``                        38,064          38,064
``delavan.v``                          10,733,725      10,763,448
``delavan_slow.lib``                   135,767         135,767
``delavan_typ.lib``                    135,765         135,765
``delavan_fast.lib``                   135,767         135,767
``delavan_slow.spef``                  56,790,000      57,561,731
``delavan_typ.spef``                   56,789,999      57,561,730
``delavan_fast.spef``                  56,790,000      57,561,731
``delavan_func.sdc``                   75,308          75,308
``delavan_shift.sdc``                  75,681          75,681
=====================================  ==============  ==============

Each LEF carries 271 antenna statements over its 174 signal pins. The two abstracts differ only in the gate area of ``bist_wdata[26]``.

Not run
-------

Gate-level simulation with delays was not run. DRC inside the SRAMs was not run, because sign-off treats the kit's macros as black boxes, and the kit's density rules were not checked, because the block carries no fill. The timing views model the function mode only, and no view was read back into a chip-level timing run.
