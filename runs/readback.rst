Views read back
===============

The hand-off views of both steppings were read back into a chip-level timing run and compared with the flat block. The runs are ``make readback`` for stepping A and ``make readback-b`` for stepping B, from ``scripts/readback/readback.mk``, on the signed-off databases of release 1.0. The first runs found the release 1.0 timing models optimistic at every input, by up to 0.23 ns in setup and 0.15 ns in hold. ``flow/scripts/views.tcl`` was changed, the slow, typical and fast views of both steppings were written again, and both runs then passed with every port within 3.4 ps.

Chip side
---------

``scripts/readback/top_netlist.py`` writes a chip netlist from the block's netlist view. It instantiates the block and gives each of the 170 signal bits a sg13g2_dfrbpq_1 of its own, launching each input and capturing each output, clocked straight from the chip's ``clk_core`` and ``clk_out`` ports. ``scan_en`` and ``scan_mode`` come from chip ports held low. The chip registers have an ideal clock latency that sets them at the budgets of the specification, section Timing budgets, counted from the middle of the insertion range in the corner's Liberty view. A launch register leaves at the budget for setup and at the mean arrival for hold, and a capture register closes the budget before the next edge for setup and at the mean arrival for hold. ``scripts/readback/chip.sdc`` adds the specification's 0.2 ns setup uncertainty, the stepping's hold uncertainty (40 ps for A, 60 ps for B), 5% derate on cells and nets, asynchronous clock groups and no hold check on the resets.

``scripts/readback/readback.tcl`` times this chip side in OpenSTA with one corner a session, once with the block's Liberty view and once with its netlist view and the corner's SPEF. ``scripts/readback/chip_spef.py`` renames the SPEF into the chip netlist, so that each chip register pin takes the place of the block's port node. ``scripts/readback/compare.py`` then checks the pins of the LEF, the Liberty views and the netlist, the parasitic annotation of the flat run, and the worst setup and hold slack of every bit in both runs. It exits 1 on a missing or unparsed section, a path found in one run only, or a difference over the tolerance.

Tolerance
---------

Every bit must agree within 20 ps in setup and in hold. The limit is under half of the block's smallest hold slack at sign-off (52 ps, stepping A), so that a hold miss at the chip cannot hide in the model. It is also well above what the model leaves after the fix, which is the interpolation between the points of the check tables and a lumped pin load in place of the port net's resistance.

Cause
-----

Two faults of the models showed at the inputs, and the outputs agreed within 1.1 ps from the start. ``write_timing_model`` writes every input check as one scalar for a sharp edge at the pin, and the release 1.0 script removed the test environment's driving cell but gave nothing in its place. A chip register's real edge slows the first cell behind each pin, mostly a hold delay cell or the sg13g2_buf_4 port buffer, and the scalar check cannot show it. ``write_timing_model`` also sets the block's derate aside while it measures the checks, so the block's 5% on its own data and clock paths went missing. The chip's derate cannot bring it back, since it applies to the clock-to-output arcs but not to a check. With the chip's derate on, both faults made setup at the inputs look better than it is, and in hold the missing derate outweighed the sharp edge, so the black box promised more slack at every input in both checks. The release 1.0 runs of stepping A ended with::

  FAIL readback: slow: 183 checks beyond 20 ps, in_first setup: +2.6053 black box, +2.4378 flat; in_first hold: +1.2633 black box, +1.1442 flat; ...
  FAIL readback: fast: 183 checks beyond 20 ps, in_first setup: +3.4485 black box, +3.3796 flat; in_first hold: +0.5019 black box, +0.4499 flat; ...

