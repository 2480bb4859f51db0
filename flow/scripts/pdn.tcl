source flow/delavan/setup.tcl
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)

open_stage $build_dir/2_2_scan.odb

source flow/delavan/pdn.tcl

# every supply pin on its net and every net on the grid
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose} { error "$loose supply pins are unconnected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_3_pdn
