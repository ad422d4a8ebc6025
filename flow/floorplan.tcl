# Verona-LLRF macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
puts "floorplan: core [expr {($core_ux - $core_lx) / double($dbu)}] x [expr {($core_uy - $core_ly) / double($dbu)}] um"

# Snap a coordinate down onto the placement grid
proc snap_to_grid {value origin pitch} {
  return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

# Find the macros by instance path
# Flattening joins the path with dots and may escape the name.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set path [string map {"\\" "" "/" "."} [$inst getName]]
  dict set macros $path $inst
}
foreach path {
  u_comb.u_error_hist.u_macro u_comb.u_output_hist.u_macro
  u_ff.u_table_i.u_macro u_ff.u_table_q.u_macro
  u_capture.u_buffer0.u_macro u_capture.u_buffer1.u_macro
} {
  if {![dict exists $macros $path]} {
    utl::error FLW 901 "floorplan: no macro at $path"
  }
}
if {[dict size $macros] != 6} {
  utl::error FLW 902 "floorplan: [dict size $macros] macros, six expected"
}
set error_hist [dict get $macros u_comb.u_error_hist.u_macro]
set output_hist [dict get $macros u_comb.u_output_hist.u_macro]
set table_i [dict get $macros u_ff.u_table_i.u_macro]
set table_q [dict get $macros u_ff.u_table_q.u_macro]
set buffer0 [dict get $macros u_capture.u_buffer0.u_macro]
set buffer1 [dict get $macros u_capture.u_buffer1.u_macro]

# Place one macro at its lower-left corner
proc place_sram {inst orient x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] $orient at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
}

# Size the macros as placed
set buffer_width [[$buffer0 getMaster] getWidth]
set buffer_height [[$buffer0 getMaster] getHeight]
set sram_width [[$table_i getMaster] getWidth]
set sram_height [[$table_i getMaster] getHeight]
set halo [expr {40 * $dbu}]

# Place the capture buffers in the north corners, pins down
set buffer_y [snap_to_grid [expr {$core_uy - $buffer_height}] $core_ly $row_height]
place_sram $buffer0 R0 $core_lx $buffer_y
set buffer1_x [snap_to_grid [expr {$core_ux - $buffer_width}] $core_lx $site_width]
place_sram $buffer1 R0 $buffer1_x $buffer_y

# Hang the histories from the capture buffers on the west and east edges
# A channel as wide as the buffers' pin halo stays between them.
set history_y [snap_to_grid [expr {$buffer_y - $halo - $sram_width}] $core_ly $row_height]
place_sram $error_hist R90 $core_lx $history_y
set output_x [snap_to_grid [expr {$core_ux - $sram_height}] $core_lx $site_width]
place_sram $output_hist R270 $output_x $history_y

# Place the tables on the south edge, pins up, either side of the clock gap
set clock_gap [expr {60 * $dbu}]
set middle [expr {($core_lx + $core_ux) / 2}]
set table_i_x [snap_to_grid [expr {$middle - $clock_gap / 2 - $sram_width}] $core_lx $site_width]
set table_q_x [snap_to_grid [expr {$middle + $clock_gap / 2 + $site_width - 1}] $core_lx $site_width]
place_sram $table_i MX $table_i_x $core_ly
place_sram $table_q MX $table_q_x $core_ly

# Keep the pin edges clear
# A hard blockage in front of each macro's pins keeps placement away and
# leaves room for the pin access and the first buffers of the address, data
# and output nets. The clock tree stage makes them soft.
set table_top [expr {$core_ly + $sram_height}]
foreach {name lx ly ux uy} [list \
  buffer0 $core_lx [expr {$buffer_y - $halo}] [expr {$core_lx + $buffer_width}] $buffer_y \
  buffer1 $buffer1_x [expr {$buffer_y - $halo}] [expr {$buffer1_x + $buffer_width}] $buffer_y \
  error_hist [expr {$core_lx + $sram_height}] $history_y [expr {$core_lx + $sram_height + $halo}] [expr {$history_y + $sram_width}] \
  output_hist [expr {$output_x - $halo}] $history_y $output_x [expr {$history_y + $sram_width}] \
  table_i $table_i_x $table_top [expr {$table_i_x + $sram_width}] [expr {$table_top + $halo}] \
  table_q $table_q_x $table_top [expr {$table_q_x + $sram_width}] [expr {$table_top + $halo}]] {
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  puts "floorplan: $name pin halo ([expr {$lx / double($dbu)}], [expr {$ly / double($dbu)}]) ([expr {$ux / double($dbu)}], [expr {$uy / double($dbu)}])"
}

# Keep logic out of the channels between macros
# The placer would fill them, and global routing then overflows at their mouths.
foreach {name lx ly ux uy} [list \
  clock_gap [expr {$table_i_x + $sram_width}] $core_ly $table_q_x $table_top \
  west_channel $core_lx [expr {$history_y + $sram_width}] [expr {$core_lx + $sram_height}] $buffer_y \
  east_channel $output_x [expr {$history_y + $sram_width}] $core_ux $buffer_y] {
  set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
  $blockage setSoft
  puts "floorplan: $name soft blockage ([expr {$lx / double($dbu)}], [expr {$ly / double($dbu)}]) ([expr {$ux / double($dbu)}], [expr {$uy / double($dbu)}])"
}

# Close the slivers between edge macros and the core boundary
# Snapping to the site grid leaves gaps narrower than a site or a row, where
# the clock tree builder would drop buffers that no legal site is near.
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  foreach {lx ly ux uy gap pitch} [list \
    [$box xMax] [$box yMin] $core_ux [$box yMax] [expr {$core_ux - [$box xMax]}] $site_width \
    [$box xMin] [$box yMax] [$box xMax] $core_uy [expr {$core_uy - [$box yMax]}] $row_height] {
    if {$gap > 0 && $gap < $pitch} {
      odb::dbBlockage_create $block $lx $ly $ux $uy
      puts "floorplan: [$inst getName] sliver ([expr {$lx / double($dbu)}], [expr {$ly / double($dbu)}]) ([expr {$ux / double($dbu)}], [expr {$uy / double($dbu)}])"
    }
  }
}
