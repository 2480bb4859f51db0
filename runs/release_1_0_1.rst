Release 1.0.1
=============

Release 1.0.1 adds a bench check of the frame schedule, timing models whose input checks follow the edge at the pin, a read-back of the views into chip-level timing, and a gate-level simulation of the routed layouts with their delays. The first gate-level runs with delays, on the release 1.0 layouts, found the output register taking a changing FIFO slot, so the RTL changed (f2f40b2, DR-25) and both steppings were rebuilt. The rebuild's first sign-off found one Metal1 spacing marker, and the flow now keeps Metal1 clear around the macros (DR-26). Both rebuilt steppings, built at commit 4f8fcb5, end in SIGNOFF PASS in their ``--record`` runs and in their release runs.

The runs below were made in two clean clones of main, each with ``build/`` linked to a cache folder of its own and the locked limits beside it. The clone of release 1.0 was brought forward to each commit named below without any stage input changing, and a new clone was made for the rebuild. That clone was brought forward from f2f40b2 to 4f8fcb5, and each step reran only the stages whose inputs changed.

Mutants
-------

The release 1.0 runs left seven survivors in the sign-off mutant draw, one in the whole draw and six in control logic. Each was traced through the RTL and the specification, and the review table (``doc/design_review.rst``, DR-18 to DR-24) gives the reasoning for each.

Mutant 110 inverts ``last_sweep && !next_loaded`` where ``frame_control`` loads the next frame's locator. The next frame then never has its locator loaded during this frame's last sweep, its sweep 1 starts from idle, and each frame of run ``workload`` takes 591 cycles instead of 585. Decoding stays correct, but the specification's frame schedule requires the next sweep 1 to follow without a gap. At the ports every write-back stalls ``in_ready`` for one cycle on a stream at full rate, every four cycles during a sweep, and a joined sweep moves the next stall by one cycle. A scratch trace of ``in_ready`` in run ``workload`` gave these spacings::

  design      4 cycles: 944, 5 cycles: 14, 328 cycles: 14
  mutant 110  4 cycles: 944, 11 cycles: 14, 328 cycles: 14

Run ``workload`` now fails on any stall spacing from 6 to 47 cycles (a row solve takes at least 48), and on fewer joined sweeps than half its frames. On the design it prints ``schedule: 973 write-back stalls, 14 sweeps joined to the one before`` in the bench and in every gate-level run of sign-off. The check was seen to fail on mutant 110 (``write-back stalls 11 cycles apart, a gap between sweeps``), and sign-off's mutant run now lists 110 as caught by ``test=workload``.

The other six change nothing that the specification defines. Mutant 22 marks a frame arrived one cycle early, and its last arrival write still reaches the macro seven edges before the frame's first flag read can. Mutant 91 lets a launched port B write of ``fs6`` finish during a core reset, when the macros' contents are unspecified. Mutants 98 and 99 drop the header's clear of two status fields that the frame's last sweep always writes before the status word is latched. Mutant 105 adds reads of ``fs7`` whose data no output takes. Mutant 107 drops a queue-empty term that is always true by the time the locator has settled. A scratch Verilator build of the RTL with two added probes, not kept, ran all twelve bench runs and found the queue empty at every one of the 348 sweep starts, and the record and status writes of the slot made before each of the 190 status words of decoded frames.

==========================  =========================  =========================
mutant draw                 release 1.0                release 1.0.1
==========================  =========================  =========================
all modules (bar 85%)       29 of 30, 96.7%            29 of 30, 96.7%
control logic (bar 70%)     14 of 20, 70%              15 of 20, 75%
survivors                   22, 91, 98, 99, 105,       22, 91, 98, 99, 105, 107,
                            107, 110                   each answered in DR-19 to DR-23
==========================  =========================  =========================

The trace also showed that the frames of run ``dr2``, with 65 correction writes in the row solve, take 615 cycles each when they arrive at full rate, against the 592 that the frame schedule gave as the total at four lanes. That figure came from a scratch run of the bench with 12 such frames from ``dr2_frame`` of ``model/make_cases.py`` as the workload case, not kept. It is inside the 640-cycle slot, and the specification now states it (DR-24).

Sign-off of the bench change on the release 1.0 layouts
-------------------------------------------------------

