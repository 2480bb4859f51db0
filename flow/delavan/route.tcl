# clock tree repair
# leaves 20 ps over the later stepping's 60 ps hold uncertainty
set tree_hold_margin 0.1

# clock skew repair on the routed database: its aim for clk_core at the worse corner, inside the 0.6 ns
# limit by what the later repair rounds and stepping B have added to the routed skew (0.03 ns in run 5)
set clock_skew_target 0.5

# global route
# metal2 and metal3 reserved above the flat figure, since crowding there slows detailed routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Metal1 kept clear around each macro: with the router's 0.18 um this gives 0.60 um from the macro edge
set macro_metal1_band 0.42
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10
set antenna_iterations 3

# detailed route and fill
set route_end_iteration 40
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
