Gate-level simulation with delays
=================================

``make gatesim-sdf`` (stepping A) and ``make gatesim-sdf-b`` (stepping B) ran the bench on each stepping's routed netlist ``6_final.v`` with the delays of its signed-off layout, at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C), with ``clk_core`` at 7.1428 ns, ``clk_out`` at 8.0 ns and the scan shift at 40 ns. The layouts are the ``6_final.odb`` of both steppings as signed off. The bench is ``tb/delavan_tb.sv`` as of commit 19d93d1, with the two changes described under Bench. The scripts are in ``scripts/gatesim_sdf``, the results in ``build/gatesim_sdf`` and ``build/gatesim_sdf_b``, and each run's log is ``<corner>/<run>/run.log`` there.

The sections up to Release 1.0.1 record the runs on the release 1.0 layouts. The section on release 1.0.1 records the same runs on its rebuilt layouts, and the last section the runs of release 1.0.2, with random start states and reset windows.

No run passed. The scan shift passes in all four runs. Every functional run reports unknown values at output ports and registers that have no reset. Beyond those, the slow corner shows three kinds of failure: ``out_data`` registers that take a FIFO slot while the core writes it, registers without reset that take the core reset's assertion too late, and a memory test read that the bench samples before the port has settled.

Method
------

``scripts/gatesim_sdf/write_sdf.tcl`` reads one corner's Liberty (the standard cells and both memories), ``6_final.odb`` and the parasitics that sign-off extracted (``build/signoff/<stepping>/parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``). It then sources the mode's constraints, sets the clocks to propagated and writes the SDF. The functional runs take the SDF written under ``func.sdc``, and the scan shift takes the one written under ``shift.sdc``. For stepping B both files come from ``eco/stepping_b``. The slow runs take the maximum of each SDF triple, and the fast runs take the minimum.

The simulator is Icarus Verilog 13, run with ``-gspecify -ginterconnect``. Four of its limits shaped the flow.

- Its ``$sdf_annotate`` searches the cells of the scope for every name it reads. On the flat netlist of 168,000 instances it had not finished after seven minutes of a trial run, and it splits a port path at every dot, even an escaped one. ``annotate.c`` is a small annotator for Icarus that finds every cell once, by name, and sets the SDF's path and wire delays through the standard VPI calls. Every run reports all delays set, with no cell, path or wire missing: 102,949 paths and 125,739 wires in stepping A, and 103,358 paths and 126,265 wires in stepping B.
- It takes no ``ifnone`` on an edge path and no bit of a bus in a path. The run-time copy of the kit's cell models in ``build/gatesim_sdf*/models`` has the ``ifnone`` lines deleted, which leaves those paths unconditional, and a 1 ps time precision instead of 10 ps. A memory's read path covers the whole bus, so it takes the slowest bit at the slow corner and the fastest at the fast corner.
- It performs no timing checks, and no installed simulator does. The timing checks here are therefore the project's own. ``checker.py`` writes a checker from the SDF's ``TIMINGCHECK`` entries with each instance's own setup, hold, recovery, removal and width values. The checker watches the pins of all 6,169 registers, 5 clock gates and 10 memories by hierarchical reference and reports every violation with instance, pin, time and margin.
- It reports a concatenation of known nets as unknown to ``$isunknown``, and it takes the first item of a ``case`` on a string for every value. Both affect the bench (see Bench).

The SDF's conditional path delays are left to the unconditional line of the same arc (75,078 lines). The 175 wires between the block's ports and their first or last cells are left out, which is at most 0.147 ns at the slow corner and 0.056 ns at the fast one. The memories' checks keep their conditions (``A_MEN``, ``A_W_ACCESS``, ``A_RW_ACCESS`` and the same for port B). A register's checks on ``D``, ``SCD`` and ``SCE`` wait while its own ``RESET_B`` is low, since the register then holds its reset value.

The timing checks and the checks for unknown values start at the first release of both resets, once the reset has cleared the start-up X. From then on an X or Z on any output port is reported, and so is a register output that goes back to X after holding a known value.

Short runs
----------

The cases were cut at frame boundaries from ``tests/cases``, into ``build/gatesim_sdf*/cases``. Each kept frame keeps the configuration packets and discarded beats in front of its header. Every frame is decoded from its own data and the configuration in force at its header, so the expected output of a kept frame stays as it was. ``backpressure`` and ``bist`` stop at 60 us, before the bench's verdict.

================  ==========================================  =====================================================
run               frames kept                                 covers
================  ==========================================  =====================================================
``workload``      0 to 5 of 16                                both resets at start, first frames at full rate
``config``        0 to 2 of 14                                configuration packets, limits 1 and 3, discards
``dr2``           0 and 1 of 7                                row solves with 65 correction writes, both stalls
``erasures``      0 and 1 of 37                               single sweeps with five erasures and the flag loop
``backpressure``  0 to 7 of 10, stopped at 60 us              random out_ready stalls, first long stall, in_ready
``core_reset``    all 10                                      three core resets
``out_reset``     0 to 7 of 10                                three output resets
``bist``          0 to 2 and 8 to 14 of 15, stopped at 60 us  test access entry, flag clear, macro writes and reads
``scan_shift``    ..                                          1,000 shifts through all eight chains
================  ==========================================  =====================================================

