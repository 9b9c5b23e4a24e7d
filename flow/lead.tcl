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
# Sessions, each with one corner loaded, on 5_hold.odb (the repaired route after the hold
# trim, whose wires are those of 5_eco.odb) and its extraction eco_final.spef:
#   FLOW_STEP=measure FLOW_CORNER=ss and ff: the lead of each SRAM as routed, the lead
#     with each chain stage swapped to each other threshold voltage, one at a time, and the
#     slack of the SRAM's read and write paths (lead_ss.txt, lead_ff.txt)
#   FLOW_STEP=choose: the set of at most lead_max_changes swaps for each SRAM whose leads,
#     taken as the sum of the measured changes, leave the most margin to both windows and
#     keep the SRAM's paths within their margins (lead_changes.txt)
#   FLOW_STEP=apply FLOW_CORNER=ff, then ss: make the swaps, measure the leads and the
#     design's slack, stop if a lead leaves its window or a slack turns negative, and at SS
#     write 5_lead.odb.
#
# A swap moves a lead about 3.3 times as far at SS as at FF (run lead-12, runs/clock.rst),
# so the trim cannot bring a lead pair into both windows when it lies across that line. The
# hold repair's route stage (make flow-eco) therefore first moves the pin stage of such an
# SRAM, the chain stage at its clock pin, since a longer wire there delays the SRAM clock
# relatively more at FF than a cell does. Its sessions read the routed database 5_route.odb
# and its extraction eco_route.spef:
#   FLOW_STEP=move_measure FLOW_CORNER=ss FLOW_TRIALS=0: the routed leads, the SRAM path
#     slacks and the chain lengths at SS (lead_move_ss.txt)
#   FLOW_STEP=move_measure FLOW_CORNER=ff, then ss, FLOW_TRIALS=1: the same at the corner,
#     and for each SRAM whose routed leads lie less than move_below inside a window, the
#     lead with its pin stage at each place and size tried, taken as the routed lead plus
#     the change in the placement estimate. The estimate's clock-wire resistance is scaled
#     per SRAM until its pin-stage wire delay equals the extracted one (lead_move_ff.txt,
#     lead_move_ss.txt).
#   FLOW_STEP=move_choose: for each such SRAM the trial with the most margin to both
#     windows, if it gains at least move_gain and keeps the SRAM's paths within their
#     margins (eco_moves.txt, read by flow/eco_route.tcl).

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir
set_thread_count 4

