Integration notes
=================

Delavan-PCD is delivered as one hardened block. The chip carries four instances, one for each carrier group, and each instance is used as it is delivered.

Hand-off views
--------------

``make views`` writes stepping A's views into ``build/delavan/views``, and ``make views-b`` writes stepping B's into ``build/delavan_b/views``, each from its own signed-off database. Stepping B's views are written with its own constraints, ``eco/stepping_b/func.sdc`` and ``eco/stepping_b/shift.sdc``, which take stepping A's and raise the hold uncertainty to 60 ps and lower the maximum transition to 0.8 ns. The two steppings have the same pins, outline and clock tree. In releases 1.0.1 and 1.0.2 their LEF abstracts are identical, but their Liberty views, netlists and parasitics differ, and must not be mixed.

==================  ============================================================================
view                file
==================  ============================================================================
layout              ``delavan.gds``
abstract            ``delavan.lef``
timing              ``delavan_slow.lib``, ``delavan_typ.lib``, ``delavan_fast.lib``
netlist             ``delavan.v``
parasitics          ``delavan_slow.spef``, ``delavan_typ.spef``, ``delavan_fast.spef``
constraints         ``delavan_func.sdc``, ``delavan_shift.sdc``
clock latency       ``delavan_slow_clock_latency.rpt`` and the same for ``typ`` and ``fast``
==================  ============================================================================

Each Liberty view is written in a session with only its own corner loaded, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the chip level. The timing models are written from the function mode's clocks, case analysis and exceptions, without the block's test drivers and loads (``set_driving_cell`` and ``set_load``), because the model would otherwise carry that driver and load in every arc. The chip's own driver and load then apply at each pin. Input arcs are setup and hold tables over the transition at the pin, from a sharp edge to 1.2 ns, and carry the block's 5% on-chip variation on its own data and clock paths. Output arcs are indexed by the load at the pin and carry no derate, so the chip derates them as it derates its own cells and sets no ``-cell_check`` derate on the block. The SDC views are the block's full constraints, test drivers and loads included.

The abstract gives each signal pin the antenna figures of the cells on its net inside the block, written by ``flow/scripts/abstract_antenna.tcl`` from the database. Inputs carry ``ANTENNAGATEAREA`` (0.109 um\ :sup:`2` where a hold delay cell takes the pin, 0.315 um\ :sup:`2` where a port buffer does, 0.725 um\ :sup:`2` on ``clk_out`` and 1.451 um\ :sup:`2` on ``clk_core``), and outputs carry ``ANTENNADIFFAREA`` of their sg13g2_buf_4 driver (1.414 um\ :sup:`2`). No diode is placed at the pins, so the chip's router protects its own nets into the block from these figures. The block's own wire on each port net is not given as partial metal area.

Outline and pins
----------------

The die is a 3:2 rectangle, 1,967.04 by 1,311.66 um, which 52% utilization of the synthesized cell area gave in the third full pass. It has been frozen since, with the pins where ``flow/delavan/pins.txt`` puts them. The input stream pins are at mid-height of the west edge and the output stream pins on the east edge, below the erasure-flag macros. Clocks, resets, scan and memory test pins are on the south edge, inside the opening between the two bank pairs, with ``clk_core`` at the centre of the opening and ``clk_out`` and ``rst_out_n`` at its east end. Signal pins are on Metal2 and Metal3. Signals inside the block use Metal1 to Metal5, so the chip may route over the block on TopMetal1 only between the block's straps, and on TopMetal2 freely.

The block carries no metal or active fill, and the kit's density rules were not checked on it, so the chip's fill must cover the block.

Spare cells
-----------

The block carries 60 islands of spare cells for metal-only changes, 840 cells in all. An island holds the mix below. Its gates are fixed and ``dont_touch``, with every input tied low through the island's three sg13g2_tielo cells (at most 8 inputs each) and the flip-flops' ``RESET_B`` tied high through its sg13g2_tiehi. The two flip-flops are clocked by ``clk_core`` through the tree, with ``D``, ``SCD`` and ``SCE`` tied low, and are on no scan chain. Their outputs are open. The islands stand on a staggered grid of 250 um pitch with rows about 183 um apart, so that every logic cell is within 150 um of an island, centre to centre. Grid points that fall on a macro, its halo or a register strip move to the nearest free rows. A change that uses a spare cuts the tie from its inputs and connects them in metal. ``make check-spares`` expects every spare input tied, so it fails once a spare is used, and it has no list of used spares yet.

.. generated by scripts/spare_map.tcl (make spare-map) from build/delavan/3_3_place.odb of commit 30e20b3