The scan shift is the bench of ``scripts/scan_shift`` (``scan_shift.bench``), built from the chains that ``scan_shift.trace`` finds in ``6_final.v``. It shifts one random pattern through all eight chains at once, with both clocks at 40 ns, ``scan_mode`` and ``scan_en`` high and the resets released.

Synchronizer first stages
-------------------------

The two clocks are asynchronous, so the first stage of every synchronizer takes violations by design. The checks of these registers on the pin that crosses are off, and all their other checks stay on. The list is ``scripts/gatesim_sdf/synchronizers.txt``, and both steppings have the same 14 instances.

============================================================  =======  ==================================================
instance                                                      pin off  reason
============================================================  =======  ==================================================
``core_reset.stage[0]$_DFF_PN0_``                             RESET_B  reset_sync, ``rst_core_n`` released at any time
``out_reset.stage[0]$_DFF_PN0_``                              RESET_B  reset_sync, ``rst_out_n`` released at any time
``output_unit.out_reset_sync.stage$_DFF_PN0_``                D        sync_2ff, output domain's reset into clk_core
``output_unit.acknowledge_sync.stage$_DFF_PN0_``              D        sync_2ff, link acknowledge into clk_core
``output_unit.read_pointer_sync.stage[0]`` to ``[3]``         D        sync_2ff, Gray read pointer into clk_core
``output_unit.core_reset_sync.stage$_DFF_PN0_``               D        sync_2ff, core domain's reset into clk_out
``output_unit.request_sync.stage$_DFF_PN0_``                  D        sync_2ff, link request into clk_out
``output_unit.write_pointer_sync.stage[0]`` to ``[3]``        D        sync_2ff, Gray write pointer into clk_out
============================================================  =======  ==================================================

The second stages ``core_reset.stage[1]`` and ``out_reset.stage[1]`` also see the pin's release on ``RESET_B`` and keep their checks. The bench releases each reset on a falling edge of its own clock, so neither second stage took a violation.

Results
-------

Times are simulated time and wall time of each run. The ``violations`` and ``unknowns`` columns give the totals from the checker's summary line. A stopped run reached 60 us without the bench's verdict. Both steppings ran side by side with three simulations each.

========  ======  ================  =========  ======  ======================  ==========  ========  ======
stepping  corner  run               simulated  wall    bench                   violations  unknowns  result
========  ======  ================  =========  ======  ======================  ==========  ========  ======
A         slow    ``workload``      43.3 us    741 s   pass                    1           4,110     FAIL
A         slow    ``config``        31.4 us    466 s   pass                    3           1,298     FAIL
A         slow    ``dr2``           27.5 us    394 s   pass                    5           2,443     FAIL
A         slow    ``erasures``      22.8 us    338 s   pass                    6           597       FAIL
A         slow    ``backpressure``  60.0 us    997 s   stopped                 6           3,397     FAIL
A         slow    ``core_reset``    53.4 us    896 s   pass                    16          4,366     FAIL
A         slow    ``out_reset``     52.1 us    887 s   pass                    18          3,443     FAIL
A         slow    ``bist``          60.0 us    797 s   20 errors, stopped      1           2,203     FAIL
A         slow    ``scan_shift``    40.0 us    326 s   all chains right        0           0         PASS
A         fast    ``workload``      43.3 us    733 s   pass                    0           4,104     FAIL
A         fast    ``config``        31.4 us    468 s   pass                    0           1,297     FAIL
A         fast    ``dr2``           27.5 us    429 s   pass                    0           2,436     FAIL
A         fast    ``erasures``      22.7 us    330 s   pass                    0           596       FAIL
A         fast    ``backpressure``  60.0 us    912 s   stopped                 2           3,390     FAIL
A         fast    ``core_reset``    53.4 us    893 s   pass                    0           4,359     FAIL
A         fast    ``out_reset``     52.1 us    869 s   pass                    0           3,435     FAIL
A         fast    ``bist``          60.0 us    808 s   stopped                 0           2,197     FAIL
A         fast    ``scan_shift``    40.0 us    323 s   all chains right        0           0         PASS
B         slow    ``workload``      43.3 us    728 s   pass                    1           4,108     FAIL
B         slow    ``config``        31.4 us    487 s   pass                    3           1,298     FAIL
B         slow    ``dr2``           27.5 us    424 s   pass                    5           2,443     FAIL
B         slow    ``erasures``      22.8 us    362 s   pass                    5           594       FAIL
B         slow    ``backpressure``  60.0 us    995 s   stopped                 6           3,398     FAIL
B         slow    ``core_reset``    53.4 us    913 s   pass                    11          4,366     FAIL
B         slow    ``out_reset``     52.1 us    890 s   pass                    11          3,442     FAIL
B         slow    ``bist``          60.0 us    781 s   20 errors, stopped      1           2,203     FAIL
B         slow    ``scan_shift``    40.0 us    331 s   all chains right        0           0         PASS
B         fast    ``workload``      43.3 us    696 s   pass                    0           4,103     FAIL
B         fast    ``config``        31.4 us    471 s   pass                    0           1,298     FAIL
B         fast    ``dr2``           27.5 us    424 s   pass                    0           2,438     FAIL
B         fast    ``erasures``      22.7 us    320 s   pass                    0           597       FAIL
B         fast    ``backpressure``  60.0 us    918 s   stopped                 2           3,392     FAIL
B         fast    ``core_reset``    53.4 us    893 s   pass                    0           4,359     FAIL
B         fast    ``out_reset``     52.1 us    888 s   pass                    0           3,436     FAIL
B         fast    ``bist``          60.0 us    833 s   stopped                 0           2,198     FAIL
B         fast    ``scan_shift``    40.0 us    314 s   all chains right        0           0         PASS
========  ======  ================  =========  ======  ======================  ==========  ========  ======

