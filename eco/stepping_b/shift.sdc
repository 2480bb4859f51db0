source flow/delavan/shift.sdc

# stepping b: raised hold margin and tighter transition limit for the longer service life
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
