Runs
====

Every run that decided something has a record beside this table. Slack is in ns at the slow corner (setup) and at the worse of the slow and fast corners (hold), with 5% derates and the specification's uncertainty. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - trial placement
     - a540334
     - detailed placement, ideal clocks
     - +0.104
     - 0
     - -0.685 (not repaired)
     - 0 (trial global route)
     - not run
     - 593,167 after synthesis
     - ``trial_placement.rst``
   * - first full pass
     - 752b2c2 (RTL), b8cc58c (flow)
     - GDS and the whole sign-off run, both modes
     - -0.119
     - -0.460
     - +0.002 (shift, fast), +0.081 (func, fast)
     - 0
     - 0 (router and KLayout deck)
     - 868,561 routed
     - ``first_full_pass.rst``
   * - second full pass
     - e3fd1b4 (RTL), b8cc58c (flow)
     - GDS and the whole sign-off run with ``--record``, both modes
     - -0.154
     - -2.436
     - +0.071 (shift, fast)
     - 0
     - 0 (router and KLayout deck)
     - 879,383 routed
     - ``second_full_pass.rst``
   * - third full pass
     - a48a3c3 (RTL), 471528f (flow)
     - GDS and the whole sign-off run with ``--record``, both modes
     - +0.172
     - 0
     - +0.052 (func and shift, fast)
     - 0
     - 0 (router and KLayout deck)
     - 903,602 routed
     - ``third_full_pass.rst``
   * - stepping B
     - the ECO of this commit on the third full pass
     - ECO on the routed database, GDS and the whole sign-off run with ``--record``, both modes
     - +0.126
     - 0
     - +0.056 (60 ps uncertainty, fast)
     - 0
     - 0 (router and KLayout deck)
     - 911,340 routed
     - ``stepping_b.rst``
   * - release 1.0
     - 6d5bc8e (layout), 7187449 (sign-off)
     - both steppings from an empty build folder, ``make signoff``, the views of both, and ``signoff run --release`` on each
     - +0.172 (A), +0.126 (B)
     - 0
     - +0.052 (A), +0.056 (B)
     - 0
     - 0 (router and KLayout deck)
     - 903,602 (A), 911,340 (B) routed
     - ``release_1_0.rst``
   * - views read back
     - 3f02bf7
     - release 1.0 layouts, views of both steppings in chip-level timing against the flat block, slow and fast
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - ``readback.rst``
   * - release 1.0.1 rebuild
     - ba0ad7a (RTL f2f40b2)
     - both steppings rebuilt from a clean clone, whole sign-off run of each, not signed off
     - +0.024 (A), +0.291 (B)
     - 0
     - +0.062 (A), +0.041 (B)
     - 0
     - 1 M1.e marker in each (KLayout deck)
     - 904,466 (A), 911,490 (B) routed
     - ``release_1_0_1.rst``
   * - release 1.0.1
     - 4f8fcb5 (RTL f2f40b2)
     - the rebuild with Metal1 kept clear of the macros and the ECO fixes, ``signoff run --record`` and ``--release`` on each, own checks, views, read-back and gate-level runs with delays
     - +0.064 (A), +0.247 (B)
     - 0
     - +0.071 (A), +0.052 (B)
     - 0
     - 0 (router and KLayout deck)
     - 904,564 (A), 912,005 (B) routed
     - ``release_1_0_1.rst``, ``gatesim_sdf.rst``
   * - release 1.0.2
     - 454d82e (RTL f90187e)
     - release 1.0.1's stepping A rebuilt, the functional ECO of DR-27 on it, stepping B on the result, ``make release`` with ``--record`` and ``--release`` on each, own checks, views, read-back and gate-level runs with delays
     - +0.064 (A), +0.287 (B)
     - 0
     - +0.071 (A), +0.051 (B)
     - 0
     - 0 (router and KLayout deck)
     - 904,591 (A), 912,150 (B) routed
     - ``release_1_0_2.rst``, ``gatesim_sdf.rst``
   * - release 1.1, run 5
     - 3ba3c23 (RTL 5b02f1f), tree settings of 41254be
     - both steppings from synthesis with the repaired RTL, ``signoff run --record`` on each, own checks
     - +0.105 (A), +0.147 (B)
     - 0
     - +0.055 (A), +0.036 (B)
     - 0
     - 0 (router and KLayout deck)
     - 864,505 (A), 874,392 (B) routed
     - ``release_1_1_repairs.rst``
   * - release 1.1, run 6
     - 160bb13
     - both steppings from synthesis with the clock skew repair after routing, ``signoff run --record`` on each, own checks
     - +0.184 (A), +0.134 (B)
     - 0
     - +0.070 (A), +0.047 (B)
     - 0
     - 0 (router and KLayout deck)
     - 864,435 (A), 874,479 (B) routed
     - ``clock_skew.rst``

RTL freeze
----------

The RTL is frozen at commit e3fd1b4. It holds the changes that the first full pass called for: the two-stage bit count in the column decoder (752b2c2), the test-access grant that waits for a header in flight (0e24b41, found by the bench) and the registered one-error locators of the row lane (e3fd1b4, from the sign-off setup miss). Later RTL changes need a reason from a report, a review or a failing test, recorded with the change.

Commit 5b02f1f repairs three faults found against the interface document, each with a bench test that failed before it (``release_1_1_repairs.rst``): the output link's handshake after a short ``rst_out_n`` pulse, ``in_ready`` for a frame's last data beat after a stall or a source pause, and the mask read's return. Release 1.1's clock-gating enables (3f6764f, 1e4a1a5) are recorded in ``release_1_1.rst``.

Three changes followed the freeze before release 1.1. Commit f90187e loads ``out_data`` only while the output link holds and clears the markers while it is down, because the gate-level runs with delays showed ``out_data`` changing at the edge where a core reset drops the link (DR-27). It reached the layout as a functional ECO on release 1.0.1's stepping A (``release_1_0_2.rst``). Commit f2f40b2 loads the output register only from a written FIFO slot, because the gate-level runs with delays showed it taking a slot that the core was writing (``gatesim_sdf.rst``, DR-25). Commit a48a3c3 gives the row lane a column table for each error in phase 5 and registers the zero-match target a phase ahead, because the second pass's setup report showed the timer joining phase 4's multiplier to phase 5's capture through the one shared table (``second_full_pass.rst``).

``signoff.csv`` is written by ``signoff run --record`` and holds the main figures of both steppings of run 6 (``delavan`` and ``delavan_b``), which the sign-off check ``record`` compares with later runs. Release 1.0.2's are kept in ``signoff_1_0_2.csv``, and the figures of releases 1.0 and 1.0.1 are in their records.