set step $::env(FLOW_STEP)
if {$step ni {measure choose apply move_measure move_choose}} {
  error "lead: unknown FLOW_STEP $step"
}
set corner ""
if {$step ni {choose move_choose}} {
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

# The pin-stage move before the hold repair's route (FLOW_STEP=move_measure, move_choose)
# An SRAM whose routed leads leave less than move_below of margin to a window, and whose
# chain has at least two stages, gets trials: its pin stage (the chain stage at the clock
# pin) at each place of move_offsets (um along the macro's edge and away from it) at its
# own size, and at each size of move_sizes at each distance of move_size_away. A move is
# kept when it gains at least move_gain of margin and keeps the SRAM's read and write paths
# within lead_setup_margin at SS and move_hold_margin at FF.
set move_below 4.0
set move_offsets {}
foreach along {-10 0 10} {
  foreach away {-20 -10 0 10 20 30 40} {
    if {$along != 0 || $away != 0} {
      lappend move_offsets [list $along $away]
    }
  }
}
set move_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set move_size_away {-20 0 20 40}
set move_gain 2.0
# The hold margin of the hold repair's choice (flow/eco.tcl), which the move must keep
set move_hold_margin 8.0
set moves_file [file join $build_dir eco_moves.txt]
proc move_file {corner} {
  return [file join $::build_dir lead_move_[string tolower $corner].txt]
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

if {$step eq "move_choose"} {
  # Read both tables: the routed leads and slacks, and the leads of each trial
  foreach table_corner {SS FF} {
    foreach line [read_lines [move_file $table_corner]] {
      switch [lindex $line 0] {
        base {
          lassign $line kind sram lead read write chain
          dict set move_base $sram $table_corner [list $lead $read $write $chain]
        }
        scale {
          lassign $line kind sram scale routed estimated
          dict set move_scale $sram $table_corner [list $scale $routed $estimated]
        }
        trial {
          lassign $line kind sram stage dx dy master lead
          dict set move_trials $sram [list $stage $dx $dy $master] $table_corner $lead
        }
        default {
          error "lead: unknown line in [move_file $table_corner]: $line"
        }
      }
    }
  }
  lassign [dict get $lead_window SS] ss_low ss_high
  lassign [dict get $lead_window FF] ff_low ff_high
  proc margin {ss ff} {
    expr {min($ss - $::ss_low, $::ss_high - $ss, $ff - $::ff_low, $::ff_high - $ff)}
  }
  set moves {}
  set report ""
  dict for {sram corners} $move_base {
    if {![dict exists $corners SS] || ![dict exists $corners FF]} {
      error "lead: $sram was measured at one corner only"
    }
    lassign [dict get $corners SS] base_ss read_setup write_setup chain
    lassign [dict get $corners FF] base_ff read_hold write_hold
    set base_margin [margin $base_ss $base_ff]
    append report [format "%s as routed: lead %+.1f ps at SS, %+.1f ps at FF, margin %.1f ps; read setup %.1f ps, write setup %.1f ps at SS; read hold %.1f ps, write hold %.1f ps at FF; chain of %d\n" \
      $sram $base_ss $base_ff $base_margin $read_setup $write_setup $read_hold $write_hold $chain]
    if {![dict exists $move_trials $sram]} {
      append report "$sram kept: [expr {$base_margin >= $move_below ? "margin enough" : "chain of one stage"}]\n"
      continue
    }
    foreach table_corner {SS FF} {
      lassign [dict get $move_scale $sram $table_corner] scale routed estimated
      append report [format "  %s at %s: pin-stage wires %.1f ps routed, %.1f ps estimated, resistance scale %.3f\n" \
        $sram $table_corner $routed $estimated $scale]
    }
    set accepted {}
    dict for {trial leads} [dict get $move_trials $sram] {
      if {![dict exists $leads SS] || ![dict exists $leads FF]} {
        error "lead: trial $trial of $sram was measured at one corner only"
      }
      set lead_ss [dict get $leads SS]
      set lead_ff [dict get $leads FF]
      set d_ss [expr {$lead_ss - $base_ss}]
      set d_ff [expr {$lead_ff - $base_ff}]
      # A larger lead is an earlier SRAM clock: it starts the read paths earlier and ends the
      # write paths earlier.
      set read_setup_new [expr {$read_setup + min(0.0, $d_ss)}]
      set write_setup_new [expr {$write_setup - max(0.0, $d_ss)}]
      set write_hold_new [expr {$write_hold + min(0.0, $d_ff)}]
      set read_hold_new [expr {$read_hold - max(0.0, $d_ff)}]
      set fails {}
      foreach {name new old limit} [list "read setup" $read_setup_new $read_setup $lead_setup_margin \
          "write setup" $write_setup_new $write_setup $lead_setup_margin \
          "write hold" $write_hold_new $write_hold $move_hold_margin \
          "read hold" $read_hold_new $read_hold $move_hold_margin] {
        if {$new < $limit && $new < $old} {
          lappend fails [format "%s %.1f ps" $name $new]
        }
      }
      set score [margin $lead_ss $lead_ff]
      lassign $trial stage dx dy master
      set distance [expr {abs($dx) + abs($dy)}]
      append report [format "  %s %s %+.1f %+.1f um %s: lead %+.1f ps at SS, %+.1f ps at FF, margin %.1f ps%s\n" \
        $sram $stage $dx $dy $master $lead_ss $lead_ff $score [expr {[llength $fails] ? ", refused: [join $fails ", "]" : ""}]]
      if {[llength $fails]} continue
      lappend accepted [list $trial $lead_ss $lead_ff $score $distance]
    }
    # The most margin wins; within 0.5 ps of it, the shortest move, then the most margin
    set best ""
    if {[llength $accepted]} {
      set top [lindex [lsort -real -decreasing -index 3 $accepted] 0 3]
      foreach entry [lsort -real -decreasing -index 3 $accepted] {
        lassign $entry trial lead_ss lead_ff score distance
        if {$score < $top - 0.5} break
        if {$best eq "" || $distance < $best_distance} {
          set best [list $trial $lead_ss $lead_ff]
          set best_score $score
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || $best_score < $base_margin + $move_gain} {
      append report "$sram kept as routed: no trial gains $move_gain ps of margin within the path margins\n"
      continue
    }
    lassign $best trial lead_ss lead_ff
    lassign $trial stage dx dy master
    lappend moves [list move $sram $stage $dx $dy $master]
    append report [format "%s moved: %s %+.1f %+.1f um as %s, lead %+.1f ps at SS, %+.1f ps at FF expected, margin %.1f ps\n" \
      $sram $stage $dx $dy $master $lead_ss $lead_ff $best_score]
  }
  write_lines $moves_file $moves
  write_report lead_move_choose.rpt $report
  puts "lead: move choice\n$report"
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
# The move sessions read the routed database ahead of the hold repair's route, and its
# extraction from the hold repair's first session; the trim reads the repaired database.
set move_step [expr {$step eq "move_measure"}]
read_db [file join $build_dir [expr {$move_step ? "5_route.odb" : "5_hold.odb"}]]
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]
read_spef [file join $build_dir [expr {$move_step ? "eco_route.spef" : "eco_final.spef"}]]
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

if {$step eq "move_measure"} {
  set trials [expr {[info exists ::env(FLOW_TRIALS)] && $::env(FLOW_TRIALS) eq "1"}]
  lassign [dict get $lead_window SS] ss_low ss_high
  lassign [dict get $lead_window FF] ff_low ff_high
  # The routed leads and slacks
  set lines {}
  set report ""
  set routed {}
  set means {}
  dict for {sram launch} $srams {
    set mean [launch_mean $sram]
    dict set means $sram $mean
    set lead [format %.2f [lead_of $sram $mean]]
    dict set routed $sram $lead
    lassign [sram_slacks $sram [expr {$corner eq "SS" ? "max" : "min"}]] read write
    set chain [chain_of $sram]
    lappend lines [format "base %s %s %.2f %.2f %d" $sram $lead $read $write [llength $chain]]
    append report [format "%s at %s as routed: lead %+.1f ps, read %.1f ps, write %.1f ps, chain of %d\n" \
      $sram $corner $lead $read $write [llength $chain]]
  }
  if {!$trials} {
    write_lines [move_file $corner] $lines
    write_report lead_move_measure_[string tolower $corner].rpt $report
    puts "lead: routed leads at $corner\n$report"
    exit
  }

  # The SRAMs to try: both corners' routed leads, the other corner's from its table
  set other [expr {$corner eq "SS" ? "FF" : "SS"}]
  set other_leads {}
  foreach line [read_lines [move_file $other]] {
    if {[lindex $line 0] eq "base"} {
      dict set other_leads [lindex $line 1] [lindex $line 2]
    }
  }
  set tried {}
  dict for {sram launch} $srams {
    if {![dict exists $other_leads $sram]} {
      error "lead: [move_file $other] has no routed lead of $sram"
    }
    set lead_ss [expr {$corner eq "SS" ? [dict get $routed $sram] : [dict get $other_leads $sram]}]
    set lead_ff [expr {$corner eq "FF" ? [dict get $routed $sram] : [dict get $other_leads $sram]}]
    set margin [expr {min($lead_ss - $ss_low, $ss_high - $lead_ss, $lead_ff - $ff_low, $ff_high - $lead_ff)}]
    if {$margin < $move_below && [llength [chain_of $sram]] >= 2} {
      lappend tried $sram
    }
  }
  append report "trials for: [expr {[llength $tried] ? [join $tried ", "] : "none"}]\n"

  # Each tried SRAM's pin-stage wire delay as routed: from the stage before it to the pin
  # stage, and from the pin stage to the SRAM's clock pin
  proc stage_wires {sram} {
    lassign [chain_of $sram] stage previous
    set stage [$stage getName]
    set previous [$previous getName]
    return [expr {[clock_arrival $stage/A] - [clock_arrival $previous/Y] \
      + [clock_arrival $sram/clk] - [clock_arrival $stage/Y]}]
  }
  set wires_routed {}
  foreach sram $tried {
    dict set wires_routed $sram [stage_wires $sram]
  }

  # The placement estimate of clock wires on M5, as the tree stage makes it, with the
  # resistance scaled per SRAM until the pin-stage wires equal the routed ones
  set file [open [file join $platform_dir setRC.tcl]]
  set rc_text [read $file]
  close $file
  if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $rc_text -> m5_r m5_c]} {
    error "lead: no M5 resistance and capacitance in the platform's setRC.tcl"
  }
  set_wire_rc -clock -resistance $m5_r -capacitance $m5_c
  estimate_parasitics -placement
  set scales {}
  foreach sram $tried {
    set estimated [stage_wires $sram]
    if {$estimated <= 0.5} {
      error "lead: the pin-stage wires of $sram are estimated at $estimated ps"
    }
    set scale [expr {min(4.0, max(0.25, [dict get $wires_routed $sram] / $estimated))}]
    dict set scales $sram $scale
    lappend lines [format "scale %s %.3f %.2f %.2f" $sram $scale [dict get $wires_routed $sram] $estimated]
    append report [format "%s pin-stage wires: %.1f ps routed, %.1f ps estimated, resistance scale %.3f\n" \
      $sram [dict get $wires_routed $sram] $estimated $scale]
  }

  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {int(1.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
      lappend macros $inst
    }
  }
  proc place_free {x y} {
    if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
      return 0
    }
    foreach macro $::macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] - $::halo && $x <= [$box xMax] + $::halo &&
          $y >= [$box yMin] - $::halo && $y <= [$box yMax] + $::halo} {
        return 0
      }
    }
    return 1
  }

  # The trials of each SRAM, at its own scale; a trial's lead is the routed lead plus the
  # estimate's change from the stage as it stands
  set start [clock seconds]
  foreach sram $tried {
    set_wire_rc -clock -resistance [expr {$m5_r * [dict get $scales $sram]}] -capacitance $m5_c
    estimate_parasitics -placement
    set mean [launch_mean $sram]
    set base_estimate [lead_of $sram $mean]
    set stage [lindex [chain_of $sram] 0]
    set name [$stage getName]
    set master [[$stage getMaster] getName]
    lassign [$stage getLocation] x0 y0
    set box [[$block findInst $sram] getBBox]
    set outward [expr {$x0 < [$box xMin] ? -1 : 1}]
    set candidates {}
    foreach offset $move_offsets {
      lappend candidates [concat $offset [list $master]]
    }
    foreach size $move_sizes {
      foreach away $move_size_away {
        if {$size ne $master || $away != 0} {
          lappend candidates [list 0 $away $size]
        }
      }
    }
    set seen {}
    append report [format "%s pin stage %s %s at %.3f %.3f um, lead %+.1f ps estimated\n" \
      $sram $name $master [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $base_estimate]
    foreach candidate $candidates {
      lassign $candidate along away size
      if {[dict exists $seen $candidate]} continue
      dict set seen $candidate 1
      set dx [expr {int(round($outward * $away * $dbu))}]
      set dy [expr {int(round($along * $dbu))}]
      if {![place_free [expr {$x0 + $dx}] [expr {$y0 + $dy}]]} {
        append report "  $sram $along um along, $away um away: not free\n"
        continue
      }
      $stage setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
      if {$size ne $master} {
        replace_cell [sta::find_instance $name] $size
      }
      estimate_parasitics -placement
      set lead [expr {[dict get $routed $sram] + [lead_of $sram $mean] - $base_estimate}]
      $stage setLocation $x0 $y0
      if {$size ne $master} {
        replace_cell [sta::find_instance $name] $master
      }
      lappend lines [format "trial %s %s %.3f %.3f %s %.2f" $sram $name \
        [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $size $lead]
      append report [format "  %s %+d um along, %+d um away, %s: lead %+.1f ps\n" $sram $along $away $size $lead]
    }
  }
  append report [format "trials in %d s\n" [expr {[clock seconds] - $start}]]
  write_lines [move_file $corner] $lines
  write_report lead_move_trials_[string tolower $corner].rpt $report
  puts "lead: trials at $corner\n$report"
  exit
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