The 93 inputs have 184 checks, since the resets have no hold check, and 183 of them were over the limit at each corner, in both steppings. The paths of ``bist_wdata[26]`` at the slow corner after the fix show the edge at the pin (``build/readback/paths_bist_wdata_26_blackbox.rpt`` and ``build/readback/paths_bist_wdata_26_flat.rpt``)::

  0.0144    0.0870    0.2699    2.4718 v launch_bist_wdata_26/Q (sg13g2_dfrbpq_1)
            0.0870    0.0000    2.4718 v block/bist_wdata[26] (delavan)
  0.0140    0.0843    0.2681    2.4700 v launch_bist_wdata_26/Q (sg13g2_dfrbpq_1)
  0.2506    0.3362    0.2858    2.7558 v block/input22787/X (sg13g2_buf_4)

The flat run needed one correction of its own before any figure held. OpenSTA left out the coupling capacitance of the port nets that had been joined to the chip registers, 4.5 of 9.4 fF on ``scan_in[3]``, while the block's own sessions count it. ``chip_spef.py`` now grounds those couplings at the port net's own node, and the wire capacitance of ``scan_in[3]`` in the flat run is 9.38 fF, as in the block.

Fix
---

``flow/scripts/views.tcl`` keeps ``write_timing_model`` for the pins, the clock-to-output arcs and the clock tree figures, and then finds every input check again by path search, with the mode's derate on, at pin transitions of 0, 0.1, 0.2, 0.4, 0.8 and 1.2 ns. It replaces each scalar check with a table over ``constrained_pin_transition``. Before the tables are written, the search must reproduce each of the model's 366 scalars within 1 ps at a sharp edge without derate, or the view fails. The search adds about a minute to each timing view. ``in_data[0]`` in stepping A's views, rising data, in ns:

=====================  ==============  ==============  ==============  ==============
check                  slow, 1.0       slow, now       fast, 1.0       fast, now
=====================  ==============  ==============  ==============  ==============
setup, sharp edge      -1.036          -0.896          -0.442          -0.383
setup, 0.1 ns edge     ..              -0.834          ..              -0.339
hold, sharp edge       1.114           1.254           0.472           0.531
hold, 0.1 ns edge      ..              1.198           ..              0.492
=====================  ==============  ==============  ==============  ==============

The release 1.0 figures are those of ``release_1_0.rst``. Release 1.0 had no table, only the sharp edge.

The views were written with the commands of the ``write_views`` macro, run directly at ``THREADS=4``, four sessions at a time, for ``slow``, ``typ`` and ``fast`` of both steppings (``STEPPING=a VIEW=slow openroad -no_init -exit flow/scripts/views.tcl`` and so on, logs in ``build/readback/views_logs``). ``make views`` and ``make views-b`` were not run, and the ``shift`` and ``layout`` views of release 1.0 were kept, since the change does not touch them. The views were written three times while the change took shape, and the last writing, with the script as it stands, took 103 to 127 s a timing view. The Liberty views grew from about 136 kB to about 184 kB. Against the slow and fast views of stepping A in ``build/views_test/after_a``, which a copy of the release 1.0 script with another output folder wrote from the same database, the new Liberty views differ only in the check groups and their table template, and the new slow SPEF only in its date line.

Largest difference of one bit, black box minus flat, in ns, from ``build/readback/release_1_0/readback.rpt`` and ``build/readback_b/release_1_0/readback.rpt`` (release 1.0) and ``build/readback/readback.rpt`` and ``build/readback_b/readback.rpt`` (now):

=========  ========  ==============  ==============  ==============  ==============
stepping   corner    setup, 1.0      setup, now      hold, 1.0       hold, now
=========  ========  ==============  ==============  ==============  ==============
A          slow      +0.2272         -0.0034         +0.1451         +0.0034
A          fast      +0.0857         -0.0012         +0.0630         +0.0012
B          slow      +0.2240         -0.0030         +0.1432         +0.0030
B          fast      +0.0850         -0.0013         +0.0622         +0.0018
=========  ========  ==============  ==============  ==============  ==============

A positive setup difference is a black box that promises more setup slack than the block has, and a positive hold difference the same for hold.

Results
-------

Both runs passed::

  pins  174 signal pins (8 buses, 18 single pins) and the supplies VDD, VSS agree in the LEF, the netlist and 2 Liberty views
  PASS readback: every port within 20 ps at slow, fast

