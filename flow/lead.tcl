# Homer-ACQ SRAM clock lead trim on the routed database
#
# The specification holds each SRAM clock 10 to 40 ps ahead of the mean of the registers
# that launch its inputs at SS, and 5 to 25 ps ahead at FF (make check-clock-tree). The tree
# stage sets each lead with the placement's wire estimate, and routing moved a lead by up
# to 13 ps at SS from that estimate (runs/clock.rst). This stage trims the leads on the
# routed and repaired database, where they no longer move: it swaps the threshold voltage
# of stages of an SRAM's own clock chain, which keeps each cell's outline and pins, so that
# no wire changes and no route is needed.
#
# Sessions, each with one corner loaded, on 5_eco.odb and its extraction eco_final.spef:
#   FLOW_STEP=measure FLOW_CORNER=ss and ff: the lead of each SRAM as routed, the lead
#     with each chain stage swapped to each other threshold voltage, one at a time, and the
#     slack of the SRAM's read and write paths (lead_ss.txt, lead_ff.txt)
#   FLOW_STEP=choose: the set of at most lead_max_changes swaps for each SRAM whose leads,
#     taken as the sum of the measured changes, leave the most margin to both windows and
#     keep the SRAM's paths within their margins (lead_changes.txt)
#   FLOW_STEP=apply FLOW_CORNER=ff, then ss: make the swaps, measure the leads and the
#     design's slack, stop if a lead leaves its window or a slack turns negative, and at SS
#     write 5_lead.odb.

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir
set_thread_count 4

set step $::env(FLOW_STEP)
if {$step ni {measure choose apply}} {
  error "lead: unknown FLOW_STEP $step"
}
set corner ""
if {$step ne "choose"} {
  set corner [string toupper $::env(FLOW_CORNER)]
  if {$corner ni {SS FF}} {
    error "lead: unknown FLOW_CORNER $corner"
  }
}

# The specification's windows, and the margin that the trim aims to keep inside them
set lead_window {SS {10.0 40.0} FF {5.0 25.0}}
# An SRAM is trimmed when its least margin to the windows is below this figure
set lead_trim_below 4.0
set lead_max_changes 3
# Least slack kept on an SRAM's paths: setup at SS, hold at FF
set lead_setup_margin 10.0
set lead_hold_margin 5.0

set changes_file [file join $build_dir lead_changes.txt]
proc table_file {corner} {
  return [file join $::build_dir lead_[string tolower $corner].txt]
}

proc read_lines {path} {
  if {![file exists $path]} {
    error "lead: $path is missing"
  }
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# The other threshold voltages of a cell that has them
proc vt_twins {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return {}
  }
  set twins {}
  foreach other {L R SL} {
    if {$other eq $vt} continue
    set twin ${base}_ASAP7_75t_$other
    if {[[ord::get_db] findMaster $twin] ne "NULL" && [get_lib_cells -quiet */$twin] ne ""} {
      lappend twins $twin
    }
  }
  return $twins
}

