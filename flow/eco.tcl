# Homer-ACQ hold repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir

# Time on four threads, a fixed count so that the stage repeats exactly
set_thread_count 4

set step $::env(FLOW_STEP)
if {$step ni {choose check route report}} {
  error "eco: unknown FLOW_STEP $step"
}
# Round 1 repairs the routed database 5_route.odb and routes the changes (5_eco.odb). Round 2
# trims hold on that repaired route by swaps alone, which keep every wire (5_hold.odb), so
# that no route follows it and moves slack again.
set eco_round [expr {[info exists ::env(FLOW_ROUND)] ? $::env(FLOW_ROUND) : 1}]
if {$eco_round ni {1 2}} {
  error "eco: unknown FLOW_ROUND $eco_round"
}
set prefix [expr {$eco_round == 1 ? "eco" : "hold"}]
set mode [expr {$step eq "route" ? "func" : $::env(FLOW_MODE)}]
if {$mode ni {func shift}} {
  error "eco: unknown FLOW_MODE $mode"
}
set pass [expr {[info exists ::env(FLOW_PASS)] ? $::env(FLOW_PASS) : 1}]
set routed_spef [file join $build_dir eco_route.spef]
set final_spef [file join $build_dir eco_final.spef]
set rejected_list [file join $build_dir ${prefix}_rejected.txt]

# Hold is repaired up to +12 ps at FF, because a hold buffer or a moved SRAM pin stage has
# the whole design routed again, which moves slack elsewhere: repaired to +8 ps, the worst
# hold endpoint came out at +4.4 ps in run clean-18 and +6.3 ps in run tree-c, 3.6 and
# 1.7 ps below the aim. The 4 ps over the +8 ps aim at every register endpoint cover that.
# A change passes when the setup slack at SS through the changed cell stays at least 20 ps
# in func and in shift, the setup aim of the block. The margin covers the wires of the new
# cells, which are not extracted until they are routed, and the rerouted nets that feed
# them.
set hold_margin 12.0
set setup_margin 20.0
# Round 2 is followed by no route, so it aims at +9 ps: the +8 ps aim and 1 ps for the
# difference between this extraction and the sign-off's own.
if {$eco_round == 2} {
  set hold_margin 9.0
}
set max_rounds 40

# Cells that delay a hold path, shortest delay first
set hold_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc change_list {mode} {
  return [file join $::build_dir ${::prefix}_changes_$mode.txt]
}

proc pass_file {pass} {
  return [file join $::build_dir ${::prefix}_pass_$pass.txt]
}

proc read_lines {path} {
  if {![file exists $path]} {
    return {}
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

# Skip a pass after the first when the pass before it rejected nothing
if {$pass > 1} {
  set previous [lindex [read_lines [pass_file [expr {$pass - 1}]]] 0]
  if {$previous eq "skipped" || $previous eq "rejected 0"} {
    if {$step eq "choose" && $mode eq "func"} {
      write_lines [pass_file $pass] {skipped}
    }
    puts "eco: pass $pass $step $mode not needed, the pass before rejected no change"
    exit
  }
}

# Read one corner alone
# With both corners loaded, axi_clk mixes their latencies, and hold read up to 150 ps worse
# than in sign-off.
set corner [dict get {choose FF check SS route FF report FF} $step]
if {$step eq "report" && [info exists ::env(FLOW_CORNER)]} {
  set corner [string toupper $::env(FLOW_CORNER)]
}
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
set databases [dict get {1 {5_route.odb 5_eco.odb} 2 {5_eco.odb 5_hold.odb}} $eco_round]
read_db [file join $build_dir [lindex $databases [expr {$step eq "report" ? 1 : 0}]]]
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]
set rejected [read_lines $rejected_list]

# Make one change: a swap to an RVT twin, or a hold buffer in front of one load pin
# The buffer is placed at its load's origin and legalized in the routing session.
proc apply_change {change} {
  lassign $change kind name master
  if {$kind eq "swap"} {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "eco: no instance $name"
    }
    replace_cell $inst $master
    return $name
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $name"
  }
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  set x [expr {[lindex $location 0] / 1000.0}]
  set y [expr {[lindex $location 1] / 1000.0}]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location [list $x $y] -buffer_name eco_hold_]
  return [get_full_name $buffer]
}

if {$step eq "route" && $eco_round == 1} {
  source [file join $flow_dir eco_route.tcl]
  exit
}

# Round 2: swap the kept cells to their RVT twins in the database
# A twin keeps the outline and pins of its cell, so every wire and fill cell stays.
if {$step eq "route"} {
  set changes {}
  foreach change_mode {func shift} {
    foreach change [read_lines [change_list $change_mode]] {
      if {[lsearch -exact $rejected $change] < 0} {
        lappend changes $change
      }
    }
  }
  foreach change $changes {
    lassign $change kind name master
    if {$kind ne "swap"} {
      error "eco: round 2 makes swaps alone, not $change"
    }
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
      error "eco: swapping $name to $master failed"
    }
  }
  connect_supply_pins
  write_db [file join $build_dir 5_hold.odb]
  set summary "round 2: [llength $changes] swaps to RVT, every wire and fill cell kept\n"
  write_report hold_route.rpt $summary
  puts "eco: summary\n$summary"
  exit
}

