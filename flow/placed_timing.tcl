# Placed timing by clock
# Slow corner, functional mode, ideal clocks, parasitics from placement.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Sum worst and total slack per clock
set worst {}
set total {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
  if {$slack < 0} {
    dict incr count $name
    dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0) + $slack}]
  }
}

# Report each clock
foreach name [lsort [dict keys $worst]] {
  set tns [expr {[dict exists $total $name] ? [dict get $total $name] : 0}]
  set failing [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
  puts [format "placed timing: %-10s WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" $name [dict get $worst $name] $tns $failing]
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout} -digits 3 > $::env(TIMING_PATHS)