``make gatesim-sdf`` took 4,191 s and ``make gatesim-sdf-b`` 4,277 s, each with three simulations at a time. Both figures include the SDF writes, about 20 s each at four threads, and two compiles a corner of about 40 s each. The simulations ran at roughly 40 to 60 ns of simulated time a second, and the checker's share of that was not measured apart. In the workload runs ``FIGURE frame_cycles`` is 584 at both corners and in both steppings, and the scan shift checked 129 to 932 bits a chain with none wrong.

No hold, recovery, removal or width violation was found in any run, and no run overflowed the checker's history of four changes a pin.

Findings
--------

out_data registers take a slot that the core is writing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slow functional run, and ``backpressure`` at the fast corner, reports setup violations at ``output_unit.out_data[*]$_DFFE_PP_`` on ``D``. The reported margins reach -106 ps. All 103 violations of the 36 runs are setup violations. ``A slow config`` has these three (``build/gatesim_sdf/gatesim_sdf.log``)::

  violation output_unit.out_data[14]$_DFFE_PP_ D setup at 8370.257 ns, margin -0.0620 ns
  violation output_unit.out_data[8]$_DFFE_PP_ D setup at 8370.257 ns, margin -0.0310 ns
  violation output_unit.out_data[22]$_DFFE_PP_ D setup at 8370.262 ns, margin -0.0700 ns

The RTL loaded ``out_data`` on every ``take`` (``~out_valid | out_ready``), whether the slot at the read pointer held a word or not. With the FIFO empty, the read pointer names the slot that the core writes next, at any time against ``clk_out``. A probe rerun of ``A slow config`` up to 8.4 us (``build/gatesim_sdf/probe``) shows the sequence: the FIFO's gated clock rises at 8368.961 ns, the write pointer moves from 0 to 1 at 8369.660 ns, and ``D`` of bits 8, 14 and 22 changes between 8369.949 and 8369.996 ns. The ``clk_out`` edge reaches the registers at 8370.262 ns, with ``available`` low, the read pointer at 0 and ``out_ready`` high. ``out_valid`` then falls, so the bench never takes the word, but the registers that drive ``out_data`` can go metastable. Sign-off cannot see this path, because the clocks are asynchronous, so it is bounded only by ``set_max_delay 7.0`` and has no hold check.

The RTL at f2f40b2 loads ``out_data`` only when ``take && available``. The layouts simulated here predate that change, so the finding holds for both signed-off steppings until they are rebuilt and this run is repeated on them.

Registers without reset take the core reset's assertion late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_reset`` at the slow corner reports setup violations at the first ``clk_core`` edge after the second core reset is asserted at 17862.142 ns. In stepping A they are at ``frame_control.next_flags``, ``frame_store.fs0``, ``fs1``, ``fs6`` and ``fs7`` ``b_data`` and ``frame_store.fs3.a_addr``, by up to 101 ps. In stepping B they are at ``frame_control.frame_flags`` and the ``b_data`` of ``fs3``, ``fs4``, ``fs6`` and ``fs7``, by up to 90 ps::

  violation frame_control.next_flags[23]$_DFF_P_ D setup at 17867.868 ns, margin -0.0500 ns
  violation frame_store.fs6.b_data[6]$_DFF_P_ D setup at 17867.898 ns, margin -0.1010 ns

