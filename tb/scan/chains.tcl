# Scan chain tracer

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan: no block in $::env(SCAN_DB)"
}

# Write the netlist without physical-only cells
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(SCAN_NETLIST)
puts "scan: netlist written to $::env(SCAN_NETLIST)"

# Find the next chain element behind a net
# Repair and port buffering may put buffers or inverters into a chain, so
# search through them and count the inversions.
proc next_element {net chain} {
  set queue [list [list $net 0]]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net invert
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "test_so\[$chain\]"} {
        lappend found [list port $bterm $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst $invert]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb|and2)} $master -> kind]
                && ($kind ne "and2" || $pin eq "A")} {
        # The scan output gate passes its A input while test_mode is 1.
        set flip [expr {$kind eq "inv" ? !$invert : $invert}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain from test_si to test_so
set table [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "test_si\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: test_si\[$chain\] is not connected"
  }
  set net [$bterm getNet]
  set length 0
  set invert 0
  while 1 {
    set found [next_element $net $chain]
    if {[llength $found] != 1} {
      error "scan: chain $chain has [llength $found] successors after $length flops"
    }
    lassign [lindex $found 0] kind object flip
    set invert [expr {$invert ^ $flip}]
    if {$kind eq "port"} break
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan: [$object getName] ends chain $chain with no net on Q"
    }
  }
  puts "scan: chain $chain has $length flops, [expr {$invert ? "inverting" : "not inverting"}]"
  puts $table "$chain $length $invert"
}
close $table