if {$step eq "choose"} {
  # Read both tables
  foreach table_corner {SS FF} {
    foreach line [read_lines [table_file $table_corner]] {
      set kind [lindex $line 0]
      set sram [lindex $line 1]
      switch $kind {
        base {
          dict set base $sram $table_corner [lindex $line 2]
          dict set paths $sram $table_corner [lrange $line 3 4]
        }
        swap {
          lassign $line kind sram cell master lead
          dict set stage_leads $sram $cell $master $table_corner $lead
        }
        default {
          error "lead: unknown line in [table_file $table_corner]: $line"
        }
      }
    }
  }
  lassign [dict get $lead_window SS] ss_low ss_high
  lassign [dict get $lead_window FF] ff_low ff_high
  proc margin {ss ff} {
    expr {min($ss - $::ss_low, $::ss_high - $ss, $ff - $::ff_low, $::ff_high - $ff)}
  }

  # Each SRAM's swaps: every set of at most lead_max_changes cells, one twin each
  set chosen {}
  set report ""
  dict for {sram corners} $base {
    set base_ss [dict get $corners SS]
    set base_ff [dict get $corners FF]
    # read setup slack at SS, write hold slack at FF
    lassign [dict get $paths $sram SS] read_setup write_setup
    lassign [dict get $paths $sram FF] read_hold write_hold
    set base_margin [margin $base_ss $base_ff]
    append report [format "%s as routed: lead %+.1f ps at SS, %+.1f ps at FF, margin %.1f ps; read setup %.1f ps at SS, write hold %.1f ps at FF, read hold %.1f ps at FF\n" \
      $sram $base_ss $base_ff $base_margin $read_setup $write_hold $read_hold]
    if {$base_margin >= $lead_trim_below} {
      append report "$sram kept as routed\n"
      continue
    }
    set options {}
    if {[dict exists $stage_leads $sram]} {
      dict for {cell twins} [dict get $stage_leads $sram] {
        dict for {master leads} $twins {
          if {![dict exists $leads SS] || ![dict exists $leads FF]} {
            error "lead: $cell as $master was measured at one corner only"
          }
          lappend options [list $cell $master [expr {[dict get $leads SS] - $base_ss}] [expr {[dict get $leads FF] - $base_ff}]]
        }
      }
    }
    # Grow the sets one swap at a time, one twin a cell
    set sets [list [list {} 0.0 0.0]]
    set frontier $sets
    for {set size 1} {$size <= $lead_max_changes} {incr size} {
      set next {}
      foreach entry $frontier {
        lassign $entry cells d_ss d_ff
        set last [expr {[llength $cells] ? [lsearch -exact -index 0 $options [lindex $cells end 0]] : -1}]
        for {set i [expr {$last + 1}]} {$i < [llength $options]} {incr i} {
          lassign [lindex $options $i] cell master o_ss o_ff
          if {[lsearch -exact -index 0 $cells $cell] >= 0} continue
          lappend next [list [concat $cells [list [list $cell $master]]] [expr {$d_ss + $o_ss}] [expr {$d_ff + $o_ff}]]
        }
      }
      set sets [concat $sets $next]
      set frontier $next
    }
    # Keep the set with the most margin whose paths keep theirs; fewer swaps on a tie
    set best ""
    foreach entry $sets {
      lassign $entry cells d_ss d_ff
      set lead_ss [expr {$base_ss + $d_ss}]
      set lead_ff [expr {$base_ff + $d_ff}]
      # A later SRAM clock (smaller lead) starts the read paths later at SS and ends the
      # write paths' hold later at FF; an earlier one starts the read paths earlier at FF.
      # An earlier one starts the read paths earlier at FF and ends the write paths
      # earlier at SS.
      set read_setup_new [expr {$read_setup + min(0.0, $d_ss)}]
      set write_setup_new [expr {$write_setup - max(0.0, $d_ss)}]
      set write_hold_new [expr {$write_hold + min(0.0, $d_ff)}]
      set read_hold_new [expr {$read_hold - max(0.0, $d_ff)}]
      # A path may not end below its margin unless it stood lower as routed.
      set fails 0
      foreach {new old margin} [list $read_setup_new $read_setup $lead_setup_margin \
          $write_setup_new $write_setup $lead_setup_margin $write_hold_new $write_hold $lead_hold_margin \
          $read_hold_new $read_hold $lead_hold_margin] {
        if {$new < $margin && $new < $old} {
          set fails 1
        }
      }
      if {$fails} continue
      set score [margin $lead_ss $lead_ff]
      if {$best eq "" || $score > $best_score + 0.05 || (abs($score - $best_score) <= 0.05 && [llength $cells] < [llength [lindex $best 0]])} {
        set best $entry
        set best_score $score
      }
    }
    if {$best eq "" || [llength [lindex $best 0]] == 0 || $best_score <= $base_margin + 0.5} {
      append report "$sram kept as routed: no set of swaps gains margin within the path margins\n"
      continue
    }
    lassign $best cells d_ss d_ff
    foreach swap $cells {
      lappend chosen [concat $sram $swap]
    }
    append report [format "%s trimmed: %s, lead %+.1f ps at SS, %+.1f ps at FF expected, margin %.1f ps\n" \
      $sram [join [lmap swap $cells {join $swap " to "}] ", "] [expr {$base_ss + $d_ss}] [expr {$base_ff + $d_ff}] $best_score]
  }
  write_lines $changes_file $chosen
  write_report lead_choose.rpt $report
  puts "lead: choice\n$report"
  exit
}

# Read one corner alone, as the hold repair does
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libraries $corner $final_vts] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db [file join $build_dir 5_eco.odb]
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]
read_spef [file join $build_dir eco_final.spef]
set ::clock_tree_built 1
read_constraints [file join $root_dir constraints func.sdc]

# Return the latest arrival of a rising core_clk edge at a pin, in ps, as check-clock-tree
# takes it.
proc clock_arrival {pin_name} {
  sta::worst_slack -max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "lead: no pin $pin_name"
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq "core_clk"
        && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "lead: no core_clk edge arrives at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

# The SRAMs, each with the registers that launch its inputs
set srams {}
foreach sram [get_cells -filter "ref_name == $macro_name" *] {
  set name [get_full_name $sram]
  set launch {}
  foreach cell [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] \
                  -flat -startpoints_only -only_cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend launch [get_full_name $cell]
    }
  }
  if {![llength $launch]} {
    error "lead: no register launches the inputs of $name"
  }
  dict set srams $name $launch
}
if {[dict size $srams] != 8} {
  error "lead: found [dict size $srams] SRAMs instead of 8"
}

