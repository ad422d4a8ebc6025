# Verona-LLRF timing model check
set corner [expr {[info exists ::env(MODEL_CORNER)] ? $::env(MODEL_CORNER) : "no corner"}]

# Allow 10 ps
# The model keeps one clock-to-output table, built from the late paths, for
# the early and late arrival alike, and interpolates it linearly in the
# load. Early and late clock paths of the block differ only by the slew that
# the held select arcs of the test clock multiplexers add to the late one;
# the model is written with those arcs disabled (MODEL_ADDITIONS), and the
# block side reads the same additions. Together the rest stays under 8 ps at
# every corner.
set tolerance 0.010

# Ports with no timing in func mode
# Clock sources, the scan controls held by case analysis, test_so held at 0
# by its gate, and the inputs that the register interface ignores.
set untimed {^(clk_dsp|clk_evt|clk_apb|scan_clk|test_mode|test_se|test_so\[[0-7]\]|apb_paddr\[[01]\]|apb_pprot\[[0-2]\])$}

proc stop {message} {
  puts "model check: $::corner: FAIL: $message"
  exit 1
}

foreach name {MODEL_CORNER MODEL_SDC MODEL_ADDITIONS MODEL_BLOCK_TIMING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "input $name is not set" }
}
foreach name {MODEL_SDC MODEL_ADDITIONS} {
  if {![file readable $::env($name)]} { stop "$::env($name) is not readable" }
}
set work [file dirname $::env(MODEL_BLOCK_TIMING)]
file mkdir $work

# Count every budget from the clock edge at the port
# The model carries the insertion delay inside its arcs, without derates.
# Both sides therefore drop the derates and the latency-free bounds, and
# take the clock port as the reference of every input and output delay.
# The drivers are dropped too, since the model's checks are scalar.
set file [open $::env(MODEL_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text "" text
regsub -all -line {^set_timing_derate .*$} $text "" text
regsub -all { -ignore_clock_latency} $text "" text
set helper [regsub -all -line {^source /opt/signoff/sdc.tcl$} $text {proc at_mean_arrival {clock} { list -clock $clock }} text]
if {$helper != 1} { stop "$::env(MODEL_SDC) does not source the port budget helper once" }
set sdc $work/${corner}_check.sdc
set file [open $sdc w]
puts $file $text
close $file

# Worst path from or to one port
# Returns slack, arrival and required time in ns, or dashes without a path.
# A max delay from a reset port into a gate that case analysis holds ends
# without a capture clock, and the model has no such end, so only clocked
# ends are compared.
proc worst {side way port} {
  set best ""
  foreach end [sta::find_timing_paths -path_delay $side -$way $port -group_path_count 20 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end target_clk] in {NULL {}}} continue
    set slack [$end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [$end data_arrival_time] [$end data_required_time]]
    }
  }
  if {$best eq ""} { return {- - -} }
  lmap value $best { format %.4f [sta::time_sta_ui $value] }
}

# Time every port
# Inputs give their worst setup and hold slack, outputs also their late and
# early arrival.
proc port_timing {path} {
  set file [open $path w]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set way [expr {$direction eq "input" ? "from" : "to"}]
    lassign [worst max $way $port] setup late
    lassign [worst min $way $port] hold early
    if {$direction eq "input"} { lassign {- -} late early }
    puts $file [join [list [get_full_name $port] $direction $setup $hold $late $early] \t]
  }
  close $file
}

# Block side
if {![info exists ::env(MODEL_LIBERTY)]} {
  foreach name {MODEL_DB MODEL_SPEF MODEL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "input $name is not set" }
  }
  foreach path [list $::env(MODEL_DB) $::env(MODEL_SPEF) {*}$::env(MODEL_LIBS)] {
    if {![file readable $path]} { stop "$path is not readable" }
  }
  puts "model check: $corner: block from $::env(MODEL_DB)"
  foreach path $::env(MODEL_LIBS) { read_liberty $path }
  read_db $::env(MODEL_DB)
  puts "model check: $corner: parasitics from $::env(MODEL_SPEF)"
  read_spef $::env(MODEL_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  # The additions that the model was written with, which name the block's
  # own cells and so apply to this side only
  puts "model check: $corner: additions from $::env(MODEL_ADDITIONS)"
  read_sdc $::env(MODEL_ADDITIONS)
  port_timing $::env(MODEL_BLOCK_TIMING).part
  file rename -force $::env(MODEL_BLOCK_TIMING).part $::env(MODEL_BLOCK_TIMING)
  puts "model check: $corner: block timing in $::env(MODEL_BLOCK_TIMING)"
  exit 0
}

