# Homer-ACQ routing of the hold repair

# Route on 14 threads, as the route stage does, a fixed count so that the stage repeats exactly
set_thread_count 14

set db [ord::get_db]
set output [file join $build_dir 5_eco.odb]
set drc_report [file join $report_dir eco_route_drc.rpt]
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

proc count_markers {path} {
  if {![file exists $path]} {
    error "eco: the router wrote no report $path"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Gather the changes that passed the check at SS
set changes {}
foreach change_mode {func shift} {
  foreach change [read_lines [change_list $change_mode]] {
    if {[lsearch -exact $rejected $change] < 0} {
      lappend changes $change
    }
  }
}
set swaps [llength [lsearch -all -index 0 $changes swap]]
set buffers [llength [lsearch -all -index 0 $changes buffer]]

# The SRAM pin stages that the lead sessions chose to move (flow/lead.tcl, move_choose)
set moves_file [file join $build_dir eco_moves.txt]
if {![file exists $moves_file]} {
  error "eco: $moves_file is missing"
}
set moves [read_lines $moves_file]
foreach move $moves {
  if {[llength $move] != 6 || [lindex $move 0] ne "move"} {
    error "eco: cannot read the move $move"
  }
}
set summary "changes: $swaps swaps to RVT, $buffers hold buffers, [llength $moves] SRAM pin stages moved\n"

# Keep the routed database as it is when nothing is to change
if {![llength $changes] && ![llength $moves]} {
  write_db $output
  append summary "no change, the routed database is kept\n"
  write_report eco_route.rpt $summary
  puts "eco: summary\n$summary"
  exit
}

# Swap cells to their RVT twins in the database, ahead of the incremental global route
# A twin keeps the outline and pins of its cell, so its wires stay. Swapped with
# replace_cell while the incremental global route was open, 44 cells took the wires of 107
# nets with them in the first trial.
set start [clock seconds]
foreach change [lsearch -all -inline -index 0 $changes swap] {
  lassign $change kind name master
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  if {![$inst swapMaster [$db findMaster $master]]} {
    error "eco: swapping $name to $master failed"
  }
}

# List the nets that have no wire yet, such as unused ports
set unrouted_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    dict set unrouted_before [$net getName] 1
  }
}

# Keep the wires as they are when the changes are swaps alone
# A swap keeps the outline and pins of its cell, so no net needs routing and the fill
# cells stay where they are.
if {!$buffers && ![llength $moves]} {
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  connect_supply_pins
  write_db $output
  append summary "swaps alone, no net to route, the wires and fill are kept\n"
  write_report eco_route.rpt $summary
  puts "eco: summary\n$summary"
  exit
}

# Free the rows and open the incremental global route
# The layers are those of the route stage. Without them the detailed router of run clean-9
# read 1,429 spacing markers on M1 and M2 in the routed design before its first iteration.
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# Insert the hold buffers and note the nets whose pins change
set touched [dict create]
set new_cells [dict create]
foreach change [lsearch -all -inline -index 0 $changes buffer] {
  set net [sta::sta_to_db_net [get_nets -of_objects [sta::find_pin [lindex $change 1]]]]
  dict set touched [$net getName] $net
  set cell [apply_change $change]
  dict set new_cells $cell 1
}

# Move and size the SRAM pin stages, and note their nets
# A move is an offset in um from the stage's routed place; the placer legalizes the stage
# with the new cells.
set move_report ""
set dbu [$block getDbUnitsPerMicron]
foreach move $moves {
  lassign $move kind sram name dx dy master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no pin stage $name"
  }
  lassign [$inst getLocation] x0 y0
  $inst setLocation [expr {$x0 + int(round($dx * $dbu))}] [expr {$y0 + int(round($dy * $dbu))}]
  $inst setPlacementStatus PLACED
  if {[[$inst getMaster] getName] ne $master} {
    replace_cell [sta::find_instance $name] $master
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $name/$pin has no net"
    }
    dict set touched [$net getName] $net
  }
  dict set new_cells $name [list $x0 $y0]
}

# Legalize the new cells alone
# Every other cell is locked for the placer and unlocked again afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach move $moves {
  lassign $move kind sram name dx dy master
  set inst [$block findInst $name]
  lassign [dict get $new_cells $name] x0 y0
  lassign [$inst getLocation] x1 y1
  append move_report [format "%s pin stage %s as %s moved %+.3f %+.3f um, legalized at %+.3f %+.3f um from %.3f %.3f um\n" \
    $sram $name [[$inst getMaster] getName] $dx $dy [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
append summary $move_report

# Remove the wires of the changed nets and route them globally
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route in detail every net that has no wire now and had one before
# These are the nets of the buffers and any net that the global router took as changed.
set touched [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $unrouted_before [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
append summary "nets to route: [dict size $touched]\n"
append summary "edits and global route: [elapsed $start]\n"

# Route every net again in detail along its global route
# The detailed router, given the routed design with the new nets, read 1,429 spacing
# markers on M1 and M2 in the wires that it kept and did not clear them in run clean-9, nor
# in a trial on the dev-b8 database. Routing the changed nets alone with the other nets
# hidden from the router was tried twice on the dev-b8 database, and the sign-off's routing
# check then found 57 and 10 markers next to the hidden nets and their pins. Every wire is
# therefore taken out, the guides are kept, and the router routes the design as the route
# stage does. The hold margin of the choice covers the change that this brings.
set start [clock seconds]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
append summary "wires taken out: $destroyed\n"
detailed_route -output_drc $drc_report -droute_end_iter 12 -verbose 1
set markers [count_markers $drc_report]
append summary "detailed route of the whole design: [elapsed $start], router markers $markers\n"
if {$markers} {
  error "eco: the detailed router left $markers markers, see $drc_report"
}

dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    error "eco: net $name has no wire after detailed routing"
  }
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill every row again and connect the supplies
filler_placement $filler_cells
check_placement -verbose
connect_supply_pins

write_db $output
write_report eco_route.rpt $summary
puts "eco: summary\n$summary"
