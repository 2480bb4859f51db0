Release 1.0.2
=============

Release 1.0.2 takes the fix of DR-27 into release 1.0.1's signed-off stepping A as a functional ECO, and redoes stepping B on the result. Release 1.0.1's placement, clock tree and closure stay. The output unit now loads ``out_data`` only while the link holds, and clears ``out_first`` and ``out_last`` while it is down. Three gates carry the change into the routed netlist.

The runs below were made in two clones of main, each with ``build/`` linked to an empty cache folder at the start. The working clone was made at 905f1fe and brought forward to each commit named below, and each step reran only the stages whose inputs changed. The release clone was made at the release commit and ran ``make release`` once.

The fix and the bench case
--------------------------

``rtl/output_unit.sv`` takes ``link_ok`` into the FIFO's load enable (``load = take & available & link_ok``), which the beat register and the read pointers share, and clears both markers while ``link_ok`` is low (f90187e). Each register behind an output port was read in the RTL for a load that ignores the link or reset state, and the review table gives what each does at both resets. None other was found.

The RTL bench had missed DR-27 for two reasons. Its hold check compared only two steps that both had ``out_valid`` low, so the edge where ``out_valid`` falls was never judged, and at its two core resets the FIFO was empty at the edge where the link drops. The bench now judges that edge, checks that both markers are low while ``out_valid`` is low, and places three link drops in run ``core_reset`` (dbe739e). Each drop fills the FIFO by holding ``out_ready`` low, asserts ``rst_core_n`` in a computed window of the ``clk_out`` period, and raises ``out_ready`` for the third ``clk_out`` edge after the assertion only, where the synchronized reset drops ``link_ok``. The case grew from 10 frames to 22, and its first 10 frames are unchanged. The expected outputs come from the model.

On release 1.0.1's output unit (``eco/functional/rtl_1_0_1/output_unit.sv`` in place of the fixed file, with a scratch configuration that is not kept), ``signoff run --only design,bench`` failed in ``core_reset`` alone, at each placed drop::

  note: 36138.520 ns: link drop 1 placed 1.150 ns after clk_out edge 4518, out_valid to fall at edge 4521
  error: 36165.370 ns: out_data changed while out_valid is low: 04164bb8 to 29ba2599
  note: 50365.384 ns: link drop 2 placed 4.014 ns after clk_out edge 6296, out_valid to fall at edge 6299
  error: 50389.370 ns: out_data changed while out_valid is low: 4a781d2c to 1740ca9a
  note: 65463.572 ns: link drop 3 placed 6.202 ns after clk_out edge 8183, out_valid to fall at edge 8186
  error: 65485.370 ns: out_data changed while out_valid is low: 00005e74 to 180600de
  error: 65485.370 ns: out_first 0 out_last 1 while out_valid is low
  BENCH FAIL 4 errors

On the fixed RTL all twelve runs pass, and ``core_reset`` ends::

  note: 65463.572 ns: link drop 3 placed 6.202 ns after clk_out edge 8183, out_valid to fall at edge 8186
  frames: 22 accepted, 8 checked, 14 dropped; longest input stall 339 cycles
  BENCH PASS

A scratch Verilator build of the bench, not kept, ran ``core_reset`` over 25 pairs of clock leads from 0 to 5 ns: the old output unit failed at the three drops under each pair, and the fix passed under each.

The weakness that release 1.0.1 listed was the bench's own. With the leads 2 ns or more apart, an assertion could fall between a ``clk_out`` sample and the next output step, and that step read the last reset's edge count, saturated at 1000. The bench now clears the count when it asserts the reset (e21067e, DR-28), and ``core_reset`` passes at all 49 pairs of leads from 0 to 3 ns in the scratch build. The design was right: ``out_valid`` falls at the third edge after the assertion.

The start: release 1.0.1 rebuilt
--------------------------------

