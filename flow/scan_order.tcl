# Homer-ACQ scan chain order

# Return the instance behind a net, through buffers, and the pin it drives the net with.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the scan flops that a net reaches on SI, through buffers.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# Return the innermost clock gate above a register, or root.
proc scan_clock_gate {inst} {
  set driver [scan_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return [$driver getName]
  }
  return root
}

# Stitch the chains again in the order of the built clock tree
# Each chain keeps the flops beside its pins. The others are grouped by their innermost
# clock gate and their leaf net, and each hop goes from a flop to one clocked no later,
# so that shift needs no hold repair inside a group: groups and leaves in falling order of
# clock arrival, and the flops of a leaf by the shortest next hop. The order is then cut
# into equal chains. arrivals gives the clock arrival of every scan flop by instance name.
proc order_scan_chains {arrivals report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the flops beside the pins
  set reserved {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: chain $chain has no scan_in or scan_out port"
    }
    set loads [scan_loads [$scan_in getNet]]
    if {[llength $loads] != 1} {
      error "scan: scan_in\[$chain\] reaches [llength $loads] SI pins"
    }
    set first($chain) [lindex $loads 0]
    set last($chain) [scan_driver [$scan_out getNet]]
    if {$last($chain) eq "" || ![string match SDFH* [[$last($chain) getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven by a scan flop"
    }
    dict set reserved [$first($chain) getName] 1
    dict set reserved [$last($chain) getName] 1
  }

  # Group the other flops by gate and leaf
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $reserved $name]} continue
    if {![dict exists $arrivals $name]} {
      error "scan: no clock arrival for $name"
    }
    set key [list [scan_clock_gate $inst] [[[$inst findITerm CLK] getNet] getName]]
    dict lappend leaves $key $inst
  }
  set gate_arrivals {}
  set leaf_order {}
  dict for {key insts} $leaves {
    set sum 0.0
    foreach inst $insts {
      set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
    }
    set mean [expr {$sum / [llength $insts]}]
    dict lappend gate_arrivals [lindex $key 0] $mean
    lappend leaf_order [list [lindex $key 0] $mean $key]
  }
  set gate_order {}
  dict for {gate means} $gate_arrivals {
    lappend gate_order [list $gate [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]]
  }

  # Order gates and leaves by falling arrival, and each leaf by the nearest next flop
  set order {}
  set x 0
  set y 0
  foreach gate_entry [lsort -real -decreasing -index 1 $gate_order] {
    set gate [lindex $gate_entry 0]
    foreach leaf_entry [lsort -real -decreasing -index 1 $leaf_order] {
      if {[lindex $leaf_entry 0] ne $gate} continue
      set pending [dict get $leaves [lindex $leaf_entry 2]]
      while {[llength $pending]} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $pending {
          lassign [$inst getLocation] inst_x inst_y
          set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set inst [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lassign [$inst getLocation] x y
        lappend order $inst
      }
    }
  }

  # Cut the order into chains and connect them
  set count [llength $order]
  set lines {}
  set stitched 0
  set gate_hops 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set body [lrange $order [expr {$count * $chain / $::scan_chains}] [expr {$count * ($chain + 1) / $::scan_chains - 1}]]
    set previous $first($chain)
    foreach inst [concat $body [list $last($chain)]] {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]__scan_out"]
        $output connect $net
      }
      $si connect $net
      if {$old ne "NULL" && $old ne $net} {
        remove_dead_net $old
      }
      if {[scan_clock_gate $previous] ne [scan_clock_gate $inst]} {
        incr gate_hops
      }
      set previous $inst
    }
    set length [expr {[llength $body] + 2}]
    lappend lines [format "chain %2d length %4d first %s last %s" $chain $length [$first($chain) getName] [$last($chain) getName]]
    incr stitched $length
  }

  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  puts "scan: ordered $stitched flops into $::scan_chains chains by the clock tree, $gate_hops hops between clock gate groups"
  return $gate_hops
}
