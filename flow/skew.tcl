# Verona-LLRF SRAM clock branch
set buffer sg13g2_buf_16
set spacing 300.0
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Read the planned offsets
set schedule {}
set file [open $::env(LLRF_ROOT)/constraints/skew_schedule.csv]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line] || [string match offset,* $line]} continue
  lassign [split $line ,] name pin plan
  dict set schedule $pin $plan
}
close $file

# Group the scheduled pins by macro
# Both clock pins of a macro hang on one buffer, so they share one offset.
set macros {}
set plans {}
dict for {pin plan} $schedule {
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
    error "skew: $pin is in the schedule but not in the design"
  }
  dict lappend macros $inst_name $pin
  if {[dict exists $plans $inst_name] && [dict get $plans $inst_name] != $plan} {
    error "skew: the clock pins of $inst_name have different plans"
  }
  dict set plans $inst_name $plan
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && ![dict exists $schedule $pin]} {
      error "skew: $pin has no offset in the schedule"
    }
  }
}

# Late clk_dsp arrival at a pin, and the registers' mean
# test_mode is held low so that scan_clk, which reaches the same pins
# through the root multiplexer, does not set the arrival.
proc ::skew_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc ::skew_register_mean {} {
  set total 0.0
  set pins [all_registers -clock clk_dsp -edge_triggered -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Instance that drives the net of a pin
proc ::skew_driver {pin} {
  lassign [split $pin /] inst_name term_name
  set load [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# Find the root and the head position
set mux [$block findInst u_clk_dsp_mux.u_cell]
set root [[$mux findITerm X] getNet]
lassign [$mux getLocation] x y
set head_x [expr {$x / double($micron) + 10}]
set head_y [expr {$y / double($micron)}]

# Hang the macro pins on the root
foreach inst_name [dict keys $macros] {
  foreach pin [dict get $macros $inst_name] {
    lassign [split $pin /] - term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    if {[$iterm getNet] ne "NULL"} {
      error "skew: $pin is still on net [[$iterm getNet] getName]"
    }
    $iterm connect $root
  }
}

# Estimate again, since the resizer refuses to edit nets that changed
# behind its back.
estimate_parasitics -placement

# Build one buffer chain per macro
# Stages are spread along an L from the root to a point just off the clock
# pins, one stage for each spacing, and built from the pins back.
set first_stages {}
foreach inst_name [dict keys $macros] {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set pins [dict get $macros $inst_name]
  set pin_x 0.0
  set pin_y 0.0
  foreach pin $pins {
    lassign [[$inst findITerm [lindex [split $pin /] 1]] getAvgXY] - px py
    set pin_x [expr {$pin_x + $px / double($micron) / [llength $pins]}]
    set pin_y [expr {$pin_y + $py / double($micron) / [llength $pins]}]
  }

  # Step off the pin edge
  set edges [list \
    [expr {abs($pin_x - [$box xMin] / double($micron))}] -15 0 \
    [expr {abs($pin_x - [$box xMax] / double($micron))}] 15 0 \
    [expr {abs($pin_y - [$box yMin] / double($micron))}] 0 -15 \
    [expr {abs($pin_y - [$box yMax] / double($micron))}] 0 15]
  set best 0
  for {set i 3} {$i < 12} {incr i 3} {
    if {[lindex $edges $i] < [lindex $edges $best]} { set best $i }
  }
  set end_x [expr {$pin_x + [lindex $edges [expr {$best + 1}]]}]
  set end_y [expr {$pin_y + [lindex $edges [expr {$best + 2}]]}]

  set dx [expr {$end_x - $head_x}]
  set dy [expr {$end_y - $head_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [expr {max(1, int(ceil($length / $spacing)))}]
  set loads [get_pins $pins]
  for {set k $stages} {$k >= 1} {incr k -1} {
    set run [expr {$length * $k / $stages}]
    if {$run <= abs($dx)} {
      set bx [expr {$head_x + ($dx < 0 ? -$run : $run)}]
      set by $head_y
    } else {
      set bx $end_x
      set by [expr {$head_y + ($dy < 0 ? -1 : 1) * ($run - abs($dx))}]
    }
    insert_buffer -buffer_cell $buffer -net [$root getName] -load_pins $loads \
      -location [list $bx $by] -buffer_name sram_clkbuf -net_name sram_clknet
    set driver [::skew_driver [get_full_name [lindex $loads 0]]]
    set loads [get_pins $driver/A]
  }
  dict set first_stages $inst_name $driver
  puts "skew: $inst_name $stages stages over [format %.0f $length] um"
}

# Add one head buffer beside the root multiplexer
# It keeps the six branches to one load on the root net.
set loads {}
dict for {inst_name driver} $first_stages { lappend loads $driver/A }
insert_buffer -buffer_cell $buffer -net [$root getName] -load_pins [get_pins $loads] \
  -location [list $head_x $head_y] -buffer_name sram_clkbuf -net_name sram_clknet
set head [::skew_driver [lindex $loads 0]]

# Tune each branch to its plan
# Arrivals here are late ones, which carry the late derate on every stage of
# the tree, so the plan is scaled by that derate. A branch that is early gets
# stages beside the head, each worth about one stage delay.
set derate 1.05
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
for {set round 1} {$round <= 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set mean [::skew_register_mean]
  set head_arrival [::skew_arrival $head/X]
  set added 0
  dict for {inst_name first} $first_stages {
    set pins [dict get $macros $inst_name]
    set arrival [::skew_arrival [lindex $pins 0]]
    set plan [dict get $plans $inst_name]
    set target [expr {$mean + $plan * $derate}]
    set first_arrival [::skew_arrival $first/X]
    set stage [expr {max(0.05, $first_arrival - $head_arrival)}]
    set extra [expr {int(round(($target - $arrival) / $stage))}]
    puts [format "skew: round %d %s offset %.3f ns (late) target %.3f, %d stages to add" \
      $round $inst_name [expr {$arrival - $mean}] [expr {$target - $mean}] $extra]
    if {$extra < 0} {
      puts "skew: WARNING $inst_name is late, and a shorter branch needs fewer or stronger stages"
    }
    for {set i 0} {$i < $extra} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $first/A] \
        -location [list [expr {$head_x + 5 * ($i + 1)}] [expr {$head_y + 10}]] \
        -buffer_name sram_clkbuf -net_name sram_clknet
      set first [::skew_driver $first/A]
      incr added
    }
    dict set first_stages $inst_name $first
  }
  if {$added == 0} break
}
unset_case_analysis [get_ports test_mode]

# Mark the branch nets as clock nets
foreach net [$block getNets] {
  if {[string match sram_clknet* [$net getName]]} { $net setSigType CLOCK }
}
puts "skew: [llength [get_cells sram_clkbuf*]] branch buffers, register mean [format %.3f $mean] ns (late)"
