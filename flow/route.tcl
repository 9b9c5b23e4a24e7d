# Homer-ACQ routing

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir

# Route on 14 threads, a fixed count so that the stage repeats exactly
set route_threads 14
set_thread_count $route_threads

# Fill cells of every threshold voltage, since the placer fills a gap only with the implant
# of its neighbours and stops with DPL-0050 when that flavour is missing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Report setup at SS
# Hold is left to the sessions with one corner, because with both corners loaded axi_clk
# takes its source latency from one corner and its network latency from the other.
proc timing_summary {stage} {
  set line [format "%s: setup WNS %.1f ps TNS %.1f ps at SS" \
    $stage [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
  puts "route: $line"
  return "$line\n"
}

# Slew margin of the scan_en nets at global route
# These nets cross the core on M3 to the clock gate copies. In run clean-9 the routed slew
# at a gate's test enable was up to 1.39 times the global-route estimate (0.234 ns estimated,
# 0.324 ns routed at FF, u_metric_gate.u_icg_g7/SE on net3788), so the 10% margin of the
# design's repair left two pins over the 0.32 ns limit. At 40% the estimate stays under
# 0.192 ns, and 1.39 times that is 0.267 ns. The nets are constant in both modes, so their
# buffers time nothing.
set scan_enable_slew_margin 40

# Setup margin of the repair at global route, in ps (below)
set setup_margin 25.0

# Return the nets of the scan_en distribution: the port's net and every net behind a
# buffer or inverter on it
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "route: no port scan_en"
  }
  set nets [dict create]
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Repair the slew of the scan_en nets alone, with their own margin
# Every other net is dont_touch for the resizer during this repair and is released after.
# Returns the number of scan_en nets and of cells added.
proc repair_scan_enable {margin} {
  set block [ord::get_db_block]
  set scan_nets [dict create]
  foreach net [scan_enable_nets] {
    dict set scan_nets [$net getName] 1
  }
  if {[dict size $scan_nets] < 2} {
    error "route: found [dict size $scan_nets] scan_en nets"
  }
  set marked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $scan_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend marked $net
  }
  set before [llength [$block getInsts]]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  foreach net $marked {
    $net setDoNotTouch 0
  }
  return [list [dict size $scan_nets] [expr {[llength [$block getInsts]] - $before}]]
}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# Read the design with its clock tree
read_libraries
read_db [file join $build_dir 4_cts.odb]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints [file join $root_dir constraints func.sdc]

# Route globally on M2 to M7, the clock on M4 and up
set start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose
set summary "global route: [elapsed $start]\n"

# Repair setup with global route parasitics
# Hold was repaired after the tree with a margin that covers the routed parasitics.
set start [clock seconds]
estimate_parasitics -global_routing
append summary [timing_summary "global route"]
# scan_en is free for the repair, which leaves nets under case analysis alone
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set scan_enable_repair [repair_scan_enable $scan_enable_slew_margin]
append summary [format "scan_en nets: %d, buffers added at a %.0f%% slew margin: %d\n" \
  [lindex $scan_enable_repair 0] $scan_enable_slew_margin [lindex $scan_enable_repair 1]]
# The repair aims at +25 ps of setup: the block's setup aim at SS is +20 ps, and the
# enable path of a clock gate near the root (_68499_/ENA, run dev-19) came out at +8.4 ps
# routed after a repair to 0 ps at global route (+4.2 ps there). The 5 ps over the aim are
# for paths that the extraction makes slower than the global-route estimate.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
append summary [timing_summary "global route repaired"]
append summary "repair: [elapsed $start]\n"

# Check antennas on the global routes
# The ASAP7 technology LEF has no antenna rules, so this finds nothing unless the rules change.
set antenna_violations [check_antennas -report_file [file join $report_dir antenna_global.rpt]]
if {$antenna_violations} {
  repair_antennas -iterations 5
  check_placement -verbose
}

write_db [file join $build_dir 5_1_global.odb]

# Route in detail
# Stop after eight iterations. The router comes down to about 60 markers by then and
# gains almost nothing in its later iterations, which take over five minutes each here, and
# the markers that remain are listed for repair on the routed database.
set start [clock seconds]
set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter 8 -verbose 1
write_db [file join $build_dir 5_2_droute.odb]
if {![grt::have_routes] || ![design_is_routed]} {
  error "route: the design has unrouted nets"
}
set antenna_violations [check_antennas -report_file [file join $report_dir antenna.rpt]]
if {$antenna_violations} {
  error "route: $antenna_violations antenna violations after detailed routing"
}
append summary "detailed route: [elapsed $start]\n"

# Count the router's markers
if {![file exists $drc_report]} {
  error "route: the router wrote no DRC report"
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
append summary "detailed route markers: $markers\n"
if {$markers} {
  puts "route: $markers DRC markers remain, see $drc_report"
}

# Fill every row
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db [file join $build_dir 5_route.odb]
write_report route_summary.rpt $summary
puts "route: summary\n$summary"