# Extract the routed wires once for each database, with the extraction rules' resistance on
# M8 and M9
# Extraction drops the router's patches from the database it runs on, so no session of this
# script writes a database.
# Round 2 keeps the wires of 5_eco.odb, so it reads round 1's extraction of them.
set spef [expr {$step eq "report" || $eco_round == 2 ? $final_spef : $routed_spef}]
set first [expr {$eco_round == 1 && (($step eq "choose" && $mode eq "func" && $pass == 1) || \
  ($step eq "report" && $mode eq "func" && $corner eq "FF"))}]
if {$first} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_constraints [file join $root_dir constraints $mode.sdc]

proc hold_line {stage} {
  set line [format "%s %s: hold WNS %.1f ps TNS %.1f ps at %s" $stage $::mode \
    [sta::worst_slack -min] [sta::total_negative_slack -min] $::corner]
  puts "eco: $line"
  return "$line\n"
}

proc setup_line {stage} {
  set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps at %s" $stage $::mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $::corner]
  puts "eco: $line"
  return "$line\n"
}

# Return the setup slack of the paths through a changed cell
proc setup_through {kind cell} {
  set worst ""
  set inst [sta::find_instance $cell]
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$kind eq "swap"} {
    set data [sta::find_pin $cell/D]
    if {$data ne "NULL" && $data ne ""} {
      set slack [get_property $data slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Report the routed result in every corner and mode that the stage checks
if {$step eq "report"} {
  set summary [hold_line "$prefix $corner"]
  if {$corner eq "SS"} {
    append summary [setup_line "$prefix $corner"]
  }
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1
  if {$corner eq "SS"} {
    report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1
  }
  write_report ${prefix}_timing_${mode}_[string tolower $corner].rpt [sta::redirect_string_end]
  set file [open [file join $report_dir ${prefix}_summary.rpt] a]
  puts -nonewline $file $summary
  close $file
  if {$corner eq "SS" && [sta::worst_slack -max] < 0} {
    error "eco: setup at SS in $mode is negative after the hold repair"
  }
  exit
}

# Apply the changes chosen so far in this pass
set changes {}
foreach earlier [expr {$step eq "check" ? {func shift} : ($mode eq "shift" ? {func} : {})}] {
  foreach change [read_lines [change_list $earlier]] {
    lappend changes $change
  }
}

# Check every change at SS and reject those that leave too little setup slack
# The changes are all made first and judged together, so that two on one path add up.
if {$step eq "check"} {
  set summary [setup_line "routed"]
  set made {}
  foreach change $changes {
    lappend made [list $change [apply_change $change]]
  }
  append summary [setup_line "changed"]
  set lines {}
  set new_rejects 0
  foreach entry $made {
    lassign $entry change cell
    set slack [setup_through [lindex $change 0] $cell]
    if {![string is double -strict $slack]} {
      set verdict "untimed"
    } elseif {$slack < $setup_margin} {
      set verdict "rejected"
    } else {
      set verdict "kept"
    }
    lappend lines [format "%s %s, setup through %s %s ps at SS in %s" $verdict $change $cell \
      [expr {[string is double -strict $slack] ? [format %.1f $slack] : "none"}] $mode]
    if {$verdict eq "rejected" && [lsearch -exact $rejected $change] < 0} {
      lappend rejected $change
      incr new_rejects
    }
  }
  write_lines $rejected_list $rejected
  write_report ${prefix}_check_${mode}_$pass.rpt "$summary[join $lines "\n"]\n"

  # Count the rejections of the pass, func first
  set count_file [pass_file $pass]
  set count [expr {$mode eq "func" ? 0 : [lindex [read_lines $count_file] 0 1]}]
  write_lines $count_file [list "rejected [expr {$count + $new_rejects}]"]
  puts "eco: summary\n$summary[join $lines "\n"]"
  puts "eco: pass $pass $mode: $new_rejects changes rejected"
  exit
}

# Choose the changes at FF
if {$mode eq "func"} {
  write_lines [pass_file $pass] {chosen}
}
foreach change $changes {
  apply_change $change
}
set summary [hold_line [expr {[llength $changes] ? "with the func changes" : "routed"}]]

# Return the RVT twin of a logic cell, or an empty string
proc rvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} {
    return ""
  }
  if {![regexp {^(BUF|INV|AND|OR|NAND|NOR|AO|OA|AOI|OAI|XOR|XNOR|MAJ|SDFH)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_R
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Read each failing path, from its endpoint back: the load pins it enters and the cells it
# passes up to its launching register or input port
# A setup query reruns the search and frees the paths, so they are read first.
proc failing_paths {} {
  set failing {}
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::hold_margin]
  foreach path_end $ends {
    set path [$path_end path]
    set cells {}
    set loads {}
    foreach pin [$path pins] {
      if {[$pin is_top_level_port]} {
        if {[llength $loads] || [llength $cells]} break
        continue
      }
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        lappend loads $name
        continue
      }
      set master [get_property [$pin instance] ref_name]
      if {[string match {DFF*} $master] || [string match {fakeram*} $master]} break
      lappend cells [list [get_full_name [$pin instance]] $name $master]
      if {[string match {SDF*} $master]} break
    }
    lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path_end slack]] $cells $loads]
  }
  return $failing
}

