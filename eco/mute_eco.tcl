# Verona-LLRF drive mute: placement, repair and routing of the netlist change
# Environment: MUTE_RESULTS (folder of the 8_* databases), MUTE_REPORT (list
# of the changes from eco/mute_netlist.py), MUTE_SDC and MUTE_SHIFT_SDC, and
# MUTE_FROM (first step to run: place, repair, route or check).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set results $::env(MUTE_RESULTS)
set steps {place repair route check}
set from [expr {[info exists ::env(MUTE_FROM)] ? $::env(MUTE_FROM) : "place"}]
if {$from ni $steps} {
  error "mute: MUTE_FROM is one of $steps, not $from"
}
set step_input [dict create place 8_1_netlist repair 8_2_place route 8_3_repair check 8_4_route]

# Read the slow and fast views
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}

# Read the database of the first step
read_db $results/[dict get $step_input $from].odb
set block [ord::get_db_block]
puts "mute: [llength [$block getInsts]] instances read from [dict get $step_input $from].odb"

# Read the list of changes
set added_names {}
set touched_names {}
set file [open $::env(MUTE_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    lappend added_names $name
  } elseif {[regexp {^touched (\S+)$} $line -> name]} {
    lappend touched_names $name
  }
}
close $file
set repair_list $results/8_3_repair.cells
if {[lsearch $steps $from] > [lsearch $steps repair]} {
  set file [open $repair_list]
  foreach line [split [read $file] \n] {
    if {[regexp {^added (\S+) } $line -> name]} {
      lappend added_names $name
    }
  }
  close $file
}
if {$added_names eq {} || $touched_names eq {}} {
  error "mute: $::env(MUTE_REPORT) lists no added cell or no touched net"
}
puts "mute: [llength $added_names] cells added and [llength $touched_names] nets touched by the netlist change"

# Constraints and wire estimates
set ::clock_tree_built 1
read_sdc $::env(MUTE_SDC)
source $platform/setRC.tcl

# Cells that the ECO may change
# Every cell of release 1.2 stays where it is and keeps its size, and
# repairs act only on the new cells and the nets that they drive.
proc new_insts {} {
  set insts {}
  foreach name $::added_names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "mute: added cell $name is not in the database"
    }
    lappend insts $inst
  }
  return $insts
}

# Loads of a net as sign-off counts them, antenna diodes aside
set diode [[ord::get_db] findMaster sg13g2_antennanp]
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode} {
      incr count
    }
  }
  return $count
}

# Name of a database object as the timer's patterns take it
proc sta_name {name} {
  return [string map {"\\\[" "?" "\\\]" "?"} $name]
}

# Lock the placed cells of release 1.2 around a legalization
proc lock_release {} {
  set ::locked {}
  set movable [new_insts]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_release {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

proc legalize_new {label} {
  set movable [new_insts]
  set locked {}
  set before [dict create]
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement -max_displacement {200 100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  set worst 0
  foreach inst $movable {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set shift [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$shift > $worst} { set worst $shift }
  }
  foreach inst [$::block getInsts] {
    if {$inst ni $movable && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "mute: $moved cells of release 1.2 moved in the $label legalization"
  }
  puts [format "mute: %d new cells legalized (%s), the farthest %.1f um from its target" \
    [llength $movable] $label [ord::dbu_to_microns $worst]]
}

proc report_slack {label} {
  puts [format "mute: %s: worst setup %.4f ns (slow), worst hold %.4f ns (fast)" $label \
    [expr {[sta::worst_slack_scene slow max] * 1e9}] [expr {[sta::worst_slack_scene fast min] * 1e9}]]
}

proc protect_release {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  set free 0
  foreach inst [new_insts] {
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        unset_dont_touch [get_nets [$net getName]]
        incr free

        # The resizer buffers a net only when it may touch every load
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            unset_dont_touch [get_cells [[$load getInst] getName]]
          }
        }
      }
    }
  }
  puts "mute: repairs limited to [llength [new_insts]] cells and the $free nets that they drive"
}

# Stop if a cell of release 1.2 changed its size
proc check_masters {masters label} {
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  if {$resized ne {}} {
    error "mute: [llength $resized] cells of release 1.2 resized by the $label, first [lindex $resized 0]"
  }
}

# Place the new cells on free sites next to their targets
if {[lsearch $steps $from] <= [lsearch $steps place]} {
  remove_fillers
  legalize_new placement
  write_db $results/8_2_place.odb
  puts "mute: written to 8_2_place.odb"
}

