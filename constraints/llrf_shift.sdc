# Verona-LLRF scan shift mode

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Mode
# Scan clock at the root multiplexers, scan enable on.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input.
set_case_analysis 1 [get_ports test_se]

# Three trees
# Each multiplexer output carries scan_clk into its own tree.
create_generated_clock -name scan_clk_dsp -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_dsp_mux.u_cell/X]
# Tree of the clk_evt domain.
create_generated_clock -name scan_clk_evt -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_evt_mux.u_cell/X]
# Tree of the clk_apb domain.
create_generated_clock -name scan_clk_apb -source [get_ports scan_clk] -divide_by 1 [get_pins u_clk_apb_mux.u_cell/X]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk*]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Scan chains
# Chains 0 to 5 lie in the clk_dsp tree, chain 6 in clk_evt and chain 7 in clk_apb.
set scan_dsp [at_mean_arrival scan_clk_dsp]
set scan_evt [at_mean_arrival scan_clk_evt]
set scan_apb [at_mean_arrival scan_clk_apb]
set dsp_chains [get_ports {test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5]}]
set dsp_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5]}]
set_input_delay {*}$scan_dsp -max 10.0 $dsp_chains
set_input_delay {*}$scan_dsp -min 0.0 $dsp_chains
set_output_delay {*}$scan_dsp -max 10.0 $dsp_outputs
set_output_delay {*}$scan_dsp -min 0.0 $dsp_outputs
set_input_delay {*}$scan_evt -max 10.0 [get_ports {test_si[6]}]
set_input_delay {*}$scan_evt -min 0.0 [get_ports {test_si[6]}]
set_output_delay {*}$scan_evt -max 10.0 [get_ports {test_so[6]}]
set_output_delay {*}$scan_evt -min 0.0 [get_ports {test_so[6]}]
set_input_delay {*}$scan_apb -max 10.0 [get_ports {test_si[7]}]
set_input_delay {*}$scan_apb -min 0.0 [get_ports {test_si[7]}]
set_output_delay {*}$scan_apb -max 10.0 [get_ports {test_so[7]}]
set_output_delay {*}$scan_apb -min 0.0 [get_ports {test_so[7]}]

# Functional ports
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock scan_clk_dsp 0.0 [get_ports probe_*]
set_output_delay -clock scan_clk_dsp 0.0 [get_ports drive_*]
set_input_delay -clock scan_clk_evt 0.0 [get_ports evt_*]
set_input_delay -clock scan_clk_apb 0.0 $apb_inputs
set_output_delay -clock scan_clk_apb 0.0 $apb_outputs
set functional_inputs [get_ports {probe_* evt_* apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set functional_outputs [get_ports {drive_* apb_prdata[*] apb_pready apb_pslverr}]

# While shifting the tester holds the functional inputs steady, they reach
# only deselected D pins, and nothing samples the functional outputs, so
# bound them like asynchronous ports and check no hold.
set_max_delay 40.0 -ignore_clock_latency -from $functional_inputs
# Same bound on the functional outputs.
set_max_delay 40.0 -ignore_clock_latency -to $functional_outputs
# Functional inputs are held steady while shifting.
set_false_path -hold -from $functional_inputs
# Nothing samples the functional outputs while shifting.
set_false_path -hold -to $functional_outputs

# Crossings between the trees
# No chain passes from one tree to another, and the functional paths between
# the trees are crossings, so bound them to one scan period and check no hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {scan_clk_evt scan_clk_apb}] -to [get_clocks scan_clk_dsp]
# Same bound toward the other trees.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk_dsp] -to [get_clocks {scan_clk_evt scan_clk_apb}]
# Paths into the clk_dsp tree take any arrival while shifting.
set_false_path -hold -from [get_clocks {scan_clk_evt scan_clk_apb}] -to [get_clocks scan_clk_dsp]
# Paths out of the clk_dsp tree likewise.
set_false_path -hold -from [get_clocks scan_clk_dsp] -to [get_clocks {scan_clk_evt scan_clk_apb}]

# Asynchronous resets
set_input_delay -clock scan_clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock scan_clk_evt 0.0 [get_ports rst_evt_n]
set_input_delay -clock scan_clk_apb 0.0 [get_ports rst_apb_n]

# In test mode the raw resets reach the flops directly and stay inactive
# while shifting, so bound them to one scan period and check no hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_evt_n rst_apb_n}]
# Removal is met by holding the resets inactive through the shift.
set_false_path -hold -from [get_ports {rst_dsp_n rst_evt_n rst_apb_n}]