The bench asserts ``rst_core_n`` on a falling edge of ``clk_core``, 3.57 ns before the next rising edge at the pin. The assertion clears the reset registers at once, and their new values travel on to these registers, which have no reset, and arrive inside their setup window at the next edge. The constraints bound the path from the reset pin only by ``set_max_delay 7.0``, so sign-off allows this. These registers are loaded again before use after the release, and the bench's checks pass in all four ``core_reset`` runs. Nothing here decides whether such a capture is acceptable, so the violations stay listed as failures. The fast runs and the third reset at 22475.874 ns took none.

The memory test read is sampled before bist_rdata settles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist`` at the slow corner fails in both steppings with 20 bench errors, all on ``bist_rdata[31:16]``. It passes up to its stop at the fast corner::

  error: 14776.798 ns: core cycle 2069: bist_rdata 4002ffff, expected ffffffff (known bits ffffffff) from the read of target 10 address 0 sampled at cycle 2065
  error: 49529.770 ns: core cycle 6935: bist_rdata 5a058b1a, expected f83d8b1a (known bits ffffffff) from the read of target 11 address 1 sampled at cycle 6931

The upper half shows the previous read's value in most bits, including a read of the mask register, which is no memory. The bench samples ``bist_rdata`` on the falling edge of ``clk_core``, 3.571 ns after the rising edge at the pin. The specification counts port delays from the mean clock arrival at the registers (doc/specification.rst, Timing budgets), about 2.45 ns later at the slow corner, and gives the test ports half the ``clk_core`` period. OpenSTA on stepping A's database and sign-off's slow extraction, with ``func.sdc``, gives these arrivals from the clock edge at the pin:

=====================  =============  ==============  ====================
port                   arrival (STA)  slack (STA)     bench samples at
=====================  =============  ==============  ====================
``bist_rdata[26]``     4.343 ns       +1.477 ns       3.571 ns
``bist_rdata[16]``     3.951 ns       +1.869 ns       3.571 ns
``bist_rdata[17]``     3.883 ns       +1.937 ns       3.571 ns
``bist_rdata[13]``     3.717 ns       +2.103 ns       3.571 ns
``bist_rdata[0]``      3.091 ns       +2.730 ns       3.571 ns
=====================  =============  ==============  ====================

STA applies a 5% derate that the SDF does not carry. All 16 upper bits arrive after 3.571 ns even at 95% of their STA arrival, and no lower bit does. The port meets its budget, and the bench samples it earlier than the specification allows. With the pins' clocks leading the bench's own edges by the mean clock arrival, the bench would sample where the budget counts from (see Bench).

Unknown values at ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional run reports X at two output ports from the moment the checks start, 92.846 ns:

================  ================================================================================================
port              cause
================  ================================================================================================
``out_data``      ``output_unit.out_data[*]$_DFFE_PP_`` have no reset and hold X until the first word is loaded
``scan_out``      each chain ends at a register without reset, for example ``output_unit.fifo_memory[5]`` (chain 0),
                  ``column_decoder.pending_0[15]`` (1) and ``erasure_store.slot_flag_columns[96]`` (3)
================  ================================================================================================

Registers of these groups go back to X after holding a known value, at the same ``clk_core`` cycle at both corners and in both steppings, so the cause is not in the delays:

======================================================================  ===============================================================
registers                                                               cause
======================================================================  ===============================================================
``erasure_store.arrival_write_mask``, ``_column``, ``_macro``           load ``arrival_queue_*[arrival_head]`` every cycle, and the queue
                                                                        entries have no reset and are read before the first push
                                                                        (first at 2091.580 ns, slow)
``frame_control.next_flags``, ``frame_control.frame_flags``             load ``slot_row_flags`` of a slot that no header has cleared yet
``erasure_store.ef0.a_addr_q``, ``ef1.a_addr_q``, ``a_mask_q``          load the port's address and mask every cycle, in use or not
``erasure_store.drain_column``, ``drain_rows``                          load the correction queue at its head every cycle
``row_solver.lanes[*].row_lane.zero_target``, ``first_remainder``       load from the received row and the locators on their phases,
                                                                        and the unknown source was not followed further
``output_unit.status_word``                                             not traced
======================================================================  ===============================================================

These causes are read from the RTL and the netlist, and none was followed cycle by cycle in the simulation. For ``arrival_write_*`` the write itself is qualified by ``arrival_write``, which is reset. The bench's comparisons of frames and test reads pass wherever it reached a verdict, except in the slow ``bist`` runs above. The rule counts all of these as failures.

Negative run
------------

``make gatesim-sdf-negative`` runs stepping A's ``workload`` at the slow corner with ``clk_core`` at 5.0 ns and stops at 4 us. It passes only when the checks fail with a setup violation. It did (``build/gatesim_sdf/negative/gatesim_sdf.log``, 170 s)::

  FAIL A slow workload: simulated 4000 ns, 119 s, violations 221, unknowns 857; ...
  violation frame_store.fs3.b_data[8]$_DFF_P_ D setup at 1394.714 ns, margin -0.0070 ns
  negative run passed: the checks failed on the shortened period, log build/gatesim_sdf/negative/gatesim_sdf.log

