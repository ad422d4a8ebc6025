# Verona-LLRF scan insertion

set block [ord::get_db_block]

# Chains of each tree, as the constraints number them
set ::scan_chains {dsp {0 1 2 3 4 5} evt {6} apb {7}}

# Follow a clock net back to its root multiplexer
proc clock_domain {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [string map {"\\" ""} [$inst getName]]
    if {[regexp {^u_clk_(dsp|evt|apb)_mux[./]u_cell$} $name -> domain]} {
      return $domain
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# List the scan flops
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}

# Replace every flop by its scan twin before the power grid
# scan_replace crashes once the grid exists. Sourced again after global
# placement, this file stitches the chains instead.
if {![llength $flops]} {
  puts "scan: replacing $plain flops"
  scan_replace

  # Tie scan enable to test_se
  set enable [[$block findBTerm test_se] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $enable
    incr count
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      utl::error FLW 921 "scan: [$inst getName] has no scan twin"
    }
  }
  puts "scan: $count scan flops on test_se"
  return
}

# Sort the scan flops by tree
set members {dsp {} evt {} apb {}}
foreach inst $flops {
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 922 "scan: [$inst getName] is clocked by none of the root multiplexers"
  }
  dict lappend members $domain $inst
}

# Split the chains by flop count
# Each tree gets at least one chain and the rest follow the counts; the
# constraints name the chain of every test port, so the split must match.
set total [llength $flops]
set split {}
foreach domain {evt apb} {
  dict set split $domain [expr {max(1, round(8.0 * [llength [dict get $members $domain]] / $total))}]
}
dict set split dsp [expr {8 - [dict get $split evt] - [dict get $split apb]}]
foreach domain {dsp evt apb} {
  set count [llength [dict get $members $domain]]
  puts "scan: $domain tree $count flops, [dict get $split $domain] chains"
  if {[dict get $split $domain] != [llength [dict get $::scan_chains $domain]]} {
    utl::error FLW 923 "scan: the $domain tree needs [dict get $split $domain] chains, the constraints give it [llength [dict get $::scan_chains $domain]]"
  }
}

# Order flops along a chain in bands from south to north
proc serpentine {insts} {
  set band 30000
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Connect an input pin to the net of a driver, creating it if needed
proc drive_from {block driver load} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {"\\" "" "." "_" "\[" "_" "\]" "_" "$" "_"} [[$driver getInst] getName]]"]
    $driver connect $net
  }
  $load connect $net
}

# Stitch each tree's chains in vertical slabs
foreach domain {dsp evt apb} {
  set chains [dict get $::scan_chains $domain]
  set sorted {}
  foreach inst [dict get $members $domain] {
    lappend sorted [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set count [llength $sorted]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]

  foreach chain $chains {
    set slab {}
    foreach item [lrange $sorted [expr {[lsearch $chains $chain] * $per_chain}] [expr {([lsearch $chains $chain] + 1) * $per_chain - 1}]] {
      lappend slab [lindex $item 1]
    }
    set order [serpentine $slab]

    # Keep a synchronizer's first stage off the chain end
    set index [llength $order]
    while {[incr index -1] >= 0 && [string match *stage1* [[lindex $order $index] getName]]} {}
    if {$index < 0} {
      utl::error FLW 924 "scan: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Scan input to the first flop
    set scan_in [$block findBTerm "test_si\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "test_si\[$chain\]"]
    }
    [[lindex $order 0] findITerm SCD] connect [$scan_in getNet]

    # Each flop to the next
    for {set index 1} {$index < [llength $order]} {incr index} {
      drive_from $block [[lindex $order $index-1] findITerm Q] [[lindex $order $index] findITerm SCD]
    }

    # Last flop to the scan output through a gate, in place of the tie cell
    # The gate holds the output at 0 outside test mode, as the tie cell did,
    # so that the pad does not follow functional data and the output is
    # known after reset whatever the last flop holds (SRAM read data, say).
    set scan_out [$block findBTerm "test_so\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    set tail [[lindex $order end] findITerm Q]
    if {[$tail getNet] eq "NULL"} {
      $tail connect [odb::dbNet_create $block "scan_tail_$chain"]
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect [$tail getNet]
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    set gated [odb::dbNet_create $block "test_so_$chain"]
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain $domain [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