The layout of release 1.0.1 is built from its own RTL. ``eco/functional/rtl_1_0_1`` holds release 1.0.1's copy of each file that the ECO changes, which is ``output_unit.sv`` alone, and synthesis reads it in place of the file in ``rtl/``. ``make gds-1-0-1`` runs the flow of release 1.0.1 to stepping A's closure and writes the layout to ``build/delavan_1_0_1``. In the working clone it came out as release 1.0.1's layout. Its own closure ended as ``release_1_0_1.rst`` records, with setup at 0.064 ns after five rounds, and a sign-off run of the timing and layout groups against ``runs/signoff.csv`` of release 1.0.1 passed ``record``::

  signoff run signoff/delavan.toml --only timing,layout,record -D layout=build/delavan_1_0_1 --out build/signoff/delavan_1_0_1 -j 6
  PASS  record       13 of 13 items passed, 0 s
  SIGNOFF PARTIAL delavan (not signed off): 16 passed; not run: ...

=========================  ====================  ====================
figure                     release 1.0.1         rebuilt start
=========================  ====================  ====================
cells after synthesis      36,587                36,587
placed instances           56,163                56,163
cell area                  904,564 um2           904,564 um2
setup, slow                +0.064 ns             +0.064 ns
hold, fast                 +0.071 ns             +0.071 ns
worst slew                 1.115 ns              1.115 ns
power at the workload      71.80 mW              71.80 mW
IR drop, worse rail        0.481%                0.481%
utilization, routed        63.23%                63.23%
=========================  ====================  ====================

The DEF holds 167,811 components and 53,855 nets. Release 1.0.1's DEF was not kept, so the DEF itself was not compared. The sha256 of the rebuilt DEF begins 3d4a8354cafec9ee.

The functional ECO
------------------

The estimate, written before the stage ran, was three cells and no move or resize. In the synthesized netlist the beat register's 32 bits hold through ``a21oi`` and ``nor2`` gates whose enable is one net, ``take & available``, buffered into two branches. One branch reaches only the beat register and the markers' logic, and the other the read pointers. A gate ahead of the first branch's trunk buffer gives the beat register and the markers ``link_ok`` at once. The markers then still hold while ``out_valid`` falls without a transfer, so each marker's next state gets a gate of its own that clears it while the link is down. ``link_ok`` is the inverted output of the existing ``nand2`` of ``core_alive`` and ``core_request_out``, so each new gate is an ``sg13g2_nor2b_1``.

``eco/functional/eco.tcl`` finds these nets from the netlist's structure and stops if the structure is not as described. It puts each gate into the nearest run of fill cells that leaves the placement padding free on both sides, fills the rest of the run again, and routes only the changed nets incrementally. ``eco/functional/eco.sh`` then extracts and runs the closure's repair round (``flow/scripts/eco.tcl``), which repairs only if the extraction calls for it. It did not::

  feco_beat_load placed at 1900.80 321.30 um, 3.12 um from its target, in place of 2 fill cells
  feco_out_first_clear placed at 1930.08 325.08 um, 2.21 um from its target, in place of 2 fill cells
  feco_out_last_clear placed at 1929.12 328.86 um, 10.09 um from its target, in place of 2 fill cells
  round on edit.odb: setup 0.064 ns, hold 0.072 ns, 0 slew, 0 capacitance and 0 fanout violations
  round clean
  functional eco: 3 cells added (feco_beat_load, feco_out_first_clear, feco_out_last_clear), none resized, moved or removed