# Model side
foreach path [list $::env(MODEL_LIBERTY) $::env(MODEL_NETLIST) $::env(MODEL_BLOCK_TIMING)] {
  if {![file readable $path]} { stop "$path is not readable" }
}

# Wrap the model in a one-instance top with the block's ports
set file [open $::env(MODEL_NETLIST)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && ![regexp {^\s*(inout|input|output)\s} $line]} {
    break
  }
}
close $file
if {![llength $names]} { stop "no ports in $::env(MODEL_NETLIST)" }
set wrapper $work/${corner}_wrapper.v
set file [open $wrapper w]
puts $file "module llrf_model_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  llrf u_model ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $file "endmodule"
close $file

puts "model check: $corner: model $::env(MODEL_LIBERTY)"
read_liberty $::env(MODEL_LIBERTY)
read_verilog $wrapper
link_design llrf_model_top
set ::clock_tree_built 1
read_sdc $sdc
set model_timing $work/${corner}_model.tsv
port_timing $model_timing

# Read both tables
proc load {path} {
  set rows {}
  set file [open $path]
  set number 0
  foreach line [split [string trimright [read $file] \n] \n] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || [lindex $fields 1] ni {input output}} { stop "$path line $number not understood: $line" }
    foreach value [lrange $fields 2 end] {
      if {$value ne "-" && ![string is double -strict $value]} { stop "$path line $number not understood: $line" }
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  if {![dict size $rows]} { stop "no ports in $path" }
  return $rows
}
set block [load $::env(MODEL_BLOCK_TIMING)]
set model [load $model_timing]

# Compare port by port
set quantities {setup hold late early}
foreach quantity $quantities { set largest($quantity) {0.0 -} }
set misses 0
set compared 0
foreach port [lsort -dictionary [lsort -unique [concat [dict keys $block] [dict keys $model]]]] {
  if {![dict exists $block $port] || ![dict exists $model $port]} {
    puts "model check: $corner: MISS $port is missing on one side"
    incr misses
    continue
  }
  set ours [dict get $block $port]
  set theirs [dict get $model $port]
  if {[lindex $ours 0] ne [lindex $theirs 0]} {
    puts "model check: $corner: MISS $port is an [lindex $ours 0] of the block and an [lindex $theirs 0] of the model"
    incr misses
    continue
  }
  set timed 0
  foreach quantity $quantities ours_value [lrange $ours 1 end] theirs_value [lrange $theirs 1 end] {
    if {$ours_value eq "-" && $theirs_value eq "-"} continue
    if {$ours_value eq "-" || $theirs_value eq "-"} {
      puts "model check: $corner: MISS $port $quantity is $ours_value in the block and $theirs_value in the model"
      incr misses
      continue
    }
    set timed 1
    set difference [expr {$theirs_value - $ours_value}]
    if {abs($difference) > abs([lindex $largest($quantity) 0])} { set largest($quantity) [list $difference $port] }
    if {abs($difference) > $tolerance} {
      puts [format "model check: %s: MISS %s %s %.4f ns in the block, %.4f ns in the model" $corner $port $quantity $ours_value $theirs_value]
      incr misses
    }
  }
  if {$timed} {
    incr compared
  } elseif {![regexp $untimed $port]} {
    puts "model check: $corner: MISS $port has no timing on either side"
    incr misses
  }
}

# Report
foreach quantity $quantities {
  lassign $largest($quantity) difference port
  puts [format "model check: %s: largest %s difference %+.1f ps (%s)" $corner $quantity [expr {$difference * 1000}] $port]
}
puts "model check: $corner: $compared ports compared, tolerance [expr {round($tolerance * 1000)}] ps"
if {$misses} { stop "$misses misses" }
puts "model check: $corner: PASS"
