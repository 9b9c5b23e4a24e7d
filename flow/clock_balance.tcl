# Homer-ACQ clock tree balance through the clock gates

# Return the registers that a clock net reaches through buffers, and the clock gates there.
proc balance_loads {net} {
  set registers {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers $iterm
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $registers $gates]
}

# Delay a set of clock pins by a chain of buffers placed at their centre.
proc balance_delay {pins stages prefix} {
  global balance_count
  set sum_x 0.0
  set sum_y 0.0
  set names {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {$sum_x / [llength $pins] / $dbu}]
  set y [expr {$sum_y / [llength $pins] / $dbu}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr balance_count
    insert_buffer -buffer_cell $::balance_buffer -load_pins $names -location [list $x $y] \
      -buffer_name ${prefix}_$balance_count -net_name ${prefix}_$balance_count
  }
}

# Return the groups of registers to balance, each a list of its clock pins and the pins to delay.
# A group is the registers behind one clock gate, or on one leaf of the ungated tree. The
# registers of a gate that also clocks other gates are delayed at their own leaves.
proc balance_groups {} {
  set block [ord::get_db_block]
  set groups {}
  lassign [balance_loads [$block findNet core_clk]] registers gates
  foreach iterm $registers {
    dict lappend groups [list root [[$iterm getNet] getName]] $iterm
  }
  set parents {}
  set pending [lmap gate $gates {list $gate root}]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry gate parent
    dict set parents [$gate getName] $parent
    lassign [balance_loads [[$gate findITerm GCLK] getNet]] registers children
    foreach child $children {
      lappend pending [list $child [$gate getName]]
    }
    foreach iterm $registers {
      if {[llength $children]} {
        dict lappend groups [list [$gate getName] [[$iterm getNet] getName]] $iterm
      } else {
        dict lappend groups [list [$gate getName] ""] $iterm
      }
    }
  }
  return [list $groups $parents]
}

# Return the mean arrivals of each group at SS and FF, by the arrival command given.
proc balance_means {groups arrival} {
  set means {}
  dict for {key pins} $groups {
    set sum_ss 0.0
    set sum_ff 0.0
    foreach iterm $pins {
      lassign [$arrival $iterm] ss ff
      set sum_ss [expr {$sum_ss + $ss}]
      set sum_ff [expr {$sum_ff + $ff}]
    }
    dict set means $key [list [expr {$sum_ss / [llength $pins]}] [expr {$sum_ff / [llength $pins]}]]
  }
  return $means
}

# Return how many stages a group lies ahead of the targets, averaged over SS and FF.
proc balance_need {mean targets stages} {
  lassign $mean ss ff
  lassign $targets target_ss target_ff
  lassign $stages stage_ss stage_ff
  return [expr {(($target_ss - $ss) / $stage_ss + ($target_ff - $ff) / $stage_ff) / 2.0}]
}

proc balance_targets {means} {
  set ss {}
  set ff {}
  foreach mean [dict values $means] {
    lappend ss [lindex $mean 0]
    lappend ff [lindex $mean 1]
  }
  return [list [tcl::mathfunc::max {*}$ss] [tcl::mathfunc::max {*}$ff] \
    [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::min {*}$ff]]
}

# Delay every group to the mean arrival of the latest one
# A stage of the delay chain weighs more at FF than the tree above it does, so a group padded
# to the target at SS arrives late at FF. The stages are set by the lag at SS and at FF
# averaged, which leaves a padded group about as early at SS as it is late at FF. The gates
# on the ungated tree are delayed first, by the whole stages that their latest group can take,
# so that the registers behind them share that part of the chain. Their chains go behind the
# gate, where they stop with it: ahead of the gates, 311 stages ran in every idle cycle and
# raised the idle clock power from 0.8 to 3.9 mW at global route. The gates named in ahead
# keep their chains in front, because their enable needs the later clock. Each group is then delayed
# by what is left, in passes that correct the estimate of a stage.
proc balance_tree {arrival stages passes ahead report} {
  lassign [balance_groups] groups parents
  set means [balance_means $groups $arrival]
  lassign [balance_targets $means] target_ss target_ff first_ss first_ff
  set targets [list $target_ss $target_ff]
  set lines [format "groups %d, targets %.1f ps at SS and %.1f ps at FF, earliest group %.1f and %.1f ps\n" \
    [dict size $groups] $target_ss $target_ff $first_ss $first_ff]

  # Delay the gates on the ungated tree
  set least {}
  dict for {key mean} $means {
    set top [lindex $key 0]
    if {$top eq "root"} continue
    while {[dict get $parents $top] ne "root"} {
      set top [dict get $parents $top]
    }
    set need [balance_need $mean $targets $stages]
    if {![dict exists $least $top] || $need < [dict get $least $top]} {
      dict set least $top $need
    }
  }
  set block [ord::get_db_block]
  set added 0
  dict for {top need} $least {
    set count [expr {int($need)}]
    if {$count < 1} continue
    if {$top in $ahead} {
      set pins [list [[$block findInst $top] findITerm CLK]]
    } else {
      set pins {}
      foreach iterm [[[[$block findInst $top] findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    balance_delay $pins $count balance_gate
    incr added $count
    append lines [format "gate %s %d stages\n" $top $count]
  }
  estimate_parasitics -placement

  # Delay each group by what is left
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [balance_groups] groups parents
    set means [balance_means $groups $arrival]
    set pass_added 0
    dict for {key mean} $means {
      set count [expr {round([balance_need $mean $targets $stages])}]
      if {$count < 1} continue
      lassign $key gate leaf
      if {$gate ne "root" && $leaf eq ""} {
        set pins [list [[$block findInst $gate] findITerm CLK]]
      } else {
        set pins [dict get $groups $key]
      }
      balance_delay $pins $count balance_leaf
      incr pass_added $count
    }
    estimate_parasitics -placement
    append lines [format "pass %d: %d stages\n" $pass $pass_added]
    incr added $pass_added
    if {!$pass_added} break
  }

  # Report the groups against the targets
  lassign [balance_groups] groups parents
  set means [balance_means $groups $arrival]
  lassign [balance_targets $means] last_ss last_ff first_ss first_ff
  set summary [format "added %d buffers, %d groups, mean arrivals %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" \
    $added [dict size $means] $first_ss $last_ss $first_ff $last_ff]
  append lines "$summary\n"
  dict for {key mean} $means {
    append lines [format "  %s %s registers %d mean %.1f ps at SS, %.1f ps at FF\n" {*}$key \
      [llength [dict get $groups $key]] {*}$mean]
  }
  set file [open $report w]
  puts -nonewline $file $lines
  close $file
  puts "clock: $summary"
  return $added
}
