# Homer-ACQ placement repair and reports

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir
set_thread_count $thread_count

# Read the globally placed design
read_libraries
read_db [file join $build_dir 3_1_global.odb]
set_dont_use $dont_use_cells
read_constraints [file join $root_dir constraints func.sdc]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Drive each scan output through a buffer of its own
# The last flop of a chain also feeds logic, and no port may meet logic without a buffer.
# The buffer starts on the flop and is legalized below.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set flop ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    error "place: no flop drives scan_out\[$chain\]"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  $port_net setSigType SIGNAL
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
if {$scan_buffers != $scan_chains} {
  error "place: buffered $scan_buffers scan outputs instead of $scan_chains"
}

# Repair slew, capacitance and fanout, then legalize
# Lift the case analysis on scan_en while repairing, because the resizer leaves a constant
# net alone and scan_en fans out to every scan flop and clock gate.
# Buffer every data input at its pin, so that no input port drives logic straight, and keep
# 10% of slew and capacitance in hand for the routed wires, which came out up to 9% over the
# placed estimate on a net of 80 loads.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -buffer_cell $port_buffer
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
connect_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop on unconstrained or unclocked logic
check_constraints func

# Write the placed design
write_db [file join $build_dir 3_place.odb]
write_def [file join $build_dir 3_place.def]
puts "place: wrote [file join $build_dir 3_place.odb]"

# Report timing at SS
estimate_parasitics -placement
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 5 -format full -fields {fanout cap slew} -digits 1
report_design_area
set timing_text [sta::redirect_string_end]
write_report place_timing.rpt $timing_text
puts [join [lrange [split $timing_text "\n"] 0 1] "\n"]

# Report the logic depth of the worst paths
set depth_lines {}
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set cells {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne [sta::top_instance] && [lsearch -exact $cells [get_full_name $inst]] < 0} {
      lappend cells [get_full_name $inst]
    }
    if {$pin eq $start} break
  }
  lappend depth_lines [format "%8.1f %3d %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [expr {max([llength $cells] - 2, 0)}] [get_full_name [$path pin]] [get_full_name $start]]
}
write_report place_depth.rpt "slack depth endpoint -> startpoint\n[join $depth_lines "\n"]\n"
puts "place: worst paths (slack ps, cells between the registers, endpoint -> startpoint)"
puts [join $depth_lines "\n"]

# Count cells by kind
set counts [dict create cells 0 flops 0 gated_flops 0 clock_gates 0 lvt 0 slvt 0 rvt 0 taps 0 buffers 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $master]} {
    dict incr counts flops
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict incr counts gated_flops
      }
    }
  }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[string match BUF* $master]} { dict incr counts buffers }
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set count_text ""
dict for {key value} $counts {
  append count_text "$key $value\n"
}
append count_text [format "slvt_share %.3f\n" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
write_report place_cells.rpt $count_text
puts "place: cell counts\n$count_text"

