# Homer-ACQ scan insertion

# Replace every flop by its scan twin in place, with SE on scan_en and SI open until stitching.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} continue
    if {![dict exists $::scan_twins $flop]} {
      error "scan: $master_name of [$inst getName] has no scan twin"
    }
    set twin [$db findMaster "[dict get $::scan_twins $flop]_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
      error "scan: no master for the twin of $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach {pin twin_pin} {D D CLK CLK QN QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $twin_pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: swapped $swapped flops for scan flops"
  return $swapped
}

# Remove a net that lost its last sink, with the buffer or tie cell that drove it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    if {$input ne ""} {
      remove_dead_net $input
    }
  }
}

# Return the flop nearest to a pin that is free to take, and whose output drives no port
# when it is to end a chain.
proc nearest_flop {flops pin taken ending} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop flop_x flop_y inst
    if {[dict exists $taken [$inst getName]]} continue
    if {$ending} {
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no free flop near [$pin getName]"
  }
  return $best
}

# Stitch the scan flops into chains by location. Each chain starts and ends on the flops
# nearest its pins on the north edge. In between it takes a stripe of flops ordered by x,
# running south on the stripe's west half and north on its east half.
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set count [llength $flops]
  if {$count < 4 * $::scan_chains} {
    error "scan: only $count scan flops"
  }

  # Reserve the flops beside the pins
  set taken [dict create]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set scan_in($chain) [$block findBTerm "scan_in\[$chain\]"]
    set scan_out($chain) [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in($chain) eq "NULL" || $scan_out($chain) eq "NULL"} {
      error "scan: chain $chain has no scan_in or scan_out port"
    }
    set first($chain) [nearest_flop $flops $scan_in($chain) $taken 0]
    dict set taken [[lindex $first($chain) 2] getName] 1
    set last($chain) [nearest_flop $flops $scan_out($chain) $taken 1]
    dict set taken [[lindex $last($chain) 2] getName] 1
  }
  set middle {}
  foreach flop $flops {
    if {![dict exists $taken [[lindex $flop 2] getName]]} {
      lappend middle $flop
    }
  }
  set middle [lsort -integer -index 0 $middle]
  set count [llength $middle]

  set lines {}
  set stitched 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set stripe [lrange $middle [expr {$count * $chain / $::scan_chains}] [expr {$count * ($chain + 1) / $::scan_chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set north [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set order [concat [list $first($chain)] $south $north [list $last($chain)]]

    set previous [$scan_in($chain) getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in($chain) connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_out"]
        $output connect $previous
      }
    }
    set old [$scan_out($chain) getNet]
    $scan_out($chain) disconnect
    $scan_out($chain) connect $previous
    if {$old ne "NULL"} {
      remove_dead_net $old
    }

    set pin [$scan_out($chain) getBBox]
    set distance [expr {(abs([lindex $last($chain) 0] - ([$pin xMin] + [$pin xMax]) / 2) + abs([lindex $last($chain) 1] - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
    lappend lines [format "chain %2d length %4d first %s last %s last_to_pin_um %.1f" \
      $chain [llength $order] [[lindex $first($chain) 2] getName] [[lindex $last($chain) 2] getName] $distance]
    incr stitched [llength $order]
  }
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  puts "scan: stitched $stitched flops into $::scan_chains chains"
}
