Integration notes
=================

Delavan-PCD is delivered as one hardened block. The chip carries four instances, one for each carrier group, and each instance is used as it is delivered.

Hand-off views
--------------

``make views`` writes the views below into ``build/delavan/views`` from the signed-off database. Each Liberty view is written in a session with only its own corner loaded, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the chip level.

==================  ====================================================
view                file
==================  ====================================================
layout              ``delavan.gds``
abstract            ``delavan.lef``
timing              ``delavan_slow.lib``, ``delavan_typ.lib``, ``delavan_fast.lib``
netlist             ``delavan.v``
parasitics          ``delavan_slow.spef``, ``delavan_fast.spef``
constraints         ``delavan_func.sdc``, ``delavan_shift.sdc``
==================  ====================================================

Stepping B has the same pins, outline, abstract and clock tree as stepping A. ``make gds-b`` writes its database, netlist, SPEF and GDS into ``build/delavan_b``, and its timing is read with ``eco/stepping_b/func.sdc`` and ``eco/stepping_b/shift.sdc``, which raise the hold uncertainty to 60 ps and lower the maximum transition to 0.8 ns.

Outline and pins
----------------

The die is a 3:2 rectangle, 1,967.04 by 1,311.66 um in the third full pass. Its size follows the synthesized cell area at 52% utilization. The input stream pins are at mid-height of the west edge and the output stream pins on the east edge, below the erasure-flag macros. Clocks, resets, scan and memory test pins are on the south edge, inside the opening between the two bank pairs, with ``clk_core`` at the centre of the opening and ``clk_out`` and ``rst_out_n`` at its east end. Signal pins are on Metal2 and Metal3. Signals inside the block use Metal1 to Metal5, so the chip may route over the block on TopMetal1 only between the block's straps, and on TopMetal2 freely.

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

``clk_core`` and ``clk_out`` must stay asynchronous to each other. Both resets may be asserted at any time and must be released cleanly, since each is released through the block's own synchronizer. ``scan_mode`` must be held low in function.

Power
-----

The block's supply pins are its TopMetal1 straps, 4 um wide at a 60 um pitch, alternating ``VDD`` and ``VSS``. The chip must connect them from TopMetal2 straps that cross them, alternating ``VDD`` and ``VSS`` every 50 um, so that each net is fed every 100 um along every strap. The block's sign-off IR-drop analysis uses exactly these feed points. The static drop of 3% a rail is the whole budget of the block level, and the chip's grid above the feed points has its own share, since the two drops add.