In the last runs ``make readback`` took 45 s and ``make readback-b`` 47 s. Slack is in ns, and the gap is the largest black-box minus flat difference of one bit in the group. The resets have no hold check in either run.

Stepping A, slow corner (``make readback``):

==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
group           clock     dir  bits  setup, box  setup, flat  gap       hold, box   hold, flat  gap
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
input stream    clk_core  in   35    +2.2859     +2.2885      -0.0026   +1.1111     +1.1099     +0.0018
input stream    clk_core  out  1     +2.6400     +2.6400      +0.0000   +0.8038     +0.8038     +0.0000
output stream   clk_out   in   1     +0.7717     +0.7751      -0.0034   +1.1170     +1.1154     +0.0016
output stream   clk_out   out  35    +2.6153     +2.6158      -0.0007   +0.5246     +0.5241     +0.0007
test access     clk_core  in   47    +1.4539     +1.4556      -0.0024   +0.7282     +0.7249     +0.0033
test access     clk_core  out  33    +1.2631     +1.2631      -0.0009   +0.3124     +0.3122     +0.0007
scan            clk_core  in   7     +1.6556     +1.6567      -0.0021   +0.8825     +0.8796     +0.0034
scan            clk_core  out  7     +1.4732     +1.4738      -0.0006   +0.5850     +0.5848     +0.0005
scan            clk_out   in   1     +2.4369     +2.4381      -0.0012   +1.0102     +1.0092     +0.0010
scan            clk_out   out  1     +2.3413     +2.3416      -0.0003   +1.0094     +1.0091     +0.0003
resets          clk_core  in   1     +6.0678     +6.0698      -0.0020   ..          ..          ..
resets          clk_out   in   1     +7.1773     +7.1786      -0.0013   ..          ..          ..
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========

Stepping A, fast corner (``make readback``):

==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
group           clock     dir  bits  setup, box  setup, flat  gap       hold, box   hold, flat  gap
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
input stream    clk_core  in   35    +3.3296     +3.3305      -0.0009   +0.4370     +0.4368     +0.0008
input stream    clk_core  out  1     +3.5226     +3.5225      +0.0001   +0.2639     +0.2639     +0.0000
output stream   clk_out   in   1     +2.6264     +2.6275      -0.0011   +0.4201     +0.4193     +0.0008
output stream   clk_out   out  35    +3.3512     +3.3512      +0.0001   +0.1742     +0.1742     -0.0001
test access     clk_core  in   47    +2.6098     +2.6105      -0.0012   +0.2538     +0.2526     +0.0012
test access     clk_core  out  33    +2.5743     +2.5742      +0.0002   +0.0970     +0.0970     -0.0002
scan            clk_core  in   7     +2.6516     +2.6521      -0.0009   +0.3251     +0.3241     +0.0012
scan            clk_core  out  7     +2.5884     +2.5882      +0.0002   +0.2286     +0.2287     -0.0001
scan            clk_out   in   1     +3.2393     +3.2396      -0.0003   +0.3905     +0.3903     +0.0002
scan            clk_out   out  1     +3.2160     +3.2159      +0.0001   +0.3848     +0.3848     +0.0000
resets          clk_core  in   1     +6.5861     +6.5870      -0.0009   ..          ..          ..
resets          clk_out   in   1     +7.5504     +7.5511      -0.0007   ..          ..          ..
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========

Stepping B, slow corner (``make readback-b``):