Bench
-----

These first runs used a copy of the bench, written by the driver from ``tb/delavan_tb.sv`` with two changes that Icarus needs. The test selection ``case (test_name)`` became a chain of ``if (test_name == ...)``, since Icarus takes the first item for any string, and ``$isunknown({out_data, out_first, out_last})`` became three ``$isunknown`` calls, since Icarus reports that concatenation as unknown when all its bits are known. Both changes are now in the bench itself (commit 3a93038), and the driver runs it unchanged.

The bench now also takes ``+core_lead_ns`` and ``+out_lead_ns``, which move its own edges, on which it drives and samples, behind the clock pins by the mean clock arrival at the registers. The driver reads that arrival from the stepping's clock latency report of each corner (2.202 ns and 0.899 ns at slow, 0.930 ns and 0.391 ns at fast, for stepping A of release 1.0). The runs above had no lead. ``backpressure`` and ``bist`` still need their full length to reach a verdict.

Not run or not checked
----------------------

- The typical corner and the ``linerate``, ``limits``, ``heavy`` and ``solve`` runs.
- ``backpressure`` and ``bist`` past 60 us, so the second and third long stalls, most of the memory test, the header races and the test access after a core reset. Neither of them reached the bench's verdict.
- The frames cut from each case (see Short runs).
- Path delays under their SDF conditions, the wires at the block's ports and per-bit read delays of the memories, as described under Method.
- Unknown values at the ports in the scan shift, where ``scan_out`` is compared bit by bit against the pattern instead.
- Any rerun on layouts with the out_data change of f2f40b2.

Release 1.0.1: the rebuilt steppings
------------------------------------

The runs were repeated on the rebuilt layouts of release 1.0.1 (``runs/release_1_0_1.rst``), in the rebuild clone at commit 4f8fcb5, with the sign-off parasitics of the ``--record`` runs and the views written from the same databases. The bench is that of 4f8fcb5: it carries the clock leads (2.299 ns and 0.864 ns at slow, 0.998 ns and 0.379 ns at fast for ``clk_core`` and ``clk_out`` of stepping A) and the ``out_data`` check of DR-25. ``backpressure`` and ``bist`` now run to the bench's verdict (6229f18). Every run annotated all delays, with no cell, path or wire missing (103,091 paths and 125,927 wires in stepping A, 103,490 and 126,420 in stepping B). Stepping B's bench edges follow its own views: 2.317 ns and 0.852 ns at slow, 1.006 ns and 0.370 ns at fast. ``make gatesim-sdf GATESIM_SDF_JOBS=4`` took 80 minutes and ``make gatesim-sdf-b GATESIM_SDF_JOBS=7`` 59 minutes, each beside the sign-off runs.

========  ======  ================  =========  =======  ======================  ==========  ========  ======
stepping  corner  run               simulated  wall     bench                   violations  unknowns  result
========  ======  ================  =========  =======  ======================  ==========  ========  ======
A         slow    ``workload``      43.3 us    699 s    pass                    0           3,753     FAIL
A         slow    ``config``        31.4 us    470 s    pass                    0           1,452     FAIL
A         slow    ``dr2``           27.6 us    490 s    pass                    0           2,543     FAIL
A         slow    ``erasures``      22.8 us    407 s    pass                    0           883       FAIL
A         slow    ``backpressure``  146.8 us   2,082 s  pass                    0           3,177     FAIL
A         slow    ``core_reset``    53.4 us    898 s    pass                    41          4,193     FAIL
A         slow    ``out_reset``     52.1 us    1,059 s  pass                    0           3,201     FAIL
A         slow    ``bist``          191.9 us   2,570 s  pass                    2           3,289     FAIL
A         slow    ``scan_shift``    40.0 us    316 s    all chains right        0           0         PASS
A         fast    ``workload``      43.3 us    680 s    pass                    0           3,752     FAIL
A         fast    ``config``        31.4 us    457 s    pass                    0           1,453     FAIL
A         fast    ``dr2``           27.5 us    463 s    pass                    0           2,541     FAIL
A         fast    ``erasures``      22.7 us    387 s    pass                    0           883       FAIL
A         fast    ``backpressure``  146.6 us   1,964 s  pass                    0           3,176     FAIL
A         fast    ``core_reset``    53.4 us    905 s    1 error                 0           4,192     FAIL
A         fast    ``out_reset``     52.1 us    997 s    pass                    0           3,199     FAIL
A         fast    ``bist``          191.8 us   2,582 s  pass                    0           3,288     FAIL
A         fast    ``scan_shift``    40.0 us    300 s    all chains right        0           0         PASS
B         slow    ``workload``      43.3 us    853 s    pass                    0           3,753     FAIL
B         slow    ``config``        31.4 us    535 s    pass                    0           1,453     FAIL
B         slow    ``dr2``           27.4 us    482 s    pass                    0           2,541     FAIL
B         slow    ``erasures``      22.8 us    372 s    pass                    0           886       FAIL
B         slow    ``backpressure``  146.8 us   2,202 s  pass                    0           3,179     FAIL
B         slow    ``core_reset``    53.4 us    954 s    pass                    38          4,194     FAIL
B         slow    ``out_reset``     52.1 us    978 s    pass                    0           3,201     FAIL
B         slow    ``bist``          191.9 us   2,730 s  pass                    3           3,287     FAIL
B         slow    ``scan_shift``    40.0 us    364 s    all chains right        0           0         PASS
B         fast    ``workload``      43.3 us    796 s    pass                    0           3,751     FAIL
B         fast    ``config``        31.4 us    533 s    pass                    0           1,448     FAIL
B         fast    ``dr2``           27.5 us    454 s    pass                    0           2,540     FAIL
B         fast    ``erasures``      22.7 us    392 s    pass                    0           881       FAIL
B         fast    ``backpressure``  146.6 us   2,323 s  pass                    0           3,176     FAIL
B         fast    ``core_reset``    53.4 us    946 s    1 error                 0           4,192     FAIL
B         fast    ``out_reset``     52.1 us    1,015 s  pass                    0           3,197     FAIL
B         fast    ``bist``          191.8 us   2,717 s  pass                    0           3,286     FAIL
B         fast    ``scan_shift``    40.0 us    347 s    all chains right        0           0         PASS
========  ======  ================  =========  =======  ======================  ==========  ========  ======

