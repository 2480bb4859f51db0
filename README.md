# Delavan-PCD

Delavan-PCD is a product-code errors-and-erasures decoder block for IHP SG13G2. It decodes frames of 32 rows by 256 bits, whose rows are extended BCH(256,239) codewords and whose columns are extended BCH(32,21) codewords, and returns the 21 information rows of each frame with a status word. It runs at 140 MHz on `clk_core`, sends on `clk_out` at 125 MHz, and sustains one frame every 640 core cycles with two iterations (1.8 Gb/s coded). The block holds four frames in eight two-port 256x16 SRAMs and its pending corrections in two two-port 256x32 SRAMs.

![routed layout](runs/routed.png)

## Status

Release 1.0.1 is signed off. Both steppings were rebuilt from the RTL of main in a clean clone with an empty build folder, at `THREADS=8`, and the clone was brought forward to commit 4f8fcb5, each step rerunning only the stages whose inputs changed. Each stepping's `signoff run --record` and its release run (`signoff run --release`) end in SIGNOFF PASS with nothing open, with 30 checks passed for stepping A and 31 for stepping B. `make checks checks-b`, `make readback readback-b readback-negative` and the views of both steppings passed on the same layouts. `runs/release_1_0_1.rst` records the runs, and the figures below come from them. Release 1.0 (`runs/release_1_0.rst`) was the previous signed-off release, and its layouts predate the RTL change of commit f2f40b2.

Release 1.0.1 closed these items of release 1.0:
- The bench checks that each frame's sweep 1 follows the last sweep without a gap, which kills mutant 110. The six other survivors are answered in the review table (DR-18 to DR-23). The mutant figures are 96.7% of the whole draw and 75% in control.
- `make readback` and `make readback-b` read the views back into chip-level timing against the flat block. The input checks of the timing models are now tables over the pin transition, within 3.7 ps of flat timing (`runs/readback.rst`).
- `make gatesim-sdf` and `make gatesim-sdf-b` run the bench on the routed netlists with their delays and the project's own timing checks (`runs/gatesim_sdf.rst`). Their first runs found the output register taking a changing FIFO slot, and the RTL changed at commit f2f40b2 (DR-25).
- The rebuild's first sign-off found a Metal1 wire too close to a macro's wide edge (M1.e). Global routing now keeps Metal1 clear around the macros (DR-26). Both ECOs now route again the nets of pin-swapped cells. Stepping A's ECO buffers, in its last rounds, the long wires that its repair had left over the slew limit.

Stepping B is an ECO on stepping A's routed database (`eco/stepping_b`), with 60 ps of hold uncertainty and a maximum transition of 0.8 ns. It touched 911 of stepping A's 56,173 cells (1.62%, against 3%), and its sign-off holds the frozen check's count of added, resized and moved cells (1,009) to 3% of stepping A's placed instances by a goal. The sign-off compares the layout with stepping A's and finds no change of ports, logic, clock tree, pins or outline. `make views-b` writes its own hand-off views.

Open:
- The gate-level runs with delays count every functional run as failed, for three reasons (`runs/gatesim_sdf.rst`). Registers without reset load storage that has no reset and go back to X. Registers without reset and the memories' enables miss setup or hold within 4 ns after an asynchronous core-reset assertion (slow corner). In both steppings' fast `core_reset` runs, `out_data` changes once while `out_valid` is low, at the edge where the output side sees the core reset: `rtl/output_unit.sv` loads `out_data` on `take && available` without `link_ok` (DR-27). That RTL fix, a bench case that reaches it, and a rebuild are left to the next release. The scan shift passes in every run.
- DRC inside the kit's SRAMs, which sign-off reads as black boxes, and the kit's density rules, since the block has no fill.
- The Metal1 rails along the macros' halo edges have no via stack over the macros and carry the worst static drop (0.481%, within the block's 1%). Stacks there need a new power grid and layout, which were left for a later release.

The RTL was frozen at commit e3fd1b4. Two later changes came from runs: commit a48a3c3 from the second pass's setup report, and commit f2f40b2 from the gate-level runs with delays. Both are recorded in `runs/README.rst`.

The design has 36,587 cells after synthesis, 11% over the specification's estimate of about 33,000, with ROW_LANES = 4. Nothing was added or removed to move that figure. The locked limits give a planned size of 44,000 cells, so the sign-off size check allows up to 66,000 (1.5 times it), twice the estimate. That bar is looser than the estimate, and the table below measures the design against the estimate. The locked limits also hold the die to 2,581,000 um², the outline of the third full pass at RTL freeze.

