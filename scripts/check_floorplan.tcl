# Homer-ACQ floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]

set database [file join $build_dir 3_place.odb]
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set floorplan_report [file join $report_dir floorplan.rpt]
set failures 0
set checks 0

proc result {name passed detail} {
  incr ::checks
  if {!$passed} {
    incr ::failures
  }
  puts [format "%s %-13s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Run one check and count a Tcl error in it as a failure
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not be checked: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Follow a net forward through buffers and return the loads that are not buffer inputs.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# Follow a net backward through buffers to the port or cell that drives it.
proc source_through_buffers {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

puts "check_floorplan: reading $database"
if {![file exists $database]} {
  puts "FAIL database      $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL database      $database holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization
check utilization {
  set file [open $floorplan_report]
  set figures [read $file]
  close $file
  foreach key {cell_area_um2 macro_area_um2 utilization} {
    if {![regexp -line "^$key (\[0-9.\]+)$" $figures -> value]} {
      error "$floorplan_report has no $key"
    }
    set start($key) $value
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set sized [expr {($start(cell_area_um2) + $start(macro_area_um2)) / $core_area}]
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set placed [expr {$placed / $core_area}]
  result utilization [expr {abs($sized - $core_utilization) < 0.005 && abs($start(utilization) - $core_utilization) < 0.005}] \
    [format "core sized at %.1f%% (target %.1f%%), %.1f%% after placement and repair" \
      [expr {100 * $sized}] [expr {100 * $core_utilization}] [expr {100 * $placed}]]
}

# Outline
check outline {
  set rectangle [[$block getDieAreaPolygon] isRect]
  set ratio [expr {double([$die dy]) / [$die dx]}]
  result outline [expr {$rectangle && abs($ratio - $aspect_ratio) < 0.005 * $aspect_ratio}] \
    [format "die %.3f x %.3f um, %s, %.4f high to 1 wide (target %.1f)" \
      [microns [$die dx]] [microns [$die dy]] [expr {$rectangle ? "rectangle" : "not a rectangle"}] $ratio $aspect_ratio]
}

# SRAM halos and keep-outs
check halos {
  set bad {}
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] != $halo || [$box yMin] != $halo || [$box xMax] != $halo || [$box yMax] != $halo} {
      lappend bad "[$inst getName] halo"
      continue
    }
    set outline [$inst getBBox]
    set x1 [expr {[$outline xMin] - $halo + 1}]
    set y1 [expr {[$outline yMin] - $halo + 1}]
    set x2 [expr {[$outline xMax] + $halo - 1}]
    set y2 [expr {[$outline yMax] + $halo - 1}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
        lappend bad "[$inst getName] row [$row getName]"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set outline [$macro getBBox]
      if {[$cell xMin] < [$outline xMax] + $halo - 1 && [$cell xMax] > [$outline xMin] - $halo + 1 &&
          [$cell yMin] < [$outline yMax] + $halo - 1 && [$cell yMax] > [$outline yMin] - $halo + 1} {
        lappend bad "[$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
  result halos [expr {[llength $macros] == 8 && [llength $bad] == 0}] \
    [format "%d SRAMs with %.1f um halos, %d intrusions %s" [llength $macros] $macro_halo [llength $bad] [lrange $bad 0 2]]
}

# Pin sides and order
check pin_sides {
  set bad {}
  set west 0
  set north 0
  set sample_y {}
  set command_y {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend bad "$name has [llength $pins] pins"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[regexp {^(smp_|disp_)} $name]} {
      if {[$box xMin] != [$die xMin]} {
        lappend bad "$name off the west edge"
      }
      incr west
      if {[regexp {^smp_data\[(\d+)\]$} $name -> bit]} {
        lappend sample_y [list $bit [$box yMin]]
      } elseif {[string match disp_* $name]} {
        lappend command_y [$box yMin]
      }
    } else {
      if {[$box yMax] != [$die yMax]} {
        lappend bad "$name off the north edge"
      }
      incr north
    }
  }
  set previous -1
  foreach pair [lsort -integer -index 0 $sample_y] {
    if {[lindex $pair 1] <= $previous} {
      lappend bad "smp_data\[[lindex $pair 0]\] out of order"
    }
    set previous [lindex $pair 1]
  }
  if {[llength $sample_y] != 256 || [llength $command_y] != 18 || [tcl::mathfunc::min {*}$command_y] <= $previous} {
    lappend bad "dispersion command not north of the sample bus"
  }
  result pin_sides [expr {[llength $bad] == 0}] \
    [format "%d pins west, %d north, sample bus in bit order %s" $west $north [lrange $bad 0 2]]
}

# SRAM orientation by column
check orientation {
  set bad {}
  foreach pattern [list $sample_sram_pattern $metric_sram_pattern] {
    set cluster {}
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        lappend cluster [list [[$inst getBBox] xMin] $inst]
      }
    }
    if {[llength $cluster] != 4} {
      lappend bad "[llength $cluster] SRAMs match $pattern"
      continue
    }
    set cluster [lsort -integer -index 0 $cluster]
    foreach entry $cluster column {left left right right} {
      set inst [lindex $entry 1]
      set orient [$inst getOrient]
      set outline [$inst getBBox]
      set clock [[$inst findITerm clk] getBBox]
      if {$column eq "left"} {
        set facing [expr {$orient eq "MY" && [$clock xMax] == [$outline xMax]}]
      } else {
        set facing [expr {$orient eq "R0" && [$clock xMin] == [$outline xMin]}]
      }
      if {!$facing} {
        lappend bad "[$inst getName] $orient in the $column column"
      }
    }
  }
  result orientation [expr {[llength $bad] == 0}] "left columns MY, right columns R0, pins facing the channel [lrange $bad 0 3]"
}

# Scan chains
check scan_chains {
  set bad {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend bad "scan_in\[$chain\] unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
      set next {}
      set ended 0
      foreach load [loads_through_buffers $net] {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {$ended || [llength $next] == 0} break
      if {[llength $next] > 1} {
        lappend bad "chain $chain forks after $length flops"
        break
      }
      set flop [lindex $next 0]
      set name [$flop getName]
      if {![dict exists $flops $name]} {
        lappend bad "chain $chain passes $name, which is no scan flop"
        break
      }
      if {[dict get $flops $name]} {
        lappend bad "$name is on two chains"
        break
      }
      dict set flops $name 1
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend bad "$name has no output net"
        break
      }
    }
    if {!$ended} {
      lappend bad "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set missing 0
  dict for {name seen} $flops {
    if {!$seen} {
      incr missing
    }
  }
  if {$missing} {
    lappend bad "$missing flops on no chain"
  }
  result scan_chains [expr {[llength $bad] == 0 && [dict size $flops] > 0}] \
    [format "%d chains over %d flops, lengths %d to %d %s" $scan_chains [dict size $flops] \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [lrange $bad 0 2]]
}

# Test enables
check scan_enable {
  set gates 0
  set flops 0
  set bad {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[string match SDFH* $master]} {
      incr flops
    } else {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [source_through_buffers $net] ne "scan_en"} {
      lappend bad [$inst getName]
    }
  }
  result scan_enable [expr {$gates > 0 && [llength $bad] == 0}] \
    [format "SE of %d clock gates and %d scan flops on scan_en, %d not %s" $gates $flops [llength $bad] [lrange $bad 0 2]]
}

# Routing layers of the settings
check layers {
  set bad {}
  if {$signal_layers ne {M1 M2 M3 M4 M5 M6 M7} || $max_routing_layer ne "M7"} {
    lappend bad "signal layers $signal_layers up to $max_routing_layer"
  }
  if {[lsort $supply_layers] ne {M1 M2 M8 M9} || $supply_pin_layer ne "M9"} {
    lappend bad "supply layers $supply_layers, pins on $supply_pin_layer"
  }
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {($supply && $layer ne $supply_pin_layer) || (!$supply && $layer ni $signal_layers)} {
          lappend bad "[$bterm getName] pin on $layer"
        }
      }
    }
  }
  result layers [expr {[llength $bad] == 0}] "signals on $signal_layers, supplies on $supply_layers, pins on their layers [lrange $bad 0 2]"
}

# Supply shapes on M3 to M7
check supply_layers {
  set straps {}
  set pads 0
  set limit [expr {round(($m9_strap_width + 0.1) * $dbu)}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      error "no special wiring on $name"
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M3 M4 M5 M6 M7}} continue
        if {[$box getDX] > $limit || [$box getDY] > $limit} {
          lappend straps "$name $layer [format %.2f [microns [$box getDX]]] x [format %.2f [microns [$box getDY]]]"
        } else {
          incr pads
        }
      }
    }
  }
  result supply_layers [expr {[llength $straps] == 0}] \
    "no supply straps on M3 to M7 ($pads via landing pads), [llength $straps] straps [lrange $straps 0 2]"
}

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