======  ================  =====
island  location (um)     cells
======  ================  =====
0_0     32.9, 196.6          14
1_0     233.5, 194.7         14
2_0     483.6, 196.6         14
3_0     735.1, 198.4         14
4_0     984.2, 105.8         14
5_0     1237.2, 198.4        14
6_0     1485.4, 196.6        14
7_0     1733.5, 194.7        14
8_0     1934.2, 196.6        14
0_1     112.6, 296.7         14
1_1     361.4, 291.1         14
2_1     610.1, 291.1         14
3_1     860.4, 292.9         14
4_1     1111.9, 289.2        14
5_1     1362.2, 287.3        14
6_1     1613.0, 291.1        14
7_1     1857.6, 289.2        14
0_2     40.1, 470.6          14
1_2     235.2, 474.4         14
2_2     487.9, 476.3         14
3_2     733.9, 470.6         14
4_2     982.6, 476.3         14
5_2     1231.9, 472.5        14
6_2     1485.4, 461.2        14
7_2     1736.4, 459.3        14
8_2     1932.2, 461.2        14
0_3     110.2, 655.8         14
1_3     362.6, 653.9         14
2_3     609.4, 648.3         14
3_3     858.5, 655.8         14
4_3     1111.0, 652.0        14
5_3     1220.9, 653.9        14
6_3     1609.4, 457.4        14
7_3     1860.5, 459.3        14
0_4     39.1, 842.9          14
1_4     235.2, 841.0         14
2_4     484.8, 844.8         14
3_4     733.2, 846.7         14
4_4     983.5, 841.0         14
5_4     1231.9, 841.0        14
6_4     1485.6, 854.3        14
7_4     1735.9, 852.4        14
8_4     1934.2, 852.4        14
0_5     108.7, 1020.6        14
1_5     358.8, 1020.6        14
2_5     609.8, 1020.6        14
3_5     856.6, 1020.6        14
4_5     1109.8, 1028.2       14
5_5     1360.1, 1022.5       14
6_5     1607.8, 1024.4       14
7_5     1865.8, 1024.4       14
0_6     32.9, 1115.1         14
1_6     233.5, 1117.0        14
2_6     483.8, 1117.0        14
3_6     737.0, 1118.9        14
4_6     983.8, 1205.8        14
5_6     1235.3, 1117.0       14
6_6     1484.6, 1117.0       14
7_6     1734.0, 1117.0       14
8_6     1934.2, 1115.1       14
======  ================  =====

=====  ================  ==========  =====
kind   master            per island  total
=====  ================  ==========  =====
nand   sg13g2_nand2_2             1     60
nor    sg13g2_nor2_2              1     60
inv    sg13g2_inv_2               2    120
mux    sg13g2_mux2_1              1     60
xor    sg13g2_xor2_1              1     60
aoi    sg13g2_a21oi_1             1     60
buf    sg13g2_buf_4               1     60
flop   sg13g2_sdfrbpq_1           2    120
tielo  sg13g2_tielo               3    180
tiehi  sg13g2_tiehi               1     60
all                              14    840
=====  ================  ==========  =====


Clocks and timing
-----------------

Each clock tree inside the block has at most 3.0 ns of insertion delay from its pin and at most 0.6 ns of skew, to match the neighbouring blocks' trees. The port budgets assume the neighbours' timing below, counted from the mean clock arrival at the block's registers.

==================================  =========================  ===================================
interface                           clock                      budget outside the block
==================================  =========================  ===================================
input stream (``in_``)              ``clk_core``               2.9 ns input and output delay
output stream (``out_``)            ``clk_out``                4.0 ns input and output delay
memory test access (``bist_``)      ``clk_core``               half the period
scan, in shift                      25 MHz                     40% of the period
==================================  =========================  ===================================

``clk_core`` and ``clk_out`` must stay asynchronous to each other. Both resets may be asserted at any time and must be released cleanly, since each is released through the block's own synchronizer. A pulse of any width on either reset pin has the full effect listed in the reset table of the interface document, section Resets. ``scan_mode`` must be held low in function.

The chip balances its own tree against the insertion delays below, from each clock pin to the registers' and macros' clock pins. They come from the clock latency reports of the release 1.0.2 views, without on-chip variation and for a sharp edge at the pin, so the chip adds its own driver's delay into the pin capacitance. The capacitance is that of the Liberty view at each corner, the pin's wire and its first buffers. These figures leave out the sg13g2_buf_4 that the block's constraints put on each clock pin, about 0.2 ns on ``clk_core`` at the slow corner, which the block's own clock-tree check includes in its insertion delay (2.771 ns for stepping A of release 1.0.2).

=========  ========  ================  ================  ================  ================
clock      corner    stepping A (ns)   stepping B (ns)   skew A, B (ns)    pin capacitance
=========  ========  ================  ================  ================  ================
clk_core   slow      2.048 to 2.550    2.053 to 2.574    0.502, 0.521      115 fF
clk_core   typical   1.288 to 1.641    1.292 to 1.658    0.354, 0.367      106 fF
clk_core   fast      0.867 to 1.130    0.871 to 1.142    0.262, 0.271      96 fF
clk_out    slow      0.792 to 0.936    0.793 to 0.904    0.144, 0.111      74 fF
clk_out    typical   0.504 to 0.597    0.504 to 0.570    0.093, 0.066      67 fF
clk_out    fast      0.349 to 0.410    0.349 to 0.390    0.061, 0.041      61 fF
=========  ========  ================  ================  ================  ================

Views read back
---------------