The bench's verdict was reached in every run, and it was ``BENCH PASS`` in every functional run but the two fast ``core_reset`` runs. The slow ``bist`` runs now pass, so the clock leads cured the early sampling of ``bist_rdata``. The ``out_data`` setup misses of release 1.0 are gone, as DR-25 meant. Three kinds of failure remain:

- Unknown values, in every functional run, from the same registers as before (first ``erasure_store.arrival_write_mask[2]`` at 2091.677 ns at slow, and ``erasure_store.ef0.a_addr_q[6]`` in ``dr2``). They load storage that has no reset, as traced for release 1.0.
- Timing-check violations at the core-reset assertions, and at no other time. In stepping A's slow ``core_reset`` run, the 41 violations lie within 4 ns after the assertions at 17857.299 and 22471.031 ns: setup at the ``D`` and ``SCD`` pins of registers without reset (for example ``output_unit.fifo_memory[37]``, -26 ps) and setup and hold at the memories' ``A_MEN``, ``A_REN``, ``B_MEN`` and ``B_WEN`` (down to -261 ps), whose enables fall with the asynchronous reset. Stepping B's slow ``core_reset`` run has 38 of the same kind, down to -276 ps at ``B_MEN``. The slow ``bist`` runs have two (A) and three (B) at their own core reset at 171653 ns (``erasure_store.drain_rows[5]``, -64 and -65 ps). The interface lets ``rst_core_n`` assert at any time, and the macros' contents after a core reset are unspecified (DR-20), so no specified result depends on these edges. The rule still counts them as failures, and they stay listed.
- Both steppings' fast ``core_reset`` runs fail the DR-25 check once: ``out_data changed while out_valid is low: 55a12b36 to bbe57e22`` at 17877.749 ns, 20 ns after the first core-reset assertion, while the frame in flight is dropped. The slow runs pass the same case. Read from the RTL (``rtl/output_unit.sv``), the cause is this: two ``clk_out`` edges after the assertion the synchronized ``core_alive`` falls, and at that edge the control register clears ``out_valid`` and ``available`` (the ``!link_ok`` branch), while ``out_data`` still loads on ``take && available``, which does not look at ``link_ok``. Whenever a written word waits in the FIFO at that edge, the port shows a new word with ``out_valid`` low, against the interface rule that ``out_data`` holds its last beat. The fix is to load ``out_data`` only under ``link_ok`` as well. The waveform was not inspected, and the RTL bench did not reproduce the case: 40 seeds of run ``core_reset`` and a sweep of the bench's clock leads (0 to 7.5 ns on ``clk_out``, 0 to 6.5 ns on ``clk_core``, in 0.5 ns steps) gave no ``out_data`` error. The RTL is not changed in release 1.0.1, so this stays open, with the fix and a bench case that reaches it left to the next release.
- The same lead sweep in the RTL bench, a probe that is not kept, failed 61 of its 224 runs with ``out_valid still high 1000 clk_out edges into the core reset``, reported within 5 ns of the assertion. In every failing run the two leads differ by 2 ns or more, beyond the difference in any view (1.4 ns at slow), so it points to the bench's count of edges into a core reset. It is listed as a bench weakness and not traced.

The scan shift passed in all four runs, with all eight chains right.

Release 1.0.2: random starts and reset windows
----------------------------------------------

