# Homer-ACQ hold repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir
set_thread_count $thread_count

set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
  error "eco: unknown FLOW_MODE $mode"
}
set input [dict get {func 5_route.odb shift 5_3_eco_func.odb} $mode]
set output [dict get {func 5_3_eco_func.odb shift 5_eco.odb} $mode]
set spef [file join $build_dir eco_$mode.spef]
set swap_list [file join $build_dir eco_swaps_$mode.txt]

# Apply the chosen swaps to the routed database
# Extraction drops the router's patches from the database it runs on, so the session that
# chooses the swaps writes no database, and this one, without extraction, does.
if {[info exists ::env(FLOW_APPLY)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_db [file join $build_dir $input]
  set block [ord::get_db_block]
  set file [open $swap_list]
  set applied 0
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign $line name twin
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $twin]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot swap $name to $twin"
    }
    if {![$inst swapMaster $master]} {
      error "eco: swapping $name to $twin failed"
    }
    incr applied
  }
  close $file
  write_db [file join $build_dir $output]
  puts "eco: $mode: applied $applied swaps, wrote [file join $build_dir $output]"
  exit
}

set hold_margin 3.0

# Keep 450 ps of FF setup slack through a swapped cell, which leaves room for the SS
# delays. Every path that a swap slows also runs in func, so in shift, with 5,000 ps
# against 889, the bound grows by the difference. Judged by the shift slack alone, a swap
# of cand_metric[15]_reg left func setup at SS 21 ps short.
set setup_margin [dict get {func 450.0 shift 4561.0} $mode]
set max_rounds 40

# Read the fast corner alone, RVT included
# With both corners loaded, axi_clk mixes their latencies, and hold read up to 150 ps worse
# than in sign-off.
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libraries FF $final_vts] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db [file join $build_dir $input]
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]

# Extract the routed wires, with the extraction rules' resistance on M8 and M9
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_constraints [file join $root_dir constraints $mode.sdc]

# Report hold only, since setup read after replace_cell in one session can be stale
proc hold_line {stage} {
  set line [format "%s %s: hold WNS %.1f ps TNS %.1f ps at FF" $stage $::mode \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts "eco: $line"
  return "$line\n"
}
set summary [hold_line routed]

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

# Swap one cell a round on the worst path of each failing endpoint
# An RVT twin has the outline and pins of its cell, so no wire moves. The detailed router
# can't patch this database: given a few new cells, it routed every net again over the old
# wires. A swap is taken only where the FF setup slack through the cell is at least
# $setup_margin.
set swaps ""
set swapped 0
set swap_names {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} break

  # Read the failing paths first: a setup query reruns the search and frees them
  set failing {}
  foreach path_end $ends {
    set path [$path_end path]
    set cells {}
    foreach pin [lrange [$path pins] 1 end] {
      if {[$pin is_top_level_port]} break
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [$pin instance]]
      set master [get_property [$pin instance] ref_name]
      lappend cells [list $name [get_full_name $pin] $master]
      if {[string match SDFH* $master]} break
    }
    lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path_end slack]] $cells]
  }

  # Choose on each path the cell with the most setup slack
  set chosen {}
  set taken {}
  foreach entry $failing {
    lassign $entry endpoint slack cells
    set best ""
    foreach cell $cells {
      lassign $cell name pin_name master
      if {[dict exists $taken $name]} continue
      set twin [rvt_twin $master]
      if {$twin eq ""} continue
      set setup [get_property [sta::find_pin $pin_name] slack_max]
      if {[string match SDFH* $master]} {
        set capture [get_property [sta::find_pin $name/D] slack_max]
        if {[string is double -strict $capture] && $capture < $setup} {
          set setup $capture
        }
      }
      if {[string is double -strict $setup] && $setup >= $setup_margin && ($best eq "" || $setup > $best_setup)} {
        set best $name
        set best_master $master
        set best_twin $twin
        set best_setup $setup
      }
    }
    if {$best eq ""} continue
    dict set taken $best 1
    lappend chosen [list $best $best_twin [format "round %d %s %s -> %s, endpoint %s hold %.1f ps, setup through the cell %.1f ps" \
      $round $best $best_master $best_twin $endpoint $slack $best_setup]]
  }

  # Swap after the paths are read, since a swap invalidates them
  foreach choice $chosen {
    lassign $choice name twin line
    replace_cell [sta::find_instance $name] $twin
    append swaps "$line\n"
    lappend swap_names [list [[sta::sta_to_db_inst [sta::find_instance $name]] getName] $twin]
    incr swapped
  }
  if {![llength $chosen]} break
}
write_report eco_swaps_$mode.rpt $swaps
append summary "cells swapped to RVT: $swapped\n"
append summary [hold_line swapped]

# List what is left
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 10 -format full_clock -digits 1
set text [sta::redirect_string_end]
write_report eco_hold_$mode.rpt $text

set file [open $swap_list w]
foreach entry $swap_names {
  puts $file [list {*}$entry]
}
close $file
write_report eco_summary_$mode.rpt $summary
puts "eco: summary\n$summary"