Six fill cells gave way to nine smaller ones. Four nets were routed again (the enable's root ``_10713_``, the link's ``_06843_`` and the markers' next states ``_03501_`` and ``_04653_``) with the three new ones, and the router's check and the antenna check found nothing. The stage took 405 s at ``THREADS=8``.

The first try placed the gates against their neighbours. Stepping B's legalizer then stopped on them (``DPL-0011 Padding check failed (3)``), and the extraction read the node names of the net ``feco_beat_load`` as pins of the gate of that name (``STA-1652``). Sign-off's netlist reader refused the same pair of names. The stage now keeps the padding free and names the net ``feco_beat_enable`` (79d9fe0).

Stepping A's sign-off configuration describes the ECO. ``[frozen]`` compares the layout with ``build/delavan_1_0_1/6_final.odb`` and keeps ports, clock tree, placement, pins, pin order and outline. The three gates move no start cell, so no exception is listed, and sign-off failed an exception ``feco_*`` that matched no change. ``equiv`` compares the layout with the synthesis of the fixed RTL (``1_synth_fixed.v``) and ``rtl`` with the fixed RTL. The goal ``functional_eco_cells`` holds the cells added, resized and moved to 10, the estimate of three with seven more for any repair that the extraction might call for.

=========================  ====================  ====================
figure                     release 1.0.1         after the ECO
=========================  ====================  ====================
placed instances           56,163                56,166
cells added, resized,      ..                    3, 0, 0
moved
nets routed again          ..                    7
setup, func, slow          +0.064 ns             +0.064 ns
hold, worse corner         +0.071 ns             +0.071 ns
setup, shift, slow         +4.897 ns             +4.897 ns
worst slew, slow           1.115 ns              1.115 ns
power at the workload      71.80 mW              71.80 mW
IR drop, worse rail        0.481%                0.481%
=========================  ====================  ====================

The figures come from the sign-off runs of the working clone, the start's at 6f92d63 with the command above and the ECO's at 79d9fe0 (below). The ECO's summary (``build/delavan/reports/feco/eco_summary.txt``) gives the same slacks in both modes at both corners.

Stepping B
----------

Stepping B's ECO ran again on the new stepping A, with its frozen check against that database::

  func round 1: 733 of 56176 cells touched since stepping A (1.30%, limit 1685): 342 added, 391 resized, 0 moved, 0 removed
  func round on 5_eco_round3_func.odb: setup 0.287 ns, hold 0.051 ns, 0 slew, 0 capacitance and 0 fanout violations
  final: 918 of 56176 cells touched since stepping A (1.63%, limit 1685): 496 added, 422 resized, 0 moved, 0 removed

==================================  ====================  ====================
figure, stepping B's constraints    before                after
==================================  ====================  ====================
setup, func, slow                   +0.064 ns             +0.287 ns
hold, func, fast                    +0.051 ns             +0.051 ns
pins over 0.8 ns, slow              906                   0
touched instances                   ..                    918 of 56,176 (1.63%)
==================================  ====================  ====================

Release 1.0.1's stepping B touched 911 of 56,173 cells.

Sign-off in the working clone
-----------------------------

Stepping A's whole run at 79d9fe0 failed only on the exception that matched no change and on ``record``, which had no figure for the new goal yet::

  PASS  equiv        6 of 6 items passed, 142 s
  PASS  rtl          7 of 7 items passed, 1123 s
  PASS  drc          3 of 3 items passed, 2474 s
  FAIL  frozen       6 of 7 items passed, 212 s
        fail listed: 1 frozen.except names that match no change: feco_*
  FAIL  record       16 of 17 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): functional_eco_cells
  SIGNOFF FAIL delavan (not signed off): 28 passed; failed: frozen, record; not applicable: lock, rebuilt, levels, faults

With the exception removed (454d82e), ``--only frozen,goals`` passed ``frozen`` with 3 cells added, none removed, resized or moved and 7 nets rerouted. Stepping B's whole run at 454d82e passed every check it ran.

The release run
---------------

A clean clone at 454d82e, with ``build/`` linked to an empty folder and the locked limits in ``../shared/lock``, ran one command::

  make -j2 release THREADS=8 SIGNOFF_ARGS=--record

Release 1.0.1's stepping A took 62 minutes of stage time to its closure, slower than in the working clone since the machine also ran the working clone's sign-off and the gate-level runs. The functional ECO took 429 s and stepping B's ECO 1,957 s. Every stage wrote the same DEF and netlist as the working clone: the sha256 of both steppings' ``6_final.def`` and ``6_final.v`` agree between the clones, and only the GDS files differ, in their time stamps. The ECO summaries agree line for line.

