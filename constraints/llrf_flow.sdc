# Verona-LLRF flow constraints

# clk_dsp
create_clock -name clk_dsp -period 8.333 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]

# clk_evt
create_clock -name clk_evt -period 8.0 [get_ports clk_evt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_evt]

# clk_apb
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

# Scan clocks of the three trees
# Created on the multiplexers' scan inputs, so that the functional clocks
# still pass the same multiplexers. The tree builder stops on a clock that
# shares a tree with another, so they exist only once the tree is built;
# until then scan_clk times all three trees as one.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  # Tree of the clk_dsp domain.
  create_generated_clock -name scan_clk_dsp -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_dsp_mux.u_cell/A1]
  # Tree of the clk_evt domain.
  create_generated_clock -name scan_clk_evt -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_evt_mux.u_cell/A1]
  # Tree of the clk_apb domain.
  create_generated_clock -name scan_clk_apb -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_apb_mux.u_cell/A1]
  set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk_dsp scan_clk_evt scan_clk_apb}]
}

# Hold uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]

# Built tree
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional against scan clocks
# test_mode selects one set at the root multiplexers and changes only with
# the clocks stopped, so the two sets never clock one path.
set_clock_groups -logically_exclusive \
  -group [get_clocks {clk_dsp clk_evt clk_apb}] \
  -group [get_clocks scan_clk*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Electrical limits
set_max_fanout 8 [current_design]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the registers' mean clock arrival
source /opt/signoff/sdc.tcl

# Probe input
set dsp [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp -max 3.75 [get_ports probe_*]
set_input_delay {*}$dsp -min 0.4 [get_ports probe_*]

# Drive output
set_output_delay {*}$dsp -max 3.3 [get_ports drive_*]
set_output_delay {*}$dsp -min -0.2 [get_ports drive_*]

# Timing events
set evt [at_mean_arrival clk_evt]
set_input_delay {*}$evt -max 4.0 [get_ports evt_*]
set_input_delay {*}$evt -min 0.5 [get_ports evt_*]

# APB
set apb [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# Budgeted from the scan clock's source here. The shift mode constraints
# count them from each tree's mean arrival. test_se is left free, so that
# shift paths get hold repair with the functional paths.
set scan_ports [get_ports {test_si[*] test_se}]
set_input_delay -clock scan_clk -max 10.0 $scan_ports
set_input_delay -clock scan_clk -min 0.0 $scan_ports
set_output_delay -clock scan_clk -max 10.0 [get_ports test_so*]
set_output_delay -clock scan_clk -min 0.0 [get_ports test_so*]

# Crossings between clk_dsp and clk_evt
# Every crossing ends in a two-stage synchronizer or in data held stable by
# its handshake, so bound the skew to one clk_evt period and check no hold.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_evt] -to [get_clocks clk_dsp]
# Same bound toward clk_evt.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_evt]
# Synchronizer takes any arrival into clk_dsp.
set_false_path -hold -from [get_clocks clk_evt] -to [get_clocks clk_dsp]
# Synchronizer takes any arrival into clk_evt.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_evt]

# Crossings between clk_dsp and clk_apb
# Same scheme, bounded to one clk_dsp period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_dsp]
# Same bound toward clk_apb.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_apb]
# Synchronizer takes any arrival into clk_dsp.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_dsp]
# Synchronizer takes any arrival into clk_apb.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_apb]

# Crossings between the scan trees
# No chain passes from one tree to another, and the functional paths between
# the trees are crossings, so bound them to one scan period and check no hold.
if {$tree_built} {
  # Bound toward the clk_dsp tree.
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {scan_clk_evt scan_clk_apb}] -to [get_clocks scan_clk_dsp]
  # Same bound toward the other trees.
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk_dsp] -to [get_clocks {scan_clk_evt scan_clk_apb}]
  # Paths into the clk_dsp tree take any arrival while shifting.
  set_false_path -hold -from [get_clocks {scan_clk_evt scan_clk_apb}] -to [get_clocks scan_clk_dsp]
  # Paths out of the clk_dsp tree likewise.
  set_false_path -hold -from [get_clocks scan_clk_dsp] -to [get_clocks {scan_clk_evt scan_clk_apb}]
}

# Asynchronous resets
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_evt 0.0 [get_ports rst_evt_n]
set_input_delay -clock clk_apb 0.0 [get_ports rst_apb_n]

# Each raw reset asserts at any time and is released through a two-stage
# synchronizer, so bound it to one period of its clock and check no hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_dsp_n]
# Same scheme for the clk_evt reset.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_evt_n]
# Same scheme for the clk_apb reset.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_apb_n]
# Release is synchronized, so removal is met by construction.
set_false_path -hold -from [get_ports {rst_dsp_n rst_evt_n rst_apb_n}]
