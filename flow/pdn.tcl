# Verona-LLRF power grid

# Check the grid when sourced again after pdngen
# Only the macros are fixed yet, so every macro supply pin is checked; the
# cells join the rails once they are placed.
set vdd [[ord::get_db_block] findNet VDD]
if {$vdd ne "NULL" && [llength [$vdd getSWires]]} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  return
}

# Supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The TopMetal2 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro masters
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]

# Upright macros
# Their Metal4 supply pins run north-south, so Metal5 straps cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name sram_upright -macro -cells $srams -orient {R0 MX} -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# Rotated macros
# Their Metal4 supply pins run east-west, parallel to Metal5, so stacked vias
# join them to the TopMetal1 straps that cross them.
define_pdn_grid -name sram_rotated -macro -cells $srams -orient {R90 R270} -voltage_domains CORE -halo {2.0 2.0}
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
