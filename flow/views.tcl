# Homer-ACQ hand-off views

source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir
set_thread_count 4

set view_dir [file join $build_dir views]
file mkdir $view_dir
set database [file join $build_dir 6_final.odb]
set spef [file join $build_dir 6_final.spef]
set view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : ""}]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc read_cells {} {
  suppress_message STA 1212
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
}

# LEF abstract
if {$view eq "abstract"} {
  read_cells
  read_db $database
  set block [ord::get_db_block]

  # Mark the clock pin as a clock for the top's router and tree builder
  [$block findBTerm core_clk] setSigType CLOCK

  set lef [file join $view_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  write_text $lef "# Homer-ACQ abstract, written by flow/views.tcl from the final database\n[read_text $lef]"
  puts "views: wrote $lef"
  exit
}

# Constraints of one mode, as read on the routed block
# Both corners are loaded, so that at_mean_arrival picks a reference register near the
# mean arrival at SS and at FF alike. The written file names that register and sources nothing.
if {$view eq "constraints"} {
  set mode $::env(FLOW_MODE)
  if {$mode ni {func shift}} {
    error "views: unknown FLOW_MODE $mode"
  }
  read_libraries $final_vts
  read_db $database
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints [file join $root_dir constraints $mode.sdc]

  set sdc [file join $view_dir ${design}_$mode.sdc]
  write_sdc -no_timestamp $sdc
  set text [read_text $sdc]
  if {[regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line]} {
    error "views: $sdc still reads another file: $line"
  }
  write_text $sdc "# Homer-ACQ $mode mode on the routed block, written by flow/views.tcl\n$text"
  set references {}
  foreach line [regexp -all -inline -line {^set_input_delay .* -max .*-reference_pin \[get_pins \{[^\}]*\}\]} $text] {
    regexp {get_clocks \{(\S+)\}.*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin
    dict set references $clock $pin
  }
  dict for {clock pin} $references {
    puts "views: $mode port delays on $clock count from $pin"
  }
  puts "views: wrote $sdc"
  exit
}

# Timing model of one corner
# Each corner is written in a session with that corner alone, because with both loaded
# the fast model takes the slow clock-to-output and hides hold at the top.
if {$view eq "model"} {
  set corner $::env(FLOW_CORNER)
  if {$corner ni $corners} {
    error "views: unknown FLOW_CORNER $corner"
  }
  set name [dict get $corner_names $corner]
  read_cells
  foreach lib [corner_libraries $name $final_vts] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_db $database
  read_spef $spef

  # Drop the driving cells from the func constraints
  # write_timing_model counts the clock port's driving cell into every arc, which makes the
  # model look better for hold than the layout is.
  set text [read_text [file join $view_dir ${design}_func.sdc]]
  set drivers [regsub -all -line {^set_driving_cell .*\n} $text "" text]
  if {!$drivers} {
    error "views: found no set_driving_cell in ${design}_func.sdc"
  }

  # Clock the AXI4-Lite registers by core_clk through their gate
  # write_timing_model writes arcs only for clocks that enter at a port. With axi_clk
  # defined at the gate output, every AXI4-Lite port was left without an arc.
  set removed [regsub -all -line {^(create_generated_clock -name axi_clk|set_clock_uncertainty .* axi_clk$|set_propagated_clock \[get_clocks \{axi_clk\}\]).*\n} $text "" text]
  if {$removed != 4} {
    error "views: expected 4 lines that define axi_clk, found $removed"
  }
  regsub -all {\[get_clocks \{axi_clk\}\]} $text {[get_clocks {core_clk}]} text
  if {[string first axi_clk $text] >= 0} {
    error "views: axi_clk is still named in the model constraints"
  }
  set model_sdc [file join $report_dir model_func_$corner.sdc]
  write_text $model_sdc $text
  set ::clock_tree_built 1
  read_constraints $model_sdc
  puts "views: $drivers driving cells dropped, axi_clk folded into core_clk, $model_sdc"

  # Write the model before any other timing command
  # A timing report earlier in the same session made the output arcs 14 to 52 ps later
  # at SS, matching flat timing neither with nor without derates.
  set lib [file join $view_dir ${design}_$corner.lib]
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  set text [read_text $lib]
  if {![regsub {comment\s*: "";} $text "comment : \"Homer-ACQ func mode at $name, written by flow/views.tcl\";" text]} {
    error "views: no comment attribute in $lib"
  }
  write_text $lib $text
  puts "views: wrote $lib"
  exit
}

error "views: unknown FLOW_VIEW '$view', expected abstract, constraints or model"
