# Homer-ACQ functional mode

set core_period 889.0
set axi_period [expr {2 * $core_period}]

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# AXI4-Lite clock
set axi_gate {}
foreach cell [get_fanout -from [get_ports axi_phase] -flat -only_cells -endpoints_only] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend axi_gate $cell
  }
}
if {[llength $axi_gate] != 1} {
  error "func.sdc: expected one clock gate behind axi_phase, found [llength $axi_gate]"
}
# Define axi_clk at the output of the clock gate that axi_phase enables. The gate passes
# every second core_clk pulse, and defining the divided clock there keeps both domains on one tree.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Mode
# Hold scan_en low in functional mode: the SDFH scan inputs and every clock gate test
# enable then stay inactive, so only functional paths are timed.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM has a typical view only, so its cell delays get 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Sample bus and dispersion ready
set sample_inputs [get_ports {smp_data[*] smp_valid smp_frame disp_ready}]
set_input_delay {*}$core_outside -max 355.0 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Dispersion command
set disp_outputs [get_ports {disp_valid disp_value[*]}]
set_output_delay {*}$core_outside -max 400.0 $disp_outputs
set_output_delay {*}$core_outside -min 0.0 $disp_outputs

# Result port and interrupt
set_input_delay {*}$core_outside -max 445.0 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_disp[*] res_timing[*] res_freq[*] res_metric[*] irq}]
set_output_delay {*}$core_outside -max 445.0 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 890.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 890.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Resets and clock phase
set core_controls [get_ports {core_rst_n axi_phase}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_controls
set_input_delay {*}$core_outside -min 0.0 $core_controls
set_input_delay {*}$axi_outside -max [expr {0.5 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_rst_n]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
