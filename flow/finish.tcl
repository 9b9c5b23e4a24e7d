# Homer-ACQ final database

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir
set_thread_count $thread_count

set spef [file join $build_dir 6_final.spef]
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_L}

# Read the routed design
read_libraries $final_vts
read_db [file join $build_dir 5_lead.odb]
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]
set ::clock_tree_built 1
read_constraints [file join $root_dir constraints func.sdc]

# Connect the supply pins of every cell added since the floorplan
global_connect

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells $physical_cells [file join $build_dir 6_final.v]
puts "finish: wrote the database, DEF and netlist"

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Report setup at SS
# Hold is reported by the sessions with one corner, because with both corners loaded
# axi_clk takes its source latency from one corner and its network latency from the other.
set summary [format "func: setup WNS %.1f ps TNS %.1f ps at SS\n" \
  [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
sta::redirect_string_begin
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_design_area
set timing_text [sta::redirect_string_end]
write_report final_timing.rpt $timing_text

# Count cells by kind
set counts [dict create cells 0 fill 0 taps 0 clock_buffers 0 buffers 0 flops 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match FILLER* $master]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[string match SDFH* $master]} { dict incr counts flops }
    if {[string match BUF* $master]} {
      dict incr counts buffers
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        dict incr counts clock_buffers
      }
    }
  }
}
dict for {key value} $counts {
  append summary "$key $value\n"
}
write_report final_summary.rpt $summary
puts "finish: summary\n$summary"
