# Homer-ACQ clock gate clones

# Return the driver of a net: an instance, or an empty string for a port or no driver.
proc gate_net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Create a copy of a clock gate on the same enable and test inputs, with a new output net.
proc gate_copy {gate name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect [odb::dbNet_create $block ${name}_gclk]
  [[$copy findITerm GCLK] getNet] setSigType CLOCK
  return $copy
}

# Give each clock gate a copy in every tile of the core where it clocks registers
# Synthesis gives one gate to each enable, and the registers of one enable spread over up
# to 160 um, so that the clock crossed the core three times on its way through two gates:
# to the unit gate, out to the enable gate and out again to the registers. With a copy of
# each gate at its registers in every tile, it crosses the core once. A unit gate's copy
# that clocks enable gates clocks nothing else, so that it needs no tree of its own. A copy
# serves at least min_registers registers, and smaller groups join the nearest copy of their
# gate. The AXI4-Lite gate stays single, because axi_clk is defined on its output.
proc clone_clock_gates {tile_columns tile_rows min_registers keep_gate report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tile_width [expr {double([$core dx]) / $tile_columns}]
  set tile_height [expr {double([$core dy]) / $tile_rows}]

  # Find the gates and their registers
  set groups {}
  set gate_parent {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[$gate getName] eq $keep_gate} continue
    set parent [gate_net_driver [[$gate findITerm CLK] getNet]]
    if {$parent ne "" && [$parent getName] eq $keep_gate} continue
    if {$parent ne "" && ![string match ICG* [[$parent getMaster] getName]]} {
      error "clock: [$gate getName] is clocked through [$parent getName]"
    }
    dict set gate_parent [$gate getName] $parent
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "clock: [$inst getName] on the output of [$gate getName] is no register"
      }
      set box [$inst getBBox]
      set column [expr {min($tile_columns - 1, max(0, int(([$box xMin] - [$core xMin]) / $tile_width)))}]
      set row [expr {min($tile_rows - 1, max(0, int(([$box yMin] - [$core yMin]) / $tile_height)))}]
      dict lappend groups [list [$gate getName] [expr {$row * $tile_columns + $column}]] $iterm
    }
  }

  # Join small groups to the nearest large group of their gate
  dict for {key iterms} $groups {
    if {[llength $iterms] >= $min_registers} continue
    set gate [lindex $key 0]
    lassign [gate_centroid [lmap iterm $iterms {$iterm getInst}]] x y
    set best ""
    dict for {other other_iterms} $groups {
      if {[lindex $other 0] ne $gate || $other eq $key || [llength $other_iterms] < $min_registers} continue
      lassign [gate_centroid [lmap iterm $other_iterms {$iterm getInst}]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    dict set groups $best [concat [dict get $groups $best] $iterms]
    dict unset groups $key
  }

  # Copy the enable gates, the original serving its largest group
  set lines {}
  set copies 0
  set tiles_of {}
  dict for {key iterms} $groups {
    dict lappend tiles_of [lindex $key 0] [list [llength $iterms] [lindex $key 1]]
  }
  set gate_in_tile {}
  set original_used {}
  foreach gate_name [lsort [dict keys $gate_parent]] {
    if {![dict exists $tiles_of $gate_name]} continue
    set gate [$block findInst $gate_name]
    set ordered [lsort -integer -decreasing -index 0 [dict get $tiles_of $gate_name]]
    foreach entry $ordered {
      set tile [lindex $entry 1]
      if {$entry eq [lindex $ordered 0]} {
        set copy $gate
        dict set original_used $gate_name 1
      } else {
        set copy [gate_copy $gate ${gate_name}_t$tile]
        set net [[$copy findITerm GCLK] getNet]
        foreach iterm [dict get $groups [list $gate_name $tile]] {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      dict set gate_in_tile [list $gate_name $tile] $copy
      lassign [gate_centroid [lmap iterm [dict get $groups [list $gate_name $tile]] {$iterm getInst}]] x y
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      lappend lines [format "%s tile %d registers %d" [$copy getName] $tile [llength [dict get $groups [list $gate_name $tile]]]]
    }
  }

  # Clock each enable gate copy from a unit gate copy of its own, placed beside it
  # One unit gate copy a tile drove every enable gate copy there through a tree of two
  # BUFx12 levels that the tree builder built on its output, 49 to 56 ps at SS, and the
  # copy itself drove a long wire, 37 to 86 ps (clean-18, runs/clock.rst). A copy beside each
  # enable gate copy drives one clock pin through a short wire, and needs no tree.
  set unit_loads {}
  dict for {key copy} $gate_in_tile {
    lassign $key gate_name tile
    set parent [dict get $gate_parent $gate_name]
    if {$parent eq ""} continue
    dict lappend unit_loads [list [$parent getName] $tile] $copy
  }
  dict for {key loads} $unit_loads {
    lassign $key parent_name tile
    set index 0
    foreach load $loads {
      if {[dict exists $original_used $parent_name]} {
        set copy [gate_copy [$block findInst $parent_name] ${parent_name}_g${tile}_$index]
        [$copy findITerm CLK] connect [[[$block findInst $parent_name] findITerm CLK] getNet]
        incr copies
      } else {
        set copy [$block findInst $parent_name]
        dict set original_used $parent_name 1
      }
      $copy setLocation {*}[$load getLocation]
      $copy setPlacementStatus PLACED
      lappend lines [format "%s tile %d enable gate %s" [$copy getName] $tile [$load getName]]
      set iterm [$load findITerm CLK]
      $iterm disconnect
      $iterm connect [[$copy findITerm GCLK] getNet]
      incr index
    }
  }

  # Clock every new copy of a gate on core_clk from core_clk
  foreach gate_name [dict keys $gate_parent] {
    if {[dict get $gate_parent $gate_name] ne ""} continue
    set net [[[$block findInst $gate_name] findITerm CLK] getNet]
    dict for {key copy} $gate_in_tile {
      if {[lindex $key 0] eq $gate_name && [[$copy findITerm CLK] getNet] eq "NULL"} {
        [$copy findITerm CLK] connect $net
      }
    }
  }

  # Check that every original gate has a load
  foreach gate_name [dict keys $gate_parent] {
    set gate [$block findInst $gate_name]
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      error "clock: $gate_name is left without a load"
    }
  }

  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts "clock: [llength [dict keys $gate_parent]] clock gates, $copies copies added in $tile_columns x $tile_rows tiles"
  return $copies
}
