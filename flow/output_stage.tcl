# Verona-LLRF output stage at its pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the registers of the drive ports
# Left to the placer, they sat beside the comb output history, up to 560 um
# from their pins, and the port buffers with them (runs r11 and r12). They
# are fixed next to the pin stretch before the pins are placed, so that the
# pins, the port buffers and the registers come together and the long wire
# moves to the stage 8 to stage 9 path, which has a whole cycle.
set registers {}
foreach bterm [$block getBTerms] {
  if {![string match drive_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 921 "output stage: [$bterm getName] is not driven by a scan flop"
  }
  dict set registers [$bterm getName] [$driver getInst]
}
if {[dict size $registers] != 33} {
  utl::error FLW 922 "output stage: [dict size $registers] drive registers, 33 expected"
}

# Find the stretch below the comb output history
set history "NULL"
foreach inst [$block getInsts] {
  if {[string map {"\\" "" "/" "."} [$inst getName]] eq "u_comb.u_output_hist.u_macro"} {
    set history $inst
  }
}
if {$history eq "NULL"} {
  utl::error FLW 923 "output stage: no comb output history"
}
set history_box [$history getBBox]

# Size the block of registers
# Three columns of eleven, two sites apart, end at the core's east edge and
# two rows below the history.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set width 0
foreach inst [dict values $registers] {
  set width [expr {max($width, [[$inst getMaster] getWidth])}]
}
set pitch [expr {$width + 2 * $site_width}]
set columns 3
set per_column [expr {int(ceil([dict size $registers] / double($columns)))}]
set left [expr {[$core xMax] - $columns * $pitch}]
set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
set top_row [expr {([$history_box yMin] - [$core yMin]) / $row_height - 2}]
if {$top_row - $per_column < 0} {
  utl::error FLW 924 "output stage: no room below the comb output history"
}

# Give each row's orientation to the registers in it
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 925 "output stage: no row at y $y"
}

# Place and fix the registers in port order
set index 0
foreach name [lsort -dictionary [dict keys $registers]] {
  set inst [dict get $registers $name]
  set x [expr {$left + ($index / $per_column) * $pitch}]
  set y [expr {[$core yMin] + ($top_row - $index % $per_column) * $row_height}]
  $inst setOrient [row_orient $block $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}

# Check the block against macros and blockages
set lx [expr {$left}]
set ux [expr {$left + $columns * $pitch}]
set ly [expr {[$core yMin] + ($top_row - $per_column + 1) * $row_height}]
set uy [expr {[$core yMin] + ($top_row + 1) * $row_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
    utl::error FLW 926 "output stage: registers overlap [$inst getName]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
    utl::error FLW 927 "output stage: registers overlap a placement blockage"
  }
}
puts [format "output stage: %d registers fixed in (%.2f, %.2f) (%.2f, %.2f)" [dict size $registers] \
  [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