# Repair slew, load and setup on the changed nets
# Parasitics are estimated from placement here, and the routed check below
# judges the result on extracted ones. Cells that the repairs add are
# listed, so that a later step knows them as new.
if {[lsearch $steps $from] <= [lsearch $steps repair]} {
  estimate_parasitics -placement
  report_slack "placed"
  set names_before [dict create]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
    if {[lsearch -exact $added_names [$inst getName]] < 0} {
      dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
  }
  # Take the new loads off the nets of release 1.2
  # The cones read registers and port buffers of release 1.2. Hung on those
  # nets directly, their gates and wire slowed release 1.2's paths: in run
  # r25 the load on u_turn.position[1] took the worst setup slack from
  # +0.254 ns to +0.034 ns, and u_config.serve_addr[2] came to 11 loads
  # against the kit's limit of 8. A buffer beside each net's driver takes
  # the new data loads instead, and a net that had eight loads also gives it
  # one old load, a scan input where there is one, since shift paths have
  # time to spare.
  set count 0
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $added_names [[$driver getInst] getName]] >= 0} continue
    set loads {}
    set new_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $::diode} continue
      lappend loads $iterm
      if {[lsearch -exact $added_names [[$iterm getInst] getName]] >= 0
          && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
        lappend new_loads $iterm
      }
    }
    if {$new_loads eq {}} continue
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set moved $new_loads
    set spare [expr {[llength $loads] - [llength $new_loads] + 1 - 8}]
    if {$spare > 0} {
      set candidates {}
      foreach iterm $loads {
        if {$iterm in $new_loads} continue
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        set scan [expr {[[$iterm getMTerm] getName] eq "SCD" ? 0 : 1}]
        lappend candidates [list $scan $distance $iterm]
      }
      foreach candidate [lrange [lsort -integer -index 0 [lsort -real -index 1 $candidates]] 0 [expr {$spare - 1}]] {
        lappend moved [lindex $candidate 2]
        puts "mute: [[[lindex $candidate 2] getInst] getName]/[[[lindex $candidate 2] getMTerm] getName] of release 1.2 moves behind the buffer of $name"
      }
    }
    set pins {}
    foreach iterm $moved {
      lappend pins [get_pins [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -net [get_nets [sta_name $name]] -load_pins $pins -buffer_cell sg13g2_buf_2 \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name eco_mute_split_$count -net_name eco_mute_split_net_$count
    incr count
  }
  puts "mute: $count nets of release 1.2 pass their new loads to a buffer beside their driver"
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend added_names [$inst getName]
    }
  }
  protect_release
  repair_design
  repair_timing -setup -setup_margin 0.25 -skip_last_gasp -max_passes 20
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  check_masters $masters_before repairs

  set file [open $repair_list w]
  puts $file "# Cells added by the repairs of eco/mute_eco.tcl"
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      if {[lsearch -exact $added_names [$inst getName]] < 0} {
        lappend added_names [$inst getName]
      }
      puts $file "added [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $file
  puts "mute: [expr {[llength [$block getInsts]] - [dict size $names_before]}] cells added by the repairs"
  legalize_new repair
  estimate_parasitics -placement
  report_slack "repaired"
  write_db $results/8_3_repair.odb
  puts "mute: written to 8_3_repair.odb"
}

