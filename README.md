# Delavan-PCD

Delavan-PCD is a product-code errors-and-erasures decoder block for IHP SG13G2. It decodes frames of 32 rows by 256 bits, whose rows are extended BCH(256,239) codewords and whose columns are extended BCH(32,21) codewords, and returns the 21 information rows of each frame with a status word. It runs at 140 MHz on `clk_core`, sends on `clk_out` at 125 MHz, and sustains one frame every 640 core cycles with two iterations (1.8 Gb/s coded). The block holds four frames in eight two-port 256x16 SRAMs and its pending corrections in two two-port 256x32 SRAMs.

![routed layout](runs/routed.png)

## Status

Main builds release 1.1, a new implementation of stepping A with clock gates inserted by synthesis, a designed clock tree without dummy loads, spare-cell islands and via stacks on the rails along the macro halos, with stepping B redone on it (`runs/release_1_1.rst`). Release 1.1 has not been made. Its latest layout, run 6, carries the repairs of the output link's handshake, the input unit's last data beat and the mask read (`runs/release_1_1_repairs.rst`), and a clock skew repair on the routed database, which swaps tree buffers until the `clk_core` spread is within 0.5 ns (`runs/clock_skew.rst`). Run 6 was laid out from an empty build folder at commit 160bb13 with `THREADS=8`, and both steppings were signed off with `--record`. Stepping A ended in SIGNOFF PASS, with 37.15 mW at the bench workload (11.45 mW on the clock network) against 71.80 mW in release 1.0.2. Stepping B touched 1,092 of 51,669 cells by its own count and ended in SIGNOFF PASS. The project's own checks (`make checks checks-b`) pass on both steppings, with 0.459 ns and 0.492 ns of `clk_core` skew, and `make signoff` on run 6's databases exits 0 with both sign-off runs' `record` checks passed. The table below gives run 6's figures. The gate-level runs with delays, the hand-off views and their read-back were not run on run 6.

Release 1.0.2 is signed off, at commit 454d82e. It takes the fix of DR-27 into release 1.0.1's stepping A as a functional ECO and redoes stepping B on the result. A clean clone at 454d82e, with an empty build folder and the locked limits beside it, ran `make -j2 release THREADS=8 SIGNOFF_ARGS=--record` as one command. Each stepping's `--record` run and its release run end in SIGNOFF PASS, and `make checks checks-b` and the views' read-back passed. `runs/release_1_0_2.rst` records the runs, and the figures below come from them. Later commits change only the records, the gate-level scripts and the bench's link-drop window under a plusarg that the RTL runs leave at zero.

The output unit now loads `out_data` only while the output link holds, and clears `out_first` and `out_last` while it is down (f90187e). Run `core_reset` places three link drops against `clk_out` with a word waiting in the FIFO, so it fails on release 1.0.1's output unit and passes on the fix. Three `sg13g2_nor2b_1` gates (`eco/functional` at that commit) carry the change into release 1.0.1's routed database. They take fill sites, move no cell, and leave every slack, slew, power and drop figure of release 1.0.1 as it was. Stepping A's sign-off compares the layout with release 1.0.1's database (`[frozen]`: ports, clock tree, placement, pins, pin order and outline) and with the synthesis of the fixed RTL (`equiv`), and a goal holds the cells that the ECO adds, resizes and moves to 10.

Stepping B is an ECO on stepping A's routed database (`eco/stepping_b`), with 60 ps of hold uncertainty and a maximum transition of 0.8 ns. Its sign-off holds the frozen check's count of added, removed, resized and moved cells to 3% of the placed instances of the stepping A database it starts from, which the goal `touched_instances_pct` derives in the run. In release 1.0.2 it touched 918 of stepping A's 56,176 cells (1.63%). `make views-b` writes its own hand-off views.

Earlier releases are rebuilt by checking out their own commits, 454d82e for release 1.0.2, 4fe1260 for release 1.0.1 and 10e47e7 for release 1.0, and running `make -j2 release THREADS=8` in a clean clone with the locked limits of that release beside it. Main no longer has the targets `gds-1-0-1` and `functional-eco`, which rebuilt release 1.0.1's stepping A and release 1.0.2's functional ECO on it, since release 1.1 builds stepping A anew from the fixed RTL. The functional ECO's scripts and release 1.0.1's output unit stay in `eco/functional`, outside the build and CI. They run at commit 454d82e, where `make functional-eco` calls them.

