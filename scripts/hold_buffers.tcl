set odb $::env(ODB)
set share_limit 8.0
if {![file isfile $odb]} { error "missing input $odb" }
read_db $odb

# repair_timing -hold names its buffers hold1, hold2 and so on
set name_pattern {^hold[0-9]+$}
set master_pattern sg13g2_dlygate*

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set by_name 0
set by_master 0
set by_both 0
set hold_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill_* $master_name]
      || [string match sg13g2_decap_* $master_name]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set named [regexp $name_pattern [$inst getName]]
  set delay [string match $master_pattern $master_name]
  incr by_name $named
  incr by_master $delay
  if {$named && $delay} { incr by_both }
  if {$named || $delay} {
    set hold_area [expr {$hold_area + $area}]
    dict incr masters $master_name
  }
}
if {$cells == 0} { error "$odb has no standard cells" }

set share [expr {100.0 * $hold_area / $cell_area}]
puts "hold buffers of $odb"
puts [format "%-44s %10s" "standard cells" $cells]
puts [format "%-44s %10.0f" "standard-cell area (um2)" $cell_area]
puts [format "%-44s %10d" "named like repair_timing -hold ($name_pattern)" $by_name]
puts [format "%-44s %10d" "of master $master_pattern" $by_master]
puts [format "%-44s %10d" "both" $by_both]
puts [format "%-44s %10d" "either" [expr {$by_name + $by_master - $by_both}]]
puts [format "%-44s %10.0f" "their area (um2)" $hold_area]
puts [format "%-44s %9.2f%%" "share of standard-cell area" $share]
dict for {master count} $masters { puts [format "  %-42s %10d" $master $count] }

if {$share >= $share_limit} {
  puts [format "FAIL hold_buffers: %.2f%% of the standard-cell area, limit under %.0f%%" $share $share_limit]
  exit 1
}
puts [format "PASS hold_buffers: %.2f%%, limit under %.0f%%" $share $share_limit]