The runs of release 1.0.2 start from random values instead of X, and they window the timing checks that an asynchronous core-reset assertion reaches. They ran on the layouts of the working clone (``release_1_0_2.rst``), whose netlists and sign-off parasitics are those of the release clone: the sha256 of both steppings' ``6_final.v`` and of their slow and fast SPEF files, without the date line, agree between the clones.

Start states
~~~~~~~~~~~~

The run-time copy of the cell models puts a hold in front of every register's flip-flop primitive, and a routine of ``annotate.c`` loads each register (all 6,169 are ``sg13g2_sdfrbpq``) and every bit of the ten memories from a value that the seed, the cell name and the bit give. Clock and data are held until both reset pins have first been asserted, about 9.7 ns into the run. From then on an X at any register output, clock pin or output port fails the run. Seeds 1 and 2 were run, and every verdict line names its seed. ``make gatesim-sdf-start-negative`` leaves ``erasure_store.arrival_queue`` at X and must fail, and it did::

  FAIL gatesim_sdf: A slow workload seed 1: start values for 6057 registers and 10 memories, of 6169 and 10; stopped at 3000 ns before the bench's verdict; 276 unknown values (first erasure_store.arrival_queue_row[9]$_DFFE_PN_ Q register at 9.663 ns)

Reset windows
~~~~~~~~~~~~~

``rst_core_n`` and ``rst_out_n`` are asserted at any time (interface, Resets), so the first edge after an assertion can catch a register without reset or a memory enable in the middle of a change. Two classes are listed in ``scripts/gatesim_sdf/reset_classes.txt``, and their checks are off only in a window after each assertion of ``rst_core_n``.

=================  =============================================  ======================================================================
class              pins                                           why no specified result depends on it
=================  =============================================  ======================================================================
``core_unreset``   ``D`` and ``SCD`` of the 4,804 registers       the assertion drops every frame in the block, and these registers hold
                   without reset on ``clk_core``                  only data, addresses and flags of dropped frames, each loaded again
                                                                  before a result reads it
``macro_enables``  ``A_MEN``, ``A_REN``, ``B_MEN``, ``B_WEN`` of  their launch registers clear with the assertion against the macro
                   the banks and ``A_WEN`` of the flag macros,    clock, and the macros' contents after a core reset are not specified
                   42 pins                                        (DR-20)
=================  =============================================  ======================================================================

The window opens at the assertion at the pin and lasts the reset's latency plus one period of its clock. The latency is the longest path in the corner's SDF from the port through the reset synchronizer's last stage to any ``RESET_B`` pin::

  slow: rst_core_n window 10.528 ns = reset latency 3.386 ns (1296 RESET_B pins, the latest row_solver.started[0]$_DFFE_PN0P_, through core_reset.stage[1]$_DFF_PN0_) + clk_core period 7.1428 ns, from the assertion at the pin
  slow: rst_out_n window 10.721 ns = reset latency 2.721 ns (37 RESET_B pins, the latest output_unit.read_pointer_next[0]$_DFFE_PN1P_, through out_reset.stage[1]$_DFF_PN0_) + clk_out period 8.0000 ns, from the assertion at the pin
  fast: rst_core_n window 8.471 ns = reset latency 1.329 ns (1296 RESET_B pins, the latest frame_store.fs2.a_enable$_DFF_PN0_, through core_reset.stage[1]$_DFF_PN0_) + clk_core period 7.1428 ns, from the assertion at the pin

No class is listed for ``rst_out_n``, since nothing took a violation after an output reset. A violation outside a window, or at any other pin, fails the run. The masked checks lay 3.27 to 3.40 ns after their assertion, 61 to 67 of them in a slow ``core_reset`` run and 3 in a slow ``bist`` run, none at the fast corner, and the worst margin was -482 ps at ``ef0`` ``B_MEN``. ``make gatesim-sdf-window-negative`` opens every window one length late on release 1.0.1's stepping A and must fail, and it did::

  violation frame_store.fs5.macro B_MEN setup at 17860.836 ns, margin -0.1340 ns, class macro_enables outside its window
  window negative run passed: a class's violation outside its window failed

A masked violation does not make the register unknown in the simulation, which goes on with the clean value.

The link drop at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first runs of ``core_reset`` failed at the slow corner with both seeds, on the bench's placement of the third link drop::

  FAIL A slow core_reset seed 1: simulated 96303 ns, 1829 s, violations 0, unknowns 0, masked 61; bench: 1 errors, the first: error: 65438.390 ns: link drop 3: out_valid still high after clk_out edge 8180

