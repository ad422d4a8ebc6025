# Hold buffer share

set limit_pct 8.0
set db $::env(HOLD_DB)
if {![file exists $db]} {
  puts "hold-buffers: FAIL: $db not found"
  exit 1
}

# Read the database
if {[catch {read_db $db} message]} {
  puts "hold-buffers: FAIL: $db not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "hold-buffers: FAIL: no block in $db"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "hold-buffers: reading $db"

# Sum standard-cell and hold buffer area
# Hold repair names each buffer it inserts hold<N>, and keeps the name when
# it resizes one. Fill, decap and macros count as no standard-cell area.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_count == 0 || $cell_area <= 0.0} {
  puts "hold-buffers: FAIL: no standard cells in $db"
  exit 1
}

# Report
foreach {name count} $hold_masters {
  puts [format "hold-buffers: %6d %s" $count $name]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold-buffers: %d hold buffers of %d cells, %.1f of %.1f um2, %.2f%% of standard-cell area" \
  $hold_count $cell_count $hold_area $cell_area $share]
if {$share >= $limit_pct} {
  puts [format "hold-buffers: FAIL: %.2f%% is not under %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "hold-buffers: PASS, under %.1f%%" $limit_pct]