| target | specification | stepping A | stepping B | run |
| --- | --- | --- | --- | --- |
| clk_core period | 7.1428 ns (140 MHz) | setup +0.064 ns at slow | +0.247 ns at slow | release 1.0.1 sign-off |
| clk_out period | 8.0 ns (125 MHz) | met | met | release 1.0.1 sign-off |
| hold, both modes | 40 ps uncertainty (A), 60 ps (B), slow and fast | +0.071 ns (fast) | +0.052 ns (fast) | release 1.0.1 sign-off |
| scan shift | 25 MHz | setup +4.897 ns; 8 chains shift correctly | +4.997 ns; 8 chains shift | release 1.0.1 sign-off, `make checks` |
| maximum transition | 1.2 ns (A), 0.8 ns (B) | worst 1.115 ns | worst 0.724 ns | release 1.0.1 sign-off |
| frame slot | at most 640 cycles, two iterations | 585 cycles | same RTL | bench run `workload` |
| line rate | 257 beats in 640 cycles | kept up, 640 cycles a frame | same RTL | bench run `linerate` |
| insertion delay | at most 3.0 ns a clock | clk_core 2.771 ns, clk_out 1.092 ns (slow) | 2.788 ns, 1.056 ns | `scripts/clock_tree.tcl`, release 1.0.1 |
| clock skew | at most 0.6 ns a clock | clk_core 0.502 ns, clk_out 0.144 ns (slow) | 0.516 ns, 0.109 ns | `scripts/clock_tree.tcl`, release 1.0.1 |
| macro clock lead | at most 0.2 ns | 0.036 ns | 0.044 ns | `scripts/clock_tree.tcl`, release 1.0.1 |
| hold buffers | under 8% of cell area | 3.35% | 3.33% | `scripts/hold_buffers.tcl`, release 1.0.1 |
| utilization | 52% at the floorplan, under 65% routed | 51.97%, 63.23% | 63.53% routed | `scripts/utilization.tcl`, release 1.0.1 |
| ECO size | at most 3% of instances | .. | 911 of 56,173 (1.62%), sign-off count 1,009 of 1,681 | stepping B, sign-off goal, release 1.0.1 |
| outline | 3:2 rectangle | die 1,967.04 x 1,311.66 um | frozen | third full pass |
| static IR drop | 3% a rail, 1% of it the block's | 0.353% VDD, 0.481% VSS | 0.353%, 0.481% | sign-off `ir` and goal, release 1.0.1 |
| DRC, LVS, routing, antennas | clean | clean (macros as the kit's black boxes) | clean | release 1.0.1 sign-off |
| cells | about 33,000 | 36,587 after synthesis (11% over) | same netlist and buffers | sign-off `size` |
| power at the workload | .. | 71.80 mW | 71.87 mW | sign-off `power`, release 1.0.1 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 75% | same RTL | sign-off `mutants`, release 1.0.1 |
| coverage | 90% of lines and branches | 92.3%, 96.7% | same RTL | sign-off `coverage`, release 1.0.1 |

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its self-test and the generator of the bench cases |
| `tests/cases/` | bench inputs and expected outputs, generated by `model/make_cases.py` |
| `flow/` | the Tcl flow: synthesis, floorplan, power grid, placement, scan, clock tree, routing and ECO |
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
| `make signoff` | every stage of both steppings to GDS, the whole sign-off run of each and the project's own checks |
| `make gds-b` | stepping B: the ECO on stepping A's routed database, its figures before and after, and its GDS |
| `make views` | stepping A's hand-off views: GDS, LEF with antenna figures, Liberty and SPEF for each corner, netlist, SDC for each mode and clock latency reports |
| `make views-b` | the same views of stepping B, from its database and constraints |
| `make release` | `make signoff`, the views of both steppings, then each sign-off run with `--release` (run it as `make -j2 release`) |
| `make readback`, `make readback-b` | each stepping's views read back in chip-level timing and compared with the flat block at slow and fast |
| `make gatesim-sdf`, `make gatesim-sdf-b` | the bench on each stepping's routed netlist with SDF delays from sign-off's parasitics, with the project's own timing checks |
| `make power-sources` | writes the sign-off feed points of both configurations from the chip's strap pitch |
| `make checks` | the project's own checks on the routed database: four-state netlist run, scan shift through every chain, clock trees, hold-buffer share, utilization and the stepping B counts |
| `python3 model/check_model.py` | self-test of the reference model |
| `python3 model/make_cases.py` | writes the bench cases again |

Build products go to `build/`, which can be a link to a cache folder. Every result is rebuilt from the committed files.