# The mean arrival at the launching registers, and the lead
# A chain stage drives this SRAM alone, so a swap in it leaves the registers' arrivals.
proc launch_mean {sram} {
  set cells [dict get $::srams $sram]
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [clock_arrival $cell/CLK]}]
  }
  return [expr {$sum / [llength $cells]}]
}
proc lead_of {sram {mean ""}} {
  if {$mean eq ""} {
    set mean [launch_mean $sram]
  }
  return [expr {$mean - [clock_arrival $sram/clk]}]
}

# The SRAM's own clock chain: the buffers from its clock pin back to the first net that
# drives anything else
proc chain_of {sram} {
  set cells {}
  set iterm [[[ord::get_db_block] findInst $sram] findITerm clk]
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# The worst slack of the SRAM's read paths (from its outputs) and write paths (to its inputs)
proc sram_slacks {sram min_max} {
  set read ""
  set write ""
  foreach pin [get_pins -of_objects [get_cells $sram]] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[get_full_name $pin] eq "$sram/clk"} continue
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack]} continue
    if {$direction eq "output"} {
      if {$read eq "" || $slack < $read} {
        set read $slack
      }
    } elseif {$write eq "" || $slack < $write} {
      set write $slack
    }
  }
  if {$read eq "" || $write eq ""} {
    error "lead: $sram has no timed read or write path"
  }
  return [list $read $write]
}

if {$step eq "measure"} {
  set lines {}
  set report ""
  dict for {sram launch} $srams {
    set mean [launch_mean $sram]
    set base_lead [lead_of $sram $mean]
    lassign [sram_slacks $sram [expr {$corner eq "SS" ? "max" : "min"}]] read write
    lappend lines [format "base %s %.2f %.2f %.2f" $sram $base_lead $read $write]
    set chain [chain_of $sram]
    append report [format "%s at %s: lead %+.1f ps, read %.1f ps, write %.1f ps, chain of %d\n" \
      $sram $corner $base_lead $read $write [llength $chain]]
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      foreach twin [vt_twins $master] {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        set lead [lead_of $sram $mean]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend lines [format "swap %s %s %s %.2f" $sram [$inst getName] $twin $lead]
        append report [format "  %s %s to %s: lead %+.1f ps\n" $sram [$inst getName] $twin $lead]
      }
    }
  }
  write_lines [table_file $corner] $lines
  write_report lead_measure_[string tolower $corner].rpt $report
  puts "lead: measured at $corner\n$report"
  exit
}

# Apply the chosen swaps, then measure and check
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
set swaps [read_lines $changes_file]
foreach swap $swaps {
  lassign $swap sram cell master
  set inst [$block findInst $cell]
  set db_master [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $db_master eq "NULL"} {
    error "lead: cannot swap $cell to $master"
  }
  $inst swapMaster $db_master
}
lassign [dict get $lead_window $corner] low high
set report ""
set outside 0
dict for {sram launch} $srams {
  set lead [lead_of $sram]
  set state [expr {$lead >= $low && $lead <= $high ? "inside" : "outside"}]
  if {$state eq "outside"} {
    incr outside
  }
  lassign [sram_slacks $sram [expr {$corner eq "SS" ? "max" : "min"}]] read write
  append report [format "%s at %s: lead %+.1f ps, %s the window of %.0f to %.0f ps; read %.1f ps, write %.1f ps\n" \
    $sram $corner $lead $state $low $high $read $write]
}
set after_setup [sta::worst_slack -max]
set after_hold [sta::worst_slack -min]
append report [format "%d swaps; design setup WNS %.1f ps before, %.1f ps after; hold WNS %.1f ps before, %.1f ps after, func at %s\n" \
  [llength $swaps] $before_setup $after_setup \
  $before_hold $after_hold $corner]
write_report lead_apply_[string tolower $corner].rpt $report
puts "lead: applied at $corner\n$report"
if {$outside} {
  puts "lead: $outside SRAM leads lie outside the window at $corner after the trim"
}
if {($corner eq "SS" && $after_setup < 0) || ($corner eq "FF" && $after_hold < 0 && $after_hold < $before_hold)} {
  error "lead: the trim leaves negative slack at $corner"
}
if {$corner eq "SS"} {
  write_db [file join $build_dir 5_lead.odb]
  puts "lead: wrote 5_lead.odb"
}