==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
group           clock     dir  bits  setup, box  setup, flat  gap       hold, box   hold, flat  gap
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
input stream    clk_core  in   35    +2.2716     +2.2742      -0.0026   +1.1075     +1.1064     +0.0018
input stream    clk_core  out  1     +2.6568     +2.6567      +0.0001   +0.7696     +0.7695     +0.0001
output stream   clk_out   in   1     +0.7887     +0.7917      -0.0030   +1.0791     +1.0779     +0.0012
output stream   clk_out   out  35    +2.6055     +2.6060      -0.0006   +0.5159     +0.5154     +0.0006
test access     clk_core  in   47    +1.4593     +1.4614      -0.0025   +1.0077     +1.0066     +0.0018
test access     clk_core  out  33    +1.3683     +1.3683      -0.0011   +0.3019     +0.3018     +0.0009
scan            clk_core  in   7     +1.6205     +1.6216      -0.0017   +0.8248     +0.8222     +0.0030
scan            clk_core  out  7     +1.5864     +1.5864      -0.0005   +0.5761     +0.5760     +0.0005
scan            clk_out   in   1     +2.4324     +2.4336      -0.0012   +0.9965     +0.9954     +0.0011
scan            clk_out   out  1     +2.3348     +2.3350      -0.0002   +0.9970     +0.9968     +0.0002
resets          clk_core  in   1     +6.0544     +6.0562      -0.0018   ..          ..          ..
resets          clk_out   in   1     +7.1718     +7.1738      -0.0020   ..          ..          ..
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========

Stepping B, fast corner (``make readback-b``):

==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
group           clock     dir  bits  setup, box  setup, flat  gap       hold, box   hold, flat  gap
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========
input stream    clk_core  in   35    +3.3262     +3.3271      -0.0009   +0.4211     +0.4209     +0.0007
input stream    clk_core  out  1     +3.5269     +3.5268      +0.0001   +0.2405     +0.2405     +0.0000
output stream   clk_out   in   1     +2.6328     +2.6341      -0.0013   +0.3934     +0.3924     +0.0010
output stream   clk_out   out  35    +3.3468     +3.3468      +0.0002   +0.1596     +0.1597     -0.0002
test access     clk_core  in   47    +2.6125     +2.6132      -0.0009   +0.3937     +0.3933     +0.0008
test access     clk_core  out  33    +2.6063     +2.6063      +0.0002   +0.0814     +0.0815     -0.0002
scan            clk_core  in   7     +2.6462     +2.6467      -0.0009   +0.2870     +0.2863     +0.0018
scan            clk_core  out  7     +2.5692     +2.5691      +0.0002   +0.2126     +0.2128     -0.0002
scan            clk_out   in   1     +3.2373     +3.2377      -0.0004   +0.3732     +0.3729     +0.0003
scan            clk_out   out  1     +3.2133     +3.2132      +0.0001   +0.3679     +0.3680     -0.0001
resets          clk_core  in   1     +6.5826     +6.5834      -0.0008   ..          ..          ..
resets          clk_out   in   1     +7.5484     +7.5490      -0.0006   ..          ..          ..
==============  ========  ===  ====  ==========  ===========  ========  ==========  ==========  ========

The fast views carry the fast corner's delays. Their clock-to-output arcs agree with the flat block within 0.2 ps at the fast corner, so the corner mix of a session with several corners is not in them.

Negative run
------------

``make readback-negative`` reads stepping A's slow view at the fast corner, as a session with both corners loaded would have written the fast view, and passes only when the comparison fails on the timing and not on the pins. It took 23 s and failed as it must::

  FAIL readback: fast: 337 checks beyond 20 ps, in_first setup: +3.8735 black box, +3.3796 flat; ...
  readback failed the slow view at the fast corner, as it must

At the chip's capture registers, the worst hold slack of the test access outputs (``bist_ready`` and ``bist_rdata``) was +1.5522 ns with the slow view and +0.0970 ns with the flat block (``build/readback/negative/compare.log``).

Not run
-------

The typical corner was not read back. Shift mode was not read back, and no shift-mode timing model was written, for the reason given in the integration notes, section Scan test. The chip registers drove edges of about 40 to 125 ps at the slow corner and 15 to 45 ps at the fast corner, so the check tables were tried only between their first three points. The chip's clock network is ideal in both runs and the clock pins see a sharp edge, so the clock pins' own edge dependence was not checked. ``make views``, ``make views-b`` and ``make signoff`` were not run, and no layout stage or sign-off figure was touched.
