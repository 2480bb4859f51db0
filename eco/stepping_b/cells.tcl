source eco/stepping_b/setup.tcl

# master, location and orientation of every cell but fill, one line a cell
read_db $::env(CELLS_ODB)
set out [open $::env(CELLS_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  puts $out [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  incr count
}
close $out
puts "$count cells written to $::env(CELLS_FILE)"
