# Homer-ACQ routing of the hold repair

# Route on six threads, a fixed count so that the stage repeats exactly
set_thread_count 6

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
set summary "changes: $swaps swaps to RVT, $buffers hold buffers\n"

# Keep the routed database as it is when nothing is to change
if {![llength $changes]} {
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
if {!$buffers} {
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
remove_fillers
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

# Find the area that the changed nets may use: their guides and 2 um around them
set x1 ""
dict for {name net} $touched {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
if {$x1 eq ""} {
  error "eco: the changed nets have no global route"
}
set margin [expr {2 * [$block getDefUnits]}]
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set outer [list [expr {$x1 - 2 * $margin}] [expr {$y1 - 2 * $margin}] [expr {$x2 + 2 * $margin}] [expr {$y2 + 2 * $margin}]]
append summary [format "routing area: %.2f %.2f %.2f %.2f um\n" {*}[lmap value $area {expr {$value / 1000.0}}]]

proc overlaps {box limits} {
  lassign $limits x1 y1 x2 y2
  expr {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2}
}

# Hide every net that keeps out of that area from the detailed router
# Given the whole routed design, the detailed router visits every tile of the die, which
# took about an hour on six threads. The nets whose guides reach into the area stay as they
# are, so that the router sees them with every rule and may mend them. Every other net has
# its wire detached, its guides kept in a list and its cell pins taken off for the time of
# the route, and becomes a special net with a copy of its shapes within 4 um of the
# changed nets. The pins are taken off because the router stops with DRT-0300 on a signal
# pin of a special net. The copies alone are not enough near the changes: the router took
# them as fixed shapes and missed a corner spacing to one of them, which the sign-off's
# routing check found.
set start [clock seconds]
set held {}
set held_shapes 0
set near_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  set near 0
  set beside 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[overlaps $box $area]} {
      set near 1
      break
    }
    if {[overlaps $box $outer]} {
      set beside 1
    }
  }
  if {$near} {
    incr near_nets
    continue
  }
  set wire [$net getWire]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set special_wire ""
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {$beside && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {![overlaps $box $outer]} continue
      if {$special_wire eq ""} {
        set special_wire [odb::dbSWire_create $net ROUTED]
      }
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  lappend held [list $net $wire $guides $special_wire $iterms]
}
append summary "nets near the changes: $near_nets\n"
append summary "held nets: [llength $held], $held_shapes shapes near the changes\n"

# Route the changed nets in detail
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
set markers [count_markers $drc_report]

# Give every held net back its wire, guides and pins
foreach entry $held {
  lassign $entry net wire guides special_wire iterms
  if {$special_wire ne ""} {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
  foreach iterm $iterms {
    $iterm connect $net
  }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer gx1 gy1 gx2 gy2 congested jumper connected
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] $congested]
    if {$jumper} {
      $new_guide setIsJumper 1
    }
    if {$connected} {
      $new_guide setIsConnectedToTerm 1
    }
  }
}
append summary "detailed route: [elapsed $start], router markers $markers\n"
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
