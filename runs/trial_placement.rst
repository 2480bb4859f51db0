Trial placement
===============

The first synthesis of the complete RTL and its placement on the designed floorplan, made with ``make place THREADS=4`` at commit a540334. Figures are read from ``build/delavan/reports/synth_stat.txt``, ``place_timing.txt`` and the stage logs.

Cell count and lane count
-------------------------

Flat synthesis gave 33,789 standard cells (593,167 um\ :sup:`2`) and 10 macros with ``ROW_LANES`` at 4, of which 5,899 are flip-flops. A second synthesis that keeps the hierarchy, so that nothing is shared across module boundaries, gives the split by unit:

==========================================  ===========  ==========
unit                                        cells        estimate
==========================================  ===========  ==========
row solver, accumulators and control        5,187        11,000 with its lanes
row lanes (4 in the row solver)             3,765 to 3,918 each
arrival row lane (input unit)               3,905, 1,773 with its constant inputs folded
column decoder                              3,621        7,000
erasure store with ``ef0`` and ``ef1`` wrappers  2,645 + 726  2,000
frame control                               1,975        1,500 with test
frame store with the bank wrappers          1,729 + 1,072  5,500
output unit                                 1,544        2,000
input unit                                  1,079        4,000 with its lane
top level, port registers and test access   596
==========================================  ===========  ==========

A lane costs about 2,800 cells in the flat netlist, so two lanes would give about 28,200 cells and six about 39,400. Four lanes come nearest the estimate of 33,000 (2.4% over), and ``ROW_LANES`` stays at 4. The split differs from the plan's estimate: the row solver is larger and the column decoder and frame store are smaller, and the total is within the estimate's range.

Floorplan and placement
-----------------------

The core is 1,893.60 by 1,262.52 um (die 1,938.72 by 1,292.76 um), so the opening between the bank pairs is 173.8 um. Utilization is 52.1% at the floorplan, 57.5% after scan replacement and tie cells, and 60% after placement and repair. Scan replacement comes after the core is sized, so the 52% counts the synthesized cells.

Placed timing at the slow corner, ideal clocks, with scan flops, clock gates, 5% derates and 0.2 ns of setup uncertainty::

  worst slack max 0.104
  tns max 0.000
  worst slack min -0.685

The worst path ran from ``column_decoder.failed_3`` to ``column_decoder.result_changed[4]``, the count of inverted bits behind the correction multiplexer, through 20 XOR levels::

  0.326  column_decoder.failed_3$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
  ...    18 x sg13g2_xnor2_1 / sg13g2_xor2_1
  6.476  column_decoder.result_changed[4]$_DFF_P_/D
  0.104  slack (MET)

The next was the row lane's quadratic root through the column table (+0.136 ns), then ``output_unit.out_data`` from ``out_ready`` (+0.98 ns). A trial global route had no overflow, but with its wire estimates the worst slack fell to -0.95 ns. The bit count was therefore split into byte counts and their sum over two stages, which moved the column decoder's latency from 5 to 6 cycles and the frame period from 584 to 585 cycles (commit after a540334). Hold was not repaired at this stage. Its misses of up to -0.685 ns are on the launch registers into the macros' data and mask pins, which the clock-tree stage closes with delay cells.

Not run here: clock trees, hold repair, detailed routing, IR drop and DRC.
