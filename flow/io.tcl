# Verona-LLRF pin plan

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Find the placed macros by instance path
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set boxes [string map {"\\" "" "/" "."} [$inst getName]] [$inst getBBox]
}
if {[dict size $boxes] != 6} {
  utl::error FLW 911 "io: [dict size $boxes] macros placed, six expected"
}
set error_hist [dict get $boxes u_comb.u_error_hist.u_macro]
set output_hist [dict get $boxes u_comb.u_output_hist.u_macro]
set table_i [dict get $boxes u_ff.u_table_i.u_macro]
set table_q [dict get $boxes u_ff.u_table_q.u_macro]
set buffer0 [dict get $boxes u_capture.u_buffer0.u_macro]
set buffer1 [dict get $boxes u_capture.u_buffer1.u_macro]

# Collect port names by pattern
proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 912 "io: no port matches $args"
  }
  return $names
}

# Give each interface one stretch of one edge
proc pin_region {side from to names} {
  set region [format "%s:%.2f-%.2f" $side $from $to]
  puts "io: [llength $names] pins on $region"
  set_io_pin_constraint -pin_names $names -region $region
}

# Probe input, west edge below the error history
pin_region left [expr {[$core yMin] / $dbu}] [expr {[$error_hist yMin] / $dbu}] [port_names probe_*]

# Drive output, east edge below the output history
pin_region right [expr {[$core yMin] / $dbu}] [expr {[$output_hist yMin] / $dbu}] [port_names drive_*]

# Events, APB, their clocks and resets, north edge between the capture buffers
set north_from [expr {[$buffer0 xMax] / $dbu}]
set north_to [expr {[$buffer1 xMin] / $dbu}]
pin_region top $north_from $north_to [port_names evt_* apb_* clk_evt clk_apb rst_evt_n rst_apb_n]

# clk_dsp and its reset, south edge in the gap between the tables
pin_region bottom [expr {[$table_i xMax] / $dbu}] [expr {[$table_q xMin] / $dbu}] [port_names clk_dsp rst_dsp_n]

# Test ports and scan_clk, south edge west of the tables
pin_region bottom [expr {[$core xMin] / $dbu}] [expr {[$table_i xMin] / $dbu}] [port_names test_* scan_clk]