# Tell whether a change of this kind at this cell or pin was rejected at SS
proc is_rejected {kind name} {
  foreach change $::rejected {
    if {[lindex $change 0] eq $kind && [lindex $change 1] eq $name} {
      return 1
    }
  }
  return 0
}

# Swap one cell a round on the worst path of each failing endpoint
# An RVT twin has the outline and pins of its cell, so no wire moves. On each path the cell
# with the most FF setup slack is taken, and the check at SS decides whether it stays.
set chosen_lines {}
set new_changes {}
set swapped {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set failing [failing_paths]
  if {![llength $failing]} break
  set chosen {}
  foreach entry $failing {
    lassign $entry endpoint slack cells loads
    set best ""
    foreach cell $cells {
      lassign $cell name pin_name master
      if {[dict exists $swapped $name]} continue
      set twin [rvt_twin $master]
      if {$twin eq "" || [is_rejected swap $name]} continue
      set setup [get_property [sta::find_pin $pin_name] slack_max]
      if {[string match SDFH* $master]} {
        set capture [get_property [sta::find_pin $name/D] slack_max]
        if {[string is double -strict $capture] && $capture < $setup} {
          set setup $capture
        }
      }
      if {[string is double -strict $setup] && ($best eq "" || $setup > $best_setup)} {
        set best $name
        set best_twin $twin
        set best_setup $setup
      }
    }
    if {$best eq ""} continue
    dict set swapped $best 1
    lappend chosen [list swap $best $best_twin]
    lappend chosen_lines [format "round %d swap %s to %s, endpoint %s hold %.1f ps, FF setup through the cell %.1f ps" \
      $round $best $best_twin $endpoint $slack $best_setup]
  }
  if {![llength $chosen]} break
  foreach change $chosen {
    apply_change $change
    lappend new_changes $change
  }
}
append summary "cells swapped to RVT: [dict size $swapped]\n"
append summary [hold_line swapped]

# Buffer the load pin with the most FF setup slack on each path that still fails
# Only paths through that pin are slowed. The shortest delay cell that brings the endpoint
# to the margin is kept, and a second round may buffer another pin of the same path.
# Round 2 adds no buffer, since a buffer needs a route.
set buffered {}
for {set round 1} {$eco_round == 1 && $round <= $max_rounds} {incr round} {
  set failing [failing_paths]
  if {![llength $failing]} break
  set chosen {}
  foreach entry $failing {
    lassign $entry endpoint slack cells loads
    set best ""
    foreach load $loads {
      if {[dict exists $buffered $load] || [is_rejected buffer $load]} continue
      set setup [get_property [sta::find_pin $load] slack_max]
      if {[string is double -strict $setup] && ($best eq "" || $setup > $best_setup)} {
        set best $load
        set best_setup $setup
      }
    }
    if {$best eq ""} continue
    dict set buffered $best 1
    lappend chosen [list $best $endpoint $slack $best_setup]
  }
  if {![llength $chosen]} break
  foreach choice $chosen {
    lassign $choice load endpoint slack setup
    set master [lindex $hold_buffers 0]
    set buffer [apply_change [list buffer $load $master]]
    set endpoint_pin [sta::find_pin $endpoint]
    foreach next [lrange $hold_buffers 1 end] {
      if {[get_property $endpoint_pin slack_min] >= $hold_margin} break
      replace_cell [sta::find_instance $buffer] $next
      set master $next
    }
    lappend new_changes [list buffer $load $master]
    lappend chosen_lines [format "round %d buffer %s with %s, endpoint %s hold %.1f ps to %.1f ps, FF setup through the pin %.1f ps" \
      $round $load $master $endpoint $slack [get_property $endpoint_pin slack_min] $setup]
  }
}
append summary "hold buffers: [dict size $buffered]\n"
append summary [hold_line buffered]

# List what is left
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1
write_report ${prefix}_hold_$mode.rpt [sta::redirect_string_end]

write_lines [change_list $mode] $new_changes
write_report ${prefix}_changes_$mode.rpt "[join $chosen_lines "\n"]\n"
write_report ${prefix}_summary_$mode.rpt $summary
puts "eco: summary\n$summary"