Closed in release 1.0.2:
- DR-27: `out_data` no longer changes at the edge where a core reset drops the link, and both markers are low while `out_valid` is low.
- DR-28: the bench's count of `clk_out` edges into a core reset, which failed runs with the two clock leads 2 ns or more apart, starts at the assertion.
- The gate-level runs with delays start every register and memory from random values of a named seed, count any unknown value after the start as a failure, and window the timing checks that an asynchronous core-reset assertion reaches (`runs/gatesim_sdf.rst`).

Open on main (run 6):
- The top tree does not branch by region, so some branches cross the macro rows. The skew repair after routing keeps `clk_core` within the 0.6 ns limit instead (0.459 ns on stepping A, 0.492 ns on stepping B).
- Release 1.1 itself: the release run from a clean clone, the hand-off views and their read-back, and the gate-level runs with delays on both steppings were not run on run 6. The gate-level figures above and in `runs/gatesim_sdf.rst` are release 1.0.2's.
- DRC inside the kit's SRAMs, which sign-off reads as black boxes, and the kit's density rules, since the block has no fill.
- Three mutants survive in control logic (17 of 20 caught). They are the cases answered in the design review as DR-20, DR-22 and DR-23.

The RTL was frozen at commit e3fd1b4. Later changes came from runs, reviews and failing tests: commit a48a3c3 from the second pass's setup report, commits f2f40b2 and f90187e from the gate-level runs with delays, the clock-gating enables of release 1.1 (3f6764f, 1e4a1a5), and commit 5b02f1f, which repairs the output link's handshake, the last data beat after a stall and the mask read, each with a bench test that failed before it. All are recorded in `runs/README.rst` and the run records.

The design has 31,497 cells after synthesis in runs 5 and 6, 4.6% under the specification's estimate of about 33,000, with ROW_LANES = 4. Release 1.0.2 had 36,587. The difference comes mostly from clock gating. Synthesis puts 5,976 of the 6,271 flip-flops behind 191 inserted gates (211 with the RTL's own), which take the place of their enable multiplexers. Nothing was added or removed to move that figure. The locked limits give a planned size of 44,000 cells, so the sign-off size check allows up to 66,000 (1.5 times it), twice the estimate. That bar is looser than the estimate, and the table below measures the design against the estimate. The locked limits also hold the die to 2,581,000 um², the outline of the third full pass at RTL freeze.

