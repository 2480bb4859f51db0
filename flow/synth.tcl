yosys -import
source flow/delavan/setup.tcl

# SYNTH_NAME names the netlist and its report: 1_synth for the layout's netlist,
# 1_synth_fixed for the fixed RTL that the functional ECO is compared against
if {[info exists ::env(SYNTH_NAME)]} {
  set netlist $build_dir/$::env(SYNTH_NAME).v
  set stat_report $report_dir/$::env(SYNTH_NAME)_stat.txt
} else {
  set netlist $build_dir/1_synth.v
  set stat_report $report_dir/synth_stat.txt
}
file mkdir $report_dir

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

proc read_design {design liberty_files args} {
  design -reset
  foreach lib $liberty_files {
    read_liberty -lib $lib
  }
  read_slang --top $design {*}$args {*}$::env(RTL_FILES)
  hierarchy -check -top $design
  chformal -remove
  delete {t:$print}
}

proc map_cells {liberty delay dont_use_args} {
  # keep register names for equivalence
  splitnets
  yosys rename -wire {t:$_*DFF*}
  dfflibmap -liberty $liberty {*}$dont_use_args
  opt
  abc -liberty $liberty -D $delay {*}$dont_use_args
  opt_clean -purge
}

# count by module, from a run that keeps the hierarchy
read_design $design $corner_libs(slow) --keep-hierarchy
synth -top $design -nordff
map_cells $synth_liberty $synth_delay_ps $dont_use_args
tee -q -o $stat_report stat -liberty $synth_liberty

# the netlist itself is synthesized flat. -nordff keeps each register where
# the RTL puts it, since a register merged into a table's read port comes out
# behind the table and takes the table back into the cycle before.
read_design $design $corner_libs(slow)
synth -top $design -flatten -nordff
map_cells $synth_liberty $synth_delay_ps $dont_use_args
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert
tee -q -a $stat_report stat -liberty $synth_liberty

write_verilog -noattr -noexpr -nohex -nodec $netlist
