# Homer-ACQ scan shift mode

set shift_period 5000.0

# Shift clock
# In shift every clock gate passes every edge, axi_clk included, so core_clk alone clocks
# all flops and no divided clock is defined.
create_clock -name core_clk -period $shift_period [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Mode
# Hold scan_en high in shift: every flop takes its scan input and the test enable of every
# clock gate opens the gate.
set_case_analysis 1 [get_ports scan_en]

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
set shift_outside [at_mean_arrival core_clk]
set port_delay [expr {0.4 * $shift_period}]

# Every port at 40% of the shift period
set data_inputs [get_ports -filter "direction == input" {smp_* disp_ready res_ready s_axi_* core_rst_n axi_rst_n axi_phase scan_en scan_in[*]}]
set_input_delay {*}$shift_outside -max $port_delay $data_inputs
set_input_delay {*}$shift_outside -min 0.0 $data_inputs
set data_outputs [all_outputs]
set_output_delay {*}$shift_outside -max $port_delay $data_outputs
set_output_delay {*}$shift_outside -min 0.0 $data_outputs