Both release runs were made at commit 19d93d1, with the new bench, on the layouts of release 1.0::

  signoff run signoff/delavan.toml --release --out build/signoff/delavan_release_1_0_1 -j 5
  PASS  bench        16 of 16 items passed, 35 s
  PASS  gatesim      24 of 24 items passed, 705 s
  PASS  mutants      2 of 2 items passed, 955 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS delavan: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/delavan_b.toml --release --out build/signoff/delavan_b_release_1_0_1 -j 4
  PASS  frozen       5 of 5 items passed, 389 s
  PASS  mutants      2 of 2 items passed, 1174 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS delavan_b: 31 passed; not applicable: rebuilt, levels, faults

Each took about 20 minutes, side by side. Both report ``release`` true with nothing open or not run. The drc check again left out the kit's extra rules, as at every release of over 10,000 cells, and those rules last ran clean in the ``make signoff`` runs of release 1.0 on the same GDS files.

==========================================  ====================  ====================
figure                                      stepping A            stepping B
==========================================  ====================  ====================
setup, func, slow                           +0.172 ns             +0.126 ns
hold, worse corner and mode                 +0.052 ns             +0.056 ns
power at the workload                       72.09 mW              72.15 mW
IR drop, worse rail                         0.494%                0.493%
frame cycles, run ``workload``              585                   585
touched instances, sign-off count           ..                    990 of 1,681
==========================================  ====================  ====================

Every figure equals release 1.0's. These runs judge the bench change alone, since the RTL changed after them.

Views and read-back on the release 1.0 layouts
----------------------------------------------

``flow/scripts/views.tcl`` now writes each input check as a table over the transition at the pin, with the block's derate, in place of the scalar for a sharp edge (``readback.rst``). In the release clone at commit 3f02bf7, ``make -j2 views views-b THREADS=4`` wrote both steppings' views in 6 minutes, and ``make readback readback-b readback-negative`` passed in 1 minute 40 seconds::

  pins  174 signal pins (8 buses, 18 single pins) and the supplies VDD, VSS agree in the LEF, the netlist and 2 Liberty views
  PASS readback: every port within 20 ps at slow, fast
  pins  174 signal pins (8 buses, 18 single pins) and the supplies VDD, VSS agree in the LEF, the netlist and 2 Liberty views
  PASS readback: every port within 20 ps at slow, fast
  FAIL readback: fast: 337 checks beyond 20 ps, in_first setup: +3.8735 black box, +3.3796 flat; ...
  readback failed the slow view at the fast corner, as it must

The Liberty views and both read-back reports came out identical to those of the working build that ``readback.rst`` records. The largest gap of one bit is 3.4 ps at slow and 1.3 ps at fast, in both steppings, against the 20 ps tolerance. The LEF, netlist, SDC and GDS views are unchanged in content from release 1.0.

Gate-level simulation with delays
---------------------------------

``make gatesim-sdf`` and ``make gatesim-sdf-b`` ran 36 runs on the release 1.0 layouts, nine at each corner of each stepping, and ``gatesim_sdf.rst`` records them. No functional run passed. The scan shift passed in all four runs. The findings were these.

- The output register loaded the FIFO slot at the read pointer on every ``clk_out`` edge, also while the core was writing it, and missed setup by up to 106 ps at the slow corner. The RTL now loads it only from an available slot (f2f40b2), and the bench fails when ``out_data`` changes while ``out_valid`` is low. That check failed on the old RTL in runs ``workload``, ``backpressure`` and ``out_reset``.
- Registers without reset missed setup by up to 101 ps at the first edge after an asynchronous core-reset assertion, at the slow corner. The interface allows the assertion at any time, and these registers are loaded again before any use. The finding stays listed.
- The bench sampled ``bist_rdata`` half a period after the clock pin, earlier than the port budget allows, and read the previous word on the upper bits at the slow corner. The bench now moves its own edges behind the pins by the mean clock arrival (``+core_lead_ns``, ``+out_lead_ns``), which the driver reads from the views' latency reports.
- Registers that load storage without reset every cycle, such as ``erasure_store.arrival_write_*``, go back to X, and ``out_data`` and ``scan_out`` are X until first written. The causes were traced in the RTL, and none reaches a port while its valid is high. These stay listed as failures.

On the rebuilt stepping A at ba0ad7a, ``make gatesim-sdf GATESIM_SDF_RUNS="workload config out_reset"`` ran six runs with the clock leads, in 12 minutes. Every one ended in ``BENCH PASS`` with no timing-check violation, so the output register no longer misses setup. Each still reports unknown values at registers, first ``erasure_store.arrival_write_mask[2]`` at 2091.7 ns (slow), from the same uninitialized storage as before, so each counts as FAIL under the rule::

  FAIL A slow workload: simulated 43273 ns, 581 s, violations 0, unknowns 3755; ...
  FAIL A fast workload: simulated 43266 ns, 576 s, violations 0, unknowns 3751; ...
  FAIL A slow config: simulated 31368 ns, 402 s, violations 0, unknowns 1452; ...
  FAIL A fast config: simulated 31368 ns, 406 s, violations 0, unknowns 1449; ...
  FAIL A slow out_reset: simulated 52122 ns, 718 s, violations 0, unknowns 3199; ...
  FAIL A fast out_reset: simulated 52115 ns, 708 s, violations 0, unknowns 3199; ...

