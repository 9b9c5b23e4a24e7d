# SRAM clock lead probe: a moved chain stage, routed
#
# Moves one stage of an SRAM's clock chain on a routed database, outside the flow, routes
# the two nets of the stage again and writes the result with its extraction, so that the
# lead trim's sessions (flow/lead.tcl) can measure and trim it. Only the stage's nets are
# routed: the router keeps every other wire, so the result serves timing and not the
# sign-off's routing and DRC checks.
#
# Settings: CHECK_DATABASE, PROBE_CELL, PROBE_MOVE ("dx,dy" in um) and PROBE_OUTPUT, a
# folder that receives 5_eco.odb, eco_final.spef and route_probe.rpt.

set check_name sram-route-probe
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "probe"}]
source [file join [file dirname [info script]] layout_session.tcl]
set_thread_count 4

set database [setting CHECK_DATABASE]
check_file $database
set output [setting PROBE_OUTPUT]
file mkdir $output
read_corner ss
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $platform_dir setRC.tcl]

set stage [$block findInst [setting PROBE_CELL]]
if {$stage eq "NULL"} {
  stop "no cell [setting PROBE_CELL]"
}
if {![regexp {^(-?[0-9.]+),(-?[0-9.]+)$} [setting PROBE_MOVE] -> dx dy]} {
  stop "cannot read the offset [setting PROBE_MOVE]"
}
set nets {}
foreach pin {A Y} {
  set net [[$stage findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[$stage getName]/$pin has no net"
  }
  lappend nets $net
}

# Move the stage and legalize it alone
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
lassign [$stage getLocation] x0 y0
$stage setLocation [expr {$x0 + round($dx * $dbu)}] [expr {$y0 + round($dy * $dbu)}]
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $stage && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [$stage getLocation] x1 y1
set report [format "%s moved from %.3f %.3f to %.3f %.3f um\n" [$stage getName] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# Route the stage's nets again
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc [file join $output route_probe_drc.rpt] -droute_end_iter 4 -verbose 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    stop "[$net getName] has no wire after routing"
  }
}
append report [format "nets %s routed in %.1f min\n" [join [lmap net $nets {$net getName}] ", "] \
  [expr {([clock seconds] - $start) / 60.0}]]
filler_placement $filler_cells
global_connect
write_db [file join $output 5_eco.odb]

# Extract with the extraction rules' resistance on M8 and M9, as the flow does
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $output eco_final.spef]
set file [open [file join $output route_probe.rpt] w]
puts -nonewline $file $report
close $file
puts -nonewline $report
puts "$check_name: $session PASS"