| target | specification | stepping A | stepping B | run |
| --- | --- | --- | --- | --- |
| clk_core period | 7.1428 ns (140 MHz) | setup +0.184 ns at slow | +0.134 ns at slow | run 6 sign-off |
| clk_out period | 8.0 ns (125 MHz) | met | met | run 6 sign-off |
| hold, both modes | 40 ps uncertainty (A), 60 ps (B), slow and fast | +0.070 ns (fast) | +0.047 ns (fast) | run 6 sign-off |
| scan shift | 25 MHz | setup +5.387 ns; 8 chains shift correctly | +5.385 ns; 8 chains shift | run 6 sign-off, `make checks checks-b` |
| maximum transition | 1.2 ns (A), 0.8 ns (B) | worst 1.152 ns | worst 0.716 ns | run 6 sign-off |
| frame slot | at most 640 cycles, two iterations | 585 cycles | same RTL | bench run `workload` |
| line rate | 257 beats in 640 cycles | kept up, 640 cycles a frame | same RTL | bench run `linerate` |
| insertion delay | at most 3.0 ns a clock | clk_core 2.427 ns, clk_out 1.369 ns (slow) | 2.415 ns, 1.366 ns | `scripts/clock_tree.tcl`, run 6 |
| clock skew | at most 0.6 ns a clock | clk_core 0.459 ns, clk_out 0.444 ns (slow) | 0.492 ns, 0.440 ns | `scripts/clock_tree.tcl`, run 6 |
| macro clock lead | at most 0.2 ns | 0.075 ns | 0.083 ns | `scripts/clock_tree.tcl`, run 6 |
| hold buffers | under 8% of cell area | 3.23% | 3.19% | `scripts/hold_buffers.tcl`, run 6 |
| utilization | under 65% routed | 50.04% at the floorplan, 61.60% routed | 62.01% routed | `scripts/utilization.tcl`, run 6 |
| ECO size | at most 3% of instances | .. | 1,092 of 51,669 (2.11%) by the ECO's count, 1,251 (2.42%) by sign-off's | sign-off `frozen` and goals, run 6 |
| outline | 3:2 rectangle | die 1,967.04 x 1,311.66 um | frozen | third full pass |
| static IR drop | 3% a rail, 1% of it the block's | 0.042% VDD, 0.041% VSS | 0.048%, 0.041% | sign-off `ir` and goal, run 6 |
| DRC, LVS, routing, antennas | clean | clean (macros as the kit's black boxes) | clean | run 6 sign-off |
| cells | about 33,000 | 31,497 after synthesis (4.6% under) | same netlist and buffers | `1_synth` and sign-off `size`, run 6 |
| power at the workload | at most 58 mW, clock network at most 14 mW (project goals) | 37.15 mW, clock 11.45 mW | 37.30 mW, clock 11.47 mW | sign-off `power` and goals, run 6 |
| mutants | 85% of 30, 70% of 20 in control | 100%, 85% | same RTL | sign-off `mutants`, run 6 |
| coverage | 90% of lines and branches | 92.5%, 97.3% | same RTL | sign-off `coverage`, run 6 |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its self-test and the generator of the bench cases |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py` |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement, scan, clock tree, routing, clock skew repair and ECO |
| `flow/delavan/` | the block's settings, floorplan, grid and constraints by mode (`func.sdc`, `shift.sdc`) |
| `eco/stepping_b/` | the stepping B ECO, its constraints by mode and its make targets |
| `scripts/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Sign-off is the installed command `signoff`, which the project needs and does not contain. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: the lock, design and bench checks with mutants, placement through global placement with its checks, the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan insertion, placement and repair |
| `make signoff` | every stage of both steppings to GDS, the whole sign-off runs of both side by side and the project's own checks |
| `make gds` | stepping A's final database, netlist, parasitics and GDS |
| `make gds-b` | stepping B: the ECO on stepping A's routed database, its figures before and after, and its GDS |
| `make views` | stepping A's hand-off views: GDS, LEF with antenna figures, Liberty and SPEF for each corner, netlist, SDC for each mode and clock latency reports |
| `make views-b` | the same views of stepping B, from its database and constraints |
| `make release` | `make signoff`, the views of both steppings, then each sign-off run with `--release` (run it as `make -j2 release`) |
| `make readback`, `make readback-b` | each stepping's views read back in chip-level timing and compared with the flat block at slow and fast |
| `make gatesim-sdf`, `make gatesim-sdf-b` | the bench on each stepping's routed netlist with SDF delays from sign-off's parasitics, from random start states of the seeds in `GATESIM_SDF_SEEDS`, with the project's own timing checks and reset windows |
| `make gatesim-sdf-negative`, `make gatesim-sdf-start-negative`, `make gatesim-sdf-window-negative` | the gate-level checks on bad inputs, each of which must fail: a short clock period, a register group left unknown at the start, and reset windows opened late |
| `make power-sources` | writes the sign-off feed points of both configurations from the chip's strap pitch |
| `make checks` | the project's own checks on the routed database: four-state netlist run, scan shift through every chain, clock trees by gate depth, hold-buffer share, utilization, the stepping B counts and the spare-cell islands |
| `make checks-negative` | each own check on a bad input, which it must fail |
| `make power-estimate` | the enable profile of the RTL at the bench workload and the power estimate from it (`PROFILE_RTL_REV=` for a commit) |
| `make spare-map` | the spare-cell islands and their mix as tables for the integration notes |
| `python3 model/check_model.py` | self-test of the reference model |
| `python3 model/make_cases.py` | writes the bench cases again |

Build products go to `build/`, which can be a link to a cache folder. Every result is rebuilt from the committed files.