``make readback`` and ``make readback-b`` read each stepping's views back into a chip-level timing run and compare them with the flat block, at the slow and the fast corner. A small chip netlist instantiates the block and gives every signal bit a chip register of its own (sg13g2_dfrbpq_1), one launching each input and one capturing each output, clocked from the chip's ``clk_core`` and ``clk_out`` ports. ``scan_en`` and ``scan_mode`` are held low. The chip registers sit at the port budgets above through an ideal clock latency, counted from the middle of the insertion range in the Liberty view, with the specification's uncertainty and 5% derate. OpenSTA times this chip side twice, once with the Liberty view as a black box and once with the block's netlist and parasitics in its place. The LEF, the Liberty views and the netlist must also agree on every pin's name, direction and bus width.

Every port must agree within 20 ps in setup and in hold. The limit is under half of the block's smallest hold slack at sign-off (52 ps), so a hold miss at the chip cannot hide in the model. The largest differences with the current views are below, black box minus flat, from the reports ``build/readback/readback.rpt`` and ``build/readback_b/readback.rpt``.

=========  ========  ==================  ==================
stepping   corner    setup (ps)          hold (ps)
=========  ========  ==================  ==================
A          slow      -3.4                +3.4
A          fast      -1.2                +1.2
B          slow      -3.0                +3.0
B          fast      -1.3                +1.8
=========  ========  ==================  ==================

The chip registers in these runs put edges of about 40 to 125 ps on the block's pins at the slow corner, and 15 to 45 ps at the fast corner. Slower edges, up to the 1.2 ns of the check tables, are interpolated in the tables but were not read back. The clock pins see a sharp edge in both runs, as in the insertion table above. OpenSTA does not add the Liberty view's ``min_clock_tree_path`` and ``max_clock_tree_path`` figures to the clock arrival, and the check and clock-to-output arcs already contain the block's insertion delay.

Scan test
---------

The block has eight scan chains, stitched by location. Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its clock.

=======  ============  ==============  ========  ==========================================
chain    input         output          clock     scan cells
=======  ============  ==============  ========  ==========================================
0        scan_in[0]    scan_out[0]     clk_core  871
1        scan_in[1]    scan_out[1]     clk_core  871
2        scan_in[2]    scan_out[2]     clk_core  872
3        scan_in[3]    scan_out[3]     clk_core  871
4        scan_in[4]    scan_out[4]     clk_core  872
5        scan_in[5]    scan_out[5]     clk_core  871
6        scan_in[6]    scan_out[6]     clk_core  872
7        scan_in[7]    scan_out[7]     clk_out   69
=======  ============  ==============  ========  ==========================================

The chains shift with ``scan_mode`` and ``scan_en`` high and both resets (``rst_core_n``, ``rst_out_n``) held high, at up to 25 MHz on each clock, with 40% of the period for the tester's input and output delays. ``scan_mode`` holds the clock gates open and makes the reset synchronizers transparent. The block is timed in function (``scan_mode`` and ``scan_en`` low) and in shift. Capture with ``scan_mode`` high and ``scan_en`` low is not a timed mode of the block.

The timing views model the function mode only, and the chip needs no shift-mode models. Each chain runs from its own ``scan_in`` pin to its own ``scan_out`` pin at 25 MHz at most, and 40% of the period belongs to the tester's input and output delays. The block's share of every shift path was signed off against these budgets in shift mode, so the chip only has to bring the tester's data and ``scan_en`` to the pins, and ``scan_out`` to the tester, within the budgets counted from the mean clock arrival of the insertion table. That takes the chip's own delays and no arc of the block. A chip that joins the chains of two instances, or puts its own registers on the scan ports, needs shift-mode models, which ``flow/scripts/views.tcl`` does not write.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide, with a ``VDD`` strap every 60 um and a ``VSS`` strap 30 um east of each. The chip must connect them from TopMetal2 straps that cross them, alternating ``VDD`` and ``VSS`` every 50 um with the first ``VDD`` strap 50 um above the die's south edge, so that each net is fed every 100 um along every strap of its net. The block's sign-off IR-drop analysis is fed at exactly these crossings, which ``scripts/power_sources.py`` writes into the sign-off configurations.

The static drop of 3% on each rail is shared, because the block's drop and the chip's add. The block's share is 1% (12 mV) from its straps to its cells, and sign-off holds it there by a goal. The chip's share is 2% (24 mV) from its supply to the crossings above.

=======  ===========  ===================  ===================
rail     block share  stepping A           stepping B
=======  ===========  ===================  ===================
VDD      1%           0.354% (4.24 mV)     0.353% (4.24 mV)
VSS      1%           0.494% (5.92 mV)     0.493% (5.91 mV)
=======  ===========  ===================  ===================

The figures are the release 1.0 sign-off runs' static drop at the bench workload, 72 mW (60 mA), of which the macros take 11.3 mW. The worst drops lie on the Metal1 rails along a macro's halo edge, which get no via stack over the macro's width and are fed from its ends (``VDD`` above ``fs4``, ``VSS`` below ``ef1``, up to 730 um from the nearest stack).