The bench had asserted ``rst_core_n`` 6.7 ns after a ``clk_out`` edge. ``output_unit.core_reset_sync`` samples the core's reset after the reset synchronizer and six tree buffers, 2.64 ns after the pin in a probe run, so the next ``clk_out`` edge missed it and ``out_valid`` fell one edge later than the bench expected. The design met the interface, and ``out_data``, ``out_first`` and ``out_last`` held at that drop. The bench now ends its window earlier by the reset latency, which the driver passes as ``+reset_latency_ns`` (1cdc8e9, 081e865). The slow ``core_reset`` runs of both steppings then passed with both seeds.

Results
~~~~~~~

Every run below annotated all delays, started from its seed, and ended with no unknown value and no violation outside a window. ``linerate`` and ``heavy`` were cut to 6 of 12 and 3 of 19 frames. Runs marked † ran before the bench change above, and each entry gives the wall time and the number of masked checks.

========  ======  ================  =====================================================  =====================================================
stepping  corner  run               seed 1                                                 seed 2
========  ======  ================  =====================================================  =====================================================
A         slow    ``workload``      PASS (889 s)                                           PASS (906 s)
A         slow    ``config``        PASS (740 s)                                           PASS (672 s)
A         slow    ``dr2``           PASS (581 s)                                           PASS (690 s)
A         slow    ``erasures``      PASS (486 s)                                           PASS (557 s)
A         slow    ``backpressure``  PASS (2,691 s)                                         PASS (3,091 s)
A         slow    ``core_reset``    FAIL† (1,829 s, 61 masked), PASS (2,584 s, 67 masked)  FAIL† (1,835 s, 61 masked), PASS (2,495 s, 67 masked)
A         slow    ``out_reset``     PASS (1,155 s)                                         PASS (1,223 s)
A         slow    ``bist``          PASS (3,159 s, 3 masked)                               PASS (3,696 s, 3 masked)
A         slow    ``scan_shift``    PASS (661 s)                                           PASS (751 s)
A         slow    ``linerate``      PASS (1,106 s)                                         not run
A         slow    ``heavy``         PASS (618 s)                                           not run
A         fast    ``workload``      PASS (908 s)                                           PASS (890 s)
A         fast    ``config``        PASS (760 s)                                           PASS (623 s)
A         fast    ``dr2``           PASS (568 s)                                           PASS (647 s)
A         fast    ``erasures``      PASS (451 s)                                           PASS (442 s)
A         fast    ``backpressure``  PASS (2,702 s)                                         PASS (3,032 s)
A         fast    ``core_reset``    PASS† (1,884 s)                                        PASS† (1,805 s)
A         fast    ``out_reset``     PASS (1,176 s)                                         PASS (1,256 s)
A         fast    ``bist``          PASS (3,177 s)                                         PASS (4,167 s)
A         fast    ``scan_shift``    PASS (643 s)                                           PASS (735 s)
A         fast    ``linerate``      PASS (1,066 s)                                         not run
A         fast    ``heavy``         PASS (676 s)                                           not run
B         slow    ``workload``      PASS (851 s)                                           not run
B         slow    ``config``        PASS (620 s)                                           not run
B         slow    ``dr2``           PASS (526 s)                                           not run
B         slow    ``erasures``      PASS (447 s)                                           not run
B         slow    ``backpressure``  PASS (2,214 s)                                         not run
B         slow    ``core_reset``    PASS (2,228 s, 56 masked)                              PASS (2,274 s, 56 masked)
B         slow    ``out_reset``     PASS (1,048 s)                                         not run
B         slow    ``bist``          PASS (2,787 s, 3 masked)                               not run
B         slow    ``scan_shift``    PASS (528 s)                                           not run
B         fast    ``workload``      PASS (843 s)                                           not run
B         fast    ``config``        PASS (639 s)                                           not run
B         fast    ``dr2``           PASS (541 s)                                           not run
B         fast    ``erasures``      PASS (437 s)                                           not run
B         fast    ``backpressure``  PASS (2,246 s)                                         not run
B         fast    ``core_reset``    PASS† (2,526 s)                                        not run
B         fast    ``out_reset``     PASS (1,058 s)                                         not run
B         fast    ``bist``          PASS (2,919 s)                                         not run
B         fast    ``scan_shift``    PASS (521 s)                                           not run
========  ======  ================  =====================================================  =====================================================

In the fast ``core_reset`` runs of both steppings, ``out_data`` no longer changes while ``out_valid`` is low, where release 1.0.1 failed (DR-27). The workload runs give ``frame_cycles`` of 582 at slow and 583 at fast, and the scan shift checked every chain with no wrong bit.

Not run: seed 2 on stepping B apart from the slow ``core_reset``, seed 2 of ``linerate`` and ``heavy``, the typical corner, and the ``limits`` and ``solve`` runs, for lack of machine time. The runs of release 1.0.1's layouts with the new bench were stopped to give the machine to the release 1.0.2 layouts, and none of their verdicts is claimed. Clock edges before both resets are first asserted (about 9.7 ns) are not simulated. That registers without reset are loaded again before a result reads them rests on the two seeds giving the same results, not on a proof.