The SDF of the rebuilt layout holds a check on a data pin without an edge (``SETUP SCE (posedge CLK)``), which the reader first refused. It now takes such a check for both edges (e201793).

Rebuild
-------

A clean clone at f2f40b2 ran ``make gds-b THREADS=8``. Stepping A's sign-off then failed ``electrical`` on five pins of the ``scan_en`` fanout tree at 1.526 ns against 1.2 ns at the slow corner. Both modes hold ``scan_en`` by case analysis, so the ECO's ``repair_design`` skipped the net while sign-off still reads its slew. ``flow/scripts/eco.tcl`` now lifts the case analysis around ``repair_design`` (ba0ad7a), as the placement repair already did. Stepping A's ECO was run again from the routed database, and its rounds ended with no slew violation::

  round on 5_4_eco_round2.odb: setup 0.024 ns, hold 0.065 ns, 0 slew, 0 capacitance and 1 fanout violations
  round on 5_4_eco_round3.odb: setup 0.031 ns, hold 0.065 ns, 0 slew, 0 capacitance and 1 fanout violations

Sign-off of the rebuilt steppings at ba0ad7a failed on one marker of the kit's deck in each::

  signoff run signoff/delavan.toml --record --out build/signoff/delavan -j 6
  PASS  electrical   19 of 19 items passed, 180 s
  PASS  slack        36 of 36 items passed, 183 s
  FAIL  drc          3 of 4 items passed, 1758 s
        fail rule/M1.e: 1 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (1257.37, 516.77) in delavan
  SIGNOFF FAIL delavan (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

  signoff run signoff/delavan_b.toml --out build/signoff/delavan_b -j 5
  FAIL  drc          3 of 4 items passed, 1659 s
        fail rule/M1.e: 1 of '5.16. M1.e ...' at (1258.93, 516.77) in delavan
  FAIL  record       17 of 18 items passed, 0 s
        fail setup_slack_ns: 0.29104, recorded as 0.12568 (within 0.143)
  SIGNOFF FAIL delavan_b (not signed off): 29 passed; failed: drc, record; not applicable: rebuilt, levels, faults

The marker is an edge pair on Metal1 at y = 516.68 and 516.86 um, from x = 1,243.25 to 1,271.49 um, 0.18 um apart over 28 um. The router reported no violation, so the deck's wide-line spacing rule sees a pair that the router's rules allow. The net on it was not identified in this session. Stepping B inherits the wire from stepping A. Stepping B's record failure is its new setup figure, which was not recorded because the layout is not signed off. Nothing else failed. The ``--record`` run of stepping A wrote the new figures only in the clone, and ``runs/signoff.csv`` of main still holds release 1.0's.

===========================================  ====================  ====================  ====================  ====================
figure                                       release 1.0, A        rebuild, A            release 1.0, B        rebuild, B
===========================================  ====================  ====================  ====================  ====================
cells after synthesis                        36,573                36,587                36,573                36,587
placed instances                             56,056                56,151                56,582                56,592
setup, worse mode, slow                      +0.172 ns             +0.024 ns             +0.126 ns             +0.291 ns
hold, worse corner and mode                  +0.052 ns             +0.062 ns             +0.056 ns             +0.041 ns
power at the workload                        72.09 mW              71.79 mW              72.15 mW              71.88 mW
IR drop, worse rail                          0.494%                0.507%                0.493%                0.506%
touched instances, sign-off count            ..                    ..                    990 of 1,681          997 of 1,684
mutants, all and control                     96.7%, 75%            96.7%, 75%            96.7%, 75%            96.7%, 75%
===========================================  ====================  ====================  ====================  ====================

The rebuilt stepping A at ba0ad7a had 24 ps of setup slack against release 1.0's 172 ps, and stepping B's ECO took it to 291 ps. Neither layout was kept: the fixes below changed the routing of both.

The Metal1 marker
~~~~~~~~~~~~~~~~~

A scratch read of stepping A's ``6_final.odb`` and its GDS at ba0ad7a, not kept, found the pair: a Metal1 signal wire 0.16 um wide from x = 1,231.6 to 1,271.4 um at y = 516.52 to 516.68 um, and the wide Metal1 that the kit's 256x32 macro ``ef1`` draws along its lower edge, from y = 516.86 um. The macro's abstract blocks Metal1 over its whole outline, and the router keeps only the minimum spacing of 0.18 um from an obstruction, while M1.e asks 0.22 um beside a line wider than 0.3 um over a parallel run of 1 um. Global routing now puts a Metal1 obstruction 0.42 um wide around each macro (``flow/scripts/global_route.tcl``, 95f6f1a, DR-26), so a Metal1 wire keeps at least 0.60 um from a macro edge. The GDS writer drops the obstructions (``No mapping for layer 'Metal1', purpose 'BLK'``). A scratch scan of the routed DEFs, not kept, counted the Metal1 segments within 0.60 um of a macro: 21 in the layout at ba0ad7a (the marked one at 0.18 um, the others at 0.29 um) and none after the change.

The ECO of stepping A
~~~~~~~~~~~~~~~~~~~~~

With the band, stepping A's detailed route again ended with no violation, and its sign-off at 95f6f1a passed every check but ``electrical``: one pin, ``_56880_/A``, at 1.262 ns against 1.2 ns, on a 440 um wire from ``test_mask[20]`` that runs round the erasure-flag macros (0.362 pF). The ECO's ``repair_design`` judges a net's wire by its own estimate and had passed it in every round. Three changes followed, each from what the ECO's log showed:

- ``flow/scripts/eco.tcl`` buffers each load pin that the extraction still puts over the slew limit after ``repair_design``, with an sg13g2_buf_4 beside its driver (4f371ea). Done in every round, this buffered nine nets in the first round and took setup to -0.097 ns two rounds later, since the later rounds' repairs are judged with wire-load estimates on the nets that they change. It now runs only in two last rounds, after four rounds without it (``flow/scripts/eco.sh``, cc27f9e).
- The later rounds had also swapped pins, and the ECO routed again only the nets of cells whose master, place or orientation changed, so a swapped pin kept its old wire. Both ECOs now compare each cell's nets too (916744f and 05df803), and stepping B routes again only the nets of the pins that changed (4f8fcb5), so that a register whose input gets a buffer keeps its clock wire.

The ECO log at 4f8fcb5::

  round on 5_2_route.odb: setup -0.220 ns, hold 0.071 ns, 135 slew, 0 capacitance and 4 fanout violations
  round on 5_4_eco_round1.odb: setup -0.027 ns, hold 0.072 ns, 17 slew, 0 capacitance and 4 fanout violations
  round on 5_4_eco_round2.odb: setup 0.005 ns, hold 0.072 ns, 7 slew, 0 capacitance and 0 fanout violations
  round on 5_4_eco_round3.odb: setup 0.064 ns, hold 0.072 ns, 1 slew, 0 capacitance and 0 fanout violations
  round on 5_4_eco_round4.odb: setup 0.064 ns, hold 0.072 ns, 1 slew, 0 capacitance and 0 fanout violations
  net _01421_: buffer sg13g2_buf_4 beside test_mask[20]$_DFFE_PN1P_/Q for 1 load pins over the slew limit
  round on 5_4_eco_round5.odb: setup 0.064 ns, hold 0.072 ns, 0 slew, 0 capacitance and 0 fanout violations
  round clean

Stepping B's ECO on that layout touched 911 of 56,173 cells (1.62%): 493 added, 418 resized, none moved or removed. Its own rounds ended clean in both modes, with setup at 0.247 ns and hold at 0.052 ns. ``make gds-b THREADS=8`` took 19 minutes for stepping A's ECO and 27 for stepping B's.

Sign-off of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~

In the rebuild clone at 4f8fcb5, each stepping ran sign-off with ``--record`` and then the release run::

  signoff run signoff/delavan.toml --record --out build/signoff/delavan -j 7
  SIGNOFF PASS delavan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run signoff/delavan_b.toml --record --out build/signoff/delavan_b -j 6
  SIGNOFF PASS delavan_b: 30 passed; not applicable: rebuilt, levels, faults, record

  signoff run signoff/delavan.toml --release --out build/signoff/delavan_release -j 4
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS delavan: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/delavan_b.toml --release --out build/signoff/delavan_b_release -j 5
  PASS  frozen       5 of 5 items passed, 231 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS delavan_b: 31 passed; not applicable: rebuilt, levels, faults

``runs/signoff.csv`` holds the figures of the two ``--record`` runs. ``drc`` ran the kit's 862 rules on each GDS with no marker, and left out the kit's extra rules, as at every release. Both release runs report ``release`` true with nothing open or not run.

===========================================  ====================  ====================  ====================  ====================
figure                                       release 1.0, A        release 1.0.1, A      release 1.0, B        release 1.0.1, B
===========================================  ====================  ====================  ====================  ====================
cells after synthesis                        36,573                36,587                36,573                36,587
placed instances                             56,056                56,163                56,582                56,656
setup, worse mode, slow                      +0.172 ns             +0.064 ns             +0.126 ns             +0.247 ns
hold, worse corner and mode                  +0.052 ns             +0.071 ns             +0.056 ns             +0.052 ns
worst transition, slow                       1.138 ns              1.115 ns              0.718 ns              0.724 ns
power at the workload                        72.09 mW              71.80 mW              72.15 mW              71.87 mW
IR drop, VDD and VSS                         0.354%, 0.494%        0.353%, 0.481%        0.353%, 0.493%        0.353%, 0.481%
touched instances, sign-off count            ..                    ..                    990 of 1,681          1,009 of 1,681
mutants, all and control                     96.7%, 75%            96.7%, 75%            96.7%, 75%            96.7%, 75%
===========================================  ====================  ====================  ====================  ====================

The setup path of stepping A runs from ``row_solver.lanes[0].row_lane.locator_cube[24]`` to ``zero_set[4]`` through 16 cells. Stepping B's ECO, with its own margins, leaves it with 247 ps.

Own checks, views and read-back of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks checks-b`` passed every own check on both rebuilt steppings: unknown-value propagation, the shift of all eight chains at 40 ns with none of 1,000 shifted bits wrong, the clock trees, the hold buffers, the utilization and stepping B's counts.

=========================================  ============================  ============================
own check                                  stepping A                    stepping B
=========================================  ============================  ============================
insertion delay, clk_core / clk_out, slow  2.771 ns / 1.092 ns           2.788 ns / 1.056 ns
skew, clk_core / clk_out, slow             0.502 ns / 0.144 ns           0.516 ns / 0.109 ns
macro clock lead, slow                     0.036 ns                      0.044 ns
hold buffers, share of cell area           3.35%                         3.33%
utilization at the floorplan, routed       51.97%, 63.23%                63.53% routed
stepping B counts (limit 544)              189 nets, 0 hold endpoints    ..
=========================================  ============================  ============================

``make views`` and ``make views-b`` wrote both steppings' views from the rebuilt databases, one corner a session. ``make readback readback-b readback-negative`` then passed::

  PASS readback: every port within 20 ps at slow, fast
  PASS readback: every port within 20 ps at slow, fast
  FAIL readback: fast: 337 checks beyond 20 ps, in_first setup: +3.8435 black box, +3.3293 flat; ...
  readback failed the slow view at the fast corner, as it must

The largest gap of one bit is 3.6 ps at slow and 1.5 ps at fast in stepping A, and 3.7 ps at slow in stepping B, against the 20 ps tolerance.

Gate-level runs with delays on the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gatesim-sdf`` and ``make gatesim-sdf-b`` ran all nine runs at both corners on the rebuilt steppings, now with ``backpressure`` and ``bist`` going on to the bench's verdict (6229f18). ``gatesim_sdf.rst`` records them under Release 1.0.1. In short:

- Every run reached the bench's verdict, and it was ``BENCH PASS`` in 30 of the 32 functional runs. The slow ``bist`` runs now pass with the clock leads, and no ``out_data`` setup miss is left (DR-25).
- The scan shift passed in all four runs.
- Every functional run still counts as FAIL, under the rule, for unknown values from registers that load storage without reset.
- Timing-check violations came only within 4 ns after core-reset assertions, in the slow ``core_reset`` and ``bist`` runs: setup at registers without reset, and setup and hold at the memories' enables.
- Both steppings' fast ``core_reset`` runs fail the bench's ``out_data`` check once, during the first core reset. The RTL loads ``out_data`` at the edge where the link drops (DR-27). That is open, and its fix and a rebuild are left to the next release.

Not run
-------

- DRC inside the kit's SRAMs, which sign-off reads as black boxes, and the kit's density rules, since the block has no fill.
- The read-back at the typical corner, and any read-back of shift mode, for which the integration notes give no model.
- Gate-level runs with delays at the typical corner, and of ``linerate``, ``limits``, ``heavy`` and ``solve``, and the frames cut from each case.
- ``make release`` as one command: its steps were run one by one, as listed above, since its ``signoff`` step repeats both sign-off runs.