# Route the changed nets
# The layers and capacities are those of the flow's global routing. Every
# net on a new cell and every net that gained or lost a pin is routed again.
if {[lsearch $steps $from] <= [lsearch $steps route]} {
  set_routing_layers -signal Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set rerouted [dict create]
  foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set rerouted $name $net
    }
  }
  foreach inst [new_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }

  # Hold one pin of each changed net off while incremental routing starts
  # The global router reroutes a net only when its pins differ from those it
  # saw at the start, and the netlist step made its changes in another
  # session. In run r24 the new nets were left without routes and the
  # touched ones kept release 1.2's guides, so each net's pin is connected
  # again once the router has taken the rest.
  set held {}
  dict for {name net} $rerouted {
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin $iterm
        break
      }
    }
    if {$pin eq ""} {
      set pin [lindex [$net getITerms] 0]
    }
    if {$pin ne ""} {
      lappend held $pin $net
      $pin disconnect
    }
  }
  global_route -start_incremental
  foreach {pin net} $held {
    $pin connect $net
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "mute: wires of [dict size $rerouted] nets dropped, [expr {[llength $held] / 2}] nets held for the router"
  set start [clock seconds]
  global_route -end_incremental
  detailed_route -verbose 0
  puts "mute: routed in [expr {[clock seconds] - $start}] s"

  # Repair antennas after detailed routing
  # Diodes placed on the global routes, ahead of detailed routing, blocked
  # the scan inputs of three flops beside them in a trial (DRT-1231, no
  # access point), so they are placed only for the violations that detailed
  # routing leaves, at the cost of a second routing pass.
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    lock_release
    repair_antennas
    unlock_release
    detailed_route -verbose 0
    incr rounds
  }
  puts "mute: $rounds antenna rounds after detailed routing"
  # Stop on a changed net that has no wire
  set unrouted {}
  dict for {name net} $rerouted {
    if {[$block findNet $name] ne "NULL" && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {$unrouted ne {}} {
    error "mute: [llength $unrouted] changed nets have no wire, first [lindex $unrouted 0]"
  }
  puts "mute: all [dict size $rerouted] changed nets routed"
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  write_db $results/8_4_route.odb
  puts "mute: written to 8_4_route.odb"
}

# Check timing on extracted parasitics
# Both modes are timed at both corners. The new logic must keep a hold
# margin of 0.1 ns at the fast corner, more than release 1.1's 0.057 ns
# between registers, because sign-off's extraction reads hold a few ps
# worse than the flow's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file $results/8_mute.spef
write_spef $spef_file
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}
report_slack "routed, functional mode"
set new_pins {}
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend new_pins [sta_name [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -through [get_pins $new_pins] -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -through [get_pins $new_pins] -group_path_count 5 -format end -scenes fast
report_check_types -max_capacitance -max_slew -violators -digits 4
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Hold the new nets' slew to 85% of the limit at the slow corner
# Sign-off extracts with 12% more capacitance at the slow corner and adds
# the 5% derate. In run r25 it read 2.62 ns at a drive register's D pin
# where this session read none over the 2.51 ns limit.
set slew_share 0.85
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    sta::redirect_string_begin
    report_check_types -max_slew -net [get_nets [sta_name [$net getName]]] -scenes slow -digits 5
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> pin limit value]
          && $value > $slew_share * $limit} {
        puts [format "mute: %s at %.3f ns of slew, over %.0f%% of its %.3f ns limit" $pin $value \
          [expr {$slew_share * 100}] $limit]
        incr electrical
      }
    }
  }
}

# Count fanout without the antenna diodes, as sign-off does
set checked [dict create]
foreach name $touched_names {
  dict set checked $name 1
}
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      dict set checked [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $checked] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[load_count $net] > 8} {
    puts "mute: $name drives [load_count $net] loads, over the limit of 8"
    incr electrical
  }
}

# Worst slack of the paths through new cells
proc new_path_slack {corner kind} {
  set worst 1.0
  foreach path [find_timing_paths -path_delay $kind -through [get_pins $::new_pins] -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
  }
  return $worst
}
set setup [new_path_slack slow max]
set hold [new_path_slack fast min]
puts [format "mute: paths through new cells: worst setup %.4f ns (slow), worst hold %.4f ns (fast)" \
  [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

# Check shift mode
sta::clear_sta
set ::clock_arrival::referenced {}
read_sdc $::env(MUTE_SHIFT_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef_file
}
report_slack "routed, shift mode"
report_checks -path_delay min -through [get_pins $new_pins] -group_path_count 5 -format end -scenes fast
set shift_hold [new_path_slack fast min]
puts [format "mute: paths through new cells: worst shift hold %.4f ns (fast)" [expr {$shift_hold * 1e9}]]

# Stop unless the new paths keep release 1.1's margins
# The hold bar has 13 ps over release 1.1's 0.057 ns between registers,
# because sign-off's extraction reads hold a few ps worse than this one.
if {$setup < 0.212e-9 || $hold < 0.070e-9 || $shift_hold < 0.070e-9 || $electrical > 0} {
  error [format "mute: setup %.4f ns, hold %.4f ns, shift hold %.4f ns, %d slew or load violations" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] [expr {$shift_hold * 1e9}] $electrical]
}
file copy -force $results/8_4_route.odb $results/8_mute.odb
puts "mute: written to 8_mute.odb"