With ``--record`` the two sign-off runs ran one after the other, and both passed and wrote ``runs/signoff.csv``::

  SIGNOFF PASS delavan: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS delavan_b: 30 passed; not applicable: rebuilt, levels, faults, record

``make checks checks-b`` then passed every check: the four-state run, the scan shift through all eight chains with no wrong bit, the clock trees, the hold-buffer share, utilization and the stepping B counts. The figures below come from these runs.

==========================================  ====================  ====================
figure                                      stepping A            stepping B
==========================================  ====================  ====================
setup, func, slow                           +0.064 ns             +0.287 ns
setup, shift, slow                          +4.897 ns             +5.009 ns
hold, worse corner and mode                 +0.071 ns             +0.051 ns
worst slew, slow                            1.115 ns              0.716 ns
power at the workload                       71.80 mW              71.88 mW
IR drop, VDD and VSS                        0.353%, 0.481%        0.353%, 0.481%
clk_core insertion and skew, slow           2.771 ns, 0.502 ns    2.807 ns, 0.521 ns
clk_out insertion and skew, slow            1.092 ns, 0.144 ns    1.054 ns, 0.111 ns
hold buffers                                3.35%                 3.33%
utilization, routed                         63.23%                63.54%
placed instances                            56,166                56,662
frozen count                                3 added               1,024 of 1,681
mutants, all and control                    96.7%, 75%            96.7%, 75%
coverage, lines and branches                92.3%, 96.7%          92.3%, 96.7%
==========================================  ====================  ====================

The views of both steppings were written beside the sign-off runs, and the two release runs then ran side by side. Both report ``release`` true with nothing open or not run::

  signoff run signoff/delavan.toml --release --out build/signoff/delavan_release -j 8
  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS delavan: 31 passed; not applicable: rebuilt, levels, faults
  signoff run signoff/delavan_b.toml --release --out build/signoff/delavan_b_release -j 8
  SIGNOFF PASS delavan_b: 31 passed; not applicable: rebuilt, levels, faults

As at every release of over 10,000 cells, the drc check left out the kit's extra rules and density in the release runs. ``make readback`` and ``make readback-b`` ended the command, each with ``PASS readback: every port within 20 ps at slow, fast`` and a largest gap of one bit of 3.7 ps. ``make readback-negative`` was run in the working clone on the same views and failed the slow view at the fast corner, as it must. The whole command took 3 hours 23 minutes, from 20:56 to 00:19.

Gate-level runs with delays
---------------------------

``gatesim_sdf.rst`` records the runs. They start every register and memory from random values of seeds 1 and 2, fail on any unknown value after the start, and switch off the checks of two classes of pins in a window after each core-reset assertion. The slow ``core_reset`` runs first failed on the bench's placement of the third link drop, since the assertion reaches the output side through the reset tree. The bench now allows for the reset latency, and the runs passed. The fast ``core_reset`` runs of both steppings show the fix of DR-27.

Stepping A ran all nine runs at both corners with both seeds, and ``linerate`` and ``heavy``, cut short, with seed 1. Every run passed, the slow ``core_reset`` runs after the bench change. Stepping B ran all nine runs at both corners with seed 1, and the slow ``core_reset`` with seed 2 too, and every one passed. The runs used the working clone's layouts, whose netlists and parasitics equal the release clone's.

Not run or not checked
----------------------

- The DRC of the kit's SRAMs inside, the kit's density rules and the extra rules in the release runs, as in earlier releases.
- Release 1.0.1's stepping B was not rebuilt, and release 1.0.1's DEF was not kept, so the rebuilt start was compared by its figures and its record alone.
- The gate-level runs on release 1.0.1's RTL with the new bench were not run with delays. The RTL bench showed the case failing there.
- The typical corner in the gate-level runs, and the ``limits`` and ``solve`` runs.
- The scratch Verilator build and the old-RTL configuration that showed the bench case failing are not kept.
