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

# Timing models of one corner, early and late
# Each corner is characterized in a session with that corner alone, because with both
# loaded the fast corner takes the slow clock-to-output and hides hold at the top.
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

  # Drop the driving cells and the port delays from the func constraints
  # The tables take the transition at each pin instead of a driver, and every arc counts
  # from the core_clk pin, so each port gets a delay of 0 on core_clk.
  set text [read_text [file join $view_dir ${design}_func.sdc]]
  set drivers [regsub -all -line {^set_driving_cell .*\n} $text "" text]
  if {!$drivers} {
    error "views: found no set_driving_cell in ${design}_func.sdc"
  }
  regsub -all -line {^set_(input|output)_delay .*\n} $text "" text
  regsub -all -line {^set_load .*\n} $text "" text

  # Clock the AXI4-Lite registers by core_clk through their gate
  # The top sees only the core_clk pin, so the arcs of the AXI4-Lite ports are related
  # to it, and the top declares the two-cycle transfer (integration notes, section Clocks).
  set removed [regsub -all -line {^(create_generated_clock -name axi_clk|set_clock_uncertainty .* axi_clk$|set_propagated_clock \[get_clocks \{axi_clk\}\]).*\n} $text "" text]
  if {$removed != 4} {
    error "views: expected 4 lines that define axi_clk, found $removed"
  }
  regsub -all {\[get_clocks \{axi_clk\}\]} $text {[get_clocks {core_clk}]} text
  if {[string first axi_clk $text] >= 0} {
    error "views: axi_clk is still named in the model constraints"
  }
  if {![regexp -line {^create_clock -name core_clk -period ([0-9.]+) } $text -> period]
      || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) core_clk$} $text -> setup_uncertainty]
      || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) core_clk$} $text -> hold_uncertainty]} {
    error "views: no period or uncertainty of core_clk in the model constraints"
  }
  if {[regexp -line {^create_clock .*-waveform} $text]} {
    error "views: core_clk has a waveform of its own in the model constraints"
  }
  if {![regexp -line {^set_timing_derate -late } $text]} {
    error "views: the model constraints hold no derate"
  }
  set inputs {}
  set outputs {}
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq "core_clk"} continue
    switch [get_property [get_ports $port] direction] {
      input {
        lappend inputs $port
        append text "set_input_delay 0 -clock core_clk \[get_ports {$port}\]\n"
      }
      output {
        lappend outputs $port
        append text "set_output_delay 0 -clock core_clk \[get_ports {$port}\]\n"
      }
    }
  }
  set model_sdc [file join $report_dir model_func_$corner.sdc]
  write_text $model_sdc $text
  set ::clock_tree_built 1
  read_constraints $model_sdc
  puts "views: $drivers driving cells and the port delays dropped, axi_clk folded into core_clk, $model_sdc"

  # Find the outputs whose drivers hang on the net of another output
  # Their delay grows with the load on that other pin, so their late arcs are taken with
  # it at its limit and their early arcs with it unloaded.
  set block [ord::get_db_block]
  set fed {}
  foreach port $outputs {
    foreach driver [[[$block findBTerm $port] getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach other [[$input getNet] getBTerms] {
          if {[$other getIoType] eq "OUTPUT" && [$other getName] ne $port} {
            dict set fed $port [$other getName]
          }
        }
      }
    }
  }
  set feeders [lsort -unique [dict values $fed]]
  set feeder_limit 5.0
  puts "views: [dict size $fed] outputs fed from the nets of $feeders, characterized with those at 0 and $feeder_limit fF"

  # Characterization points, in ps and fF
  # The weak output drivers give a delay that bends with the load, 7.5 ps/fF at 2 fF and
  # 4.3 ps/fF at 15 fF for res_metric[3] at SS. Interpolated on a grid of doubling loads it
  # came out 0.8 ps early at 5 fF, so the load and data grids have a midpoint in each step.
  set clock_slews {5 10 20 40 80}
  set data_slews {5 7.5 10 15 20 30 40 60 80 120 160}
  set loads {1.44 2.16 2.88 4.32 5.76 8.64 11.52 17.28 23.04 34.56 46.08 69.12 92.16}
  set clock_pins [all_registers -clock_pins]

  # Read a pin slack in ps, empty when no path is timed through the pin
  proc port_value {port property} {
    set value [get_property [get_ports $port] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    return $value
  }

  # List the ports that have a timed path, the others get no arc
  set timed {}
  foreach port [concat $inputs $outputs] {
    set option [expr {$port in $inputs ? "-from" : "-to"}]
    foreach side {max min} {
      foreach end [sta::find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {abs([$end slack]) < 1e-6} {
          dict set timed $port $side 1
        }
      }
    }
  }
  puts "views: [dict size $timed] of [llength [concat $inputs $outputs]] ports have timed paths"

  # Time the block at every point
  # Arcs count from the core_clk pin at 50%. An input needs its data (period - setup
  # uncertainty - setup slack) before the edge and (- hold slack - hold uncertainty)
  # after it. An output changes (period - setup uncertainty - setup slack) after the edge
  # at the latest and (hold slack + hold uncertainty) at the earliest. OpenSTA takes a
  # port load into the parasitics only when it reads them, so the SPEF is read again
  # after each change of load.
  set started [clock seconds]
  set table {}
  foreach pass {all late early} {
    set ports [expr {$pass eq "all" ? $outputs : [dict keys $fed]}]
    for {set index 0} {$index < [llength $loads]} {incr index} {
      set load [lindex $loads $index]
      set_load $load [get_ports $outputs]
      if {$pass eq "late"} {
        set_load $feeder_limit [get_ports $feeders]
      } elseif {$pass eq "early"} {
        set_load 0 [get_ports $feeders]
      }
      read_spef $spef
      set data_slew [lindex $data_slews $index]
      if {$pass eq "all" && $data_slew ne ""} {
        set_input_transition $data_slew [get_ports $inputs]
      }
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew [get_ports core_clk]

        # Clock tree path to the flops and SRAMs, the falling edge counted from half the period
        if {$pass eq "all" && $index == 0} {
          foreach edge {rise fall} {
            set early ""
            set late ""
            set sum 0.0
            foreach pin $clock_pins {
              set value [get_property $pin arrival_min_$edge]
              if {[string is double -strict $value] && abs($value) < 1e6 && ($early eq "" || $value < $early)} {
                set early $value
              }
              set value [get_property $pin arrival_max_$edge]
              if {[string is double -strict $value] && abs($value) < 1e6 && ($late eq "" || $value > $late)} {
                set late $value
              }
              set sum [expr {$sum + $value}]
            }
            set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
            dict set table tree early $edge $clock_slew [expr {$early - $offset}]
            dict set table tree late $edge $clock_slew [expr {$late - $offset}]
            if {$edge eq "rise"} {
              puts [format "views: %d flop and SRAM clock pins at a core_clk transition of %s ps, earliest %.1f ps early, latest %.1f ps late, mean %.1f ps late" \
                [llength $clock_pins] $clock_slew $early $late [expr {$sum / [llength $clock_pins]}]]
            }
          }
        }

        # Setup and hold of the inputs
        if {$pass eq "all" && $data_slew ne ""} {
          foreach port $inputs {
            foreach edge {rise fall} {
              if {[dict exists $timed $port max]} {
                set slack [port_value $port slack_max_$edge]
                dict set table setup $port $edge $clock_slew $data_slew [expr {$period - $setup_uncertainty - $slack}]
              }
              if {[dict exists $timed $port min]} {
                set slack [port_value $port slack_min_$edge]
                dict set table hold $port $edge $clock_slew $data_slew [expr {-$slack - $hold_uncertainty}]
              }
            }
          }
        }

        # Clock to output
        foreach port $ports {
          foreach edge {rise fall} {
            if {$pass ne "early" && [dict exists $timed $port max]} {
              set slack [port_value $port slack_max_$edge]
              dict set table late $port $edge $clock_slew $load [expr {$period - $setup_uncertainty - $slack}]
              dict set table late_slew $port $edge $clock_slew $load [get_property [get_ports $port] slew_max_$edge]
            }
            if {$pass ne "late" && [dict exists $timed $port min]} {
              set slack [port_value $port slack_min_$edge]
              dict set table early $port $edge $clock_slew $load [expr {$slack + $hold_uncertainty}]
              dict set table early_slew $port $edge $clock_slew $load [get_property [get_ports $port] slew_min_$edge]
            }
          }
        }
      }
      puts "views: $pass outputs at $load fF characterized, [expr {[clock seconds] - $started}] s"
    }
  }

  set file [open [file join $report_dir model_table_$corner.tcl] w]
  puts $file [list set table $table]
  close $file

  # Take the pin capacitances from the block's nets
  # An output pin is given no capacitance, because OpenSTA adds it to the load that the
  # delay tables are looked up with.
  set capacitance {}
  foreach port [concat core_clk $inputs] {
    sta::redirect_string_begin
    report_net [[[$block findBTerm $port] getNet] getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)} $report -> value]} {
      error "views: no capacitance for $port in\n$report"
    }
    dict set capacitance $port $value
  }

  # Format a table of a pin
  proc table_values {port values rows columns} {
    set lines {}
    foreach row $rows {
      set cells {}
      foreach column $columns {
        if {![dict exists $values $row $column]} {
          error "views: $port lacks the table point $row, $column"
        }
        lappend cells [format %.4f [dict get $values $row $column]]
      }
      lappend lines "\"[join $cells {, }]\""
    }
    return [join $lines ", \\\n            "]
  }

  # Write the late library and the early one beside it
  # Both hold the same setup and hold arcs. They differ in the clock-to-output arcs, the
  # output transitions and the clock tree path, which are the earliest in the early
  # library and the latest in the late one.
  set buses {}
  foreach port [concat $inputs $outputs] {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  set area [format %.3f [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])**2}]]
  foreach side {early late} {
    set library [expr {$side eq "late" ? "${design}_$corner" : "${design}_${corner}_early"}]
    set text "library ($library) {\n"
    append text "  comment : \"Homer-ACQ func mode at $name, $side arcs with the block's derates, written by flow/views.tcl\";\n"
    append text "  delay_model : table_lookup;\n"
    append text "  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n"
    append text "  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";\n"
    append text "  capacitive_load_unit (1, ff);\n"
    foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
                         output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                         slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90 slew_derate_from_library 1.0} {
      append text "  $key : $value;\n"
    }
    append text "  nom_process : 1.0;\n  nom_temperature : [expr {$corner eq "ss" ? 100.0 : 0.0}];\n"
    append text "  nom_voltage : [expr {$corner eq "ss" ? 0.63 : 0.77}];\n"
    append text "  lu_table_template (check_template) {\n    variable_1 : related_pin_transition;\n"
    append text "    variable_2 : constrained_pin_transition;\n"
    append text "    index_1 (\"[join $clock_slews {, }]\");\n    index_2 (\"[join $data_slews {, }]\");\n  }\n"
    append text "  lu_table_template (delay_template) {\n    variable_1 : input_net_transition;\n"
    append text "    variable_2 : total_output_net_capacitance;\n"
    append text "    index_1 (\"[join $clock_slews {, }]\");\n    index_2 (\"[join $loads {, }]\");\n  }\n"
    append text "  lu_table_template (tree_template) {\n    variable_1 : input_net_transition;\n"
    append text "    index_1 (\"[join $clock_slews {, }]\");\n  }\n"
    dict for {bus bits} $buses {
      set high [tcl::mathfunc::max {*}$bits]
      set low [tcl::mathfunc::min {*}$bits]
      append text "  type ($bus) {\n    base_type : array;\n    data_type : bit;\n"
      append text "    bit_width : [expr {$high - $low + 1}];\n    bit_from : $high;\n    bit_to : $low;\n  }\n"
    }
    append text "  cell ($design) {\n    area : $area;\n    is_macro_cell : true;\n    dont_use : true;\n"
    append text "    pin (core_clk) {\n      direction : input;\n      clock : true;\n"
    append text "      capacitance : [format %.4f [dict get $capacitance core_clk]];\n"
    append text "      max_transition : [lindex $clock_slews end];\n"
    foreach type {min_clock_tree_path max_clock_tree_path} {
      append text "      timing () {\n        timing_type : $type;\n        timing_sense : positive_unate;\n"
      foreach edge {rise fall} {
        set values [dict get $table tree $side $edge]
        set cells [lmap slew $clock_slews {format %.4f [dict get $values $slew]}]
        append text "        cell_$edge (tree_template) {\n          values (\"[join $cells {, }]\");\n        }\n"
      }
      append text "      }\n"
    }
    append text "    }\n"
    set written {}
    foreach port [concat $inputs $outputs] {
      set pin_text ""
      set direction [expr {$port in $inputs ? "input" : "output"}]
      append pin_text "    pin (\"$port\") {\n      direction : $direction;\n"
      if {$direction eq "input"} {
        append pin_text "      capacitance : [format %.4f [dict get $capacitance $port]];\n"
        append pin_text "      max_transition : [lindex $data_slews end];\n"
        foreach check {setup hold} {
          if {![dict exists $table $check $port]} continue
          append pin_text "      timing () {\n        related_pin : \"core_clk\";\n        timing_type : ${check}_rising;\n"
          foreach edge {rise fall} {
            append pin_text "        ${edge}_constraint (check_template) {\n          values ( \\\n            "
            append pin_text "[table_values $port [dict get $table $check $port $edge] $clock_slews $data_slews]);\n        }\n"
          }
          append pin_text "      }\n"
        }
      } else {
        append pin_text "      capacitance : 0.0;\n"
        set limit [expr {$port in $feeders ? $feeder_limit : [lindex $loads end]}]
        append pin_text "      max_capacitance : $limit;\n"
        if {[dict exists $table $side $port]} {
          append pin_text "      timing () {\n        related_pin : \"core_clk\";\n        timing_type : rising_edge;\n"
          foreach edge {rise fall} {
            append pin_text "        cell_$edge (delay_template) {\n          values ( \\\n            "
            append pin_text "[table_values $port [dict get $table $side $port $edge] $clock_slews $loads]);\n        }\n"
            append pin_text "        ${edge}_transition (delay_template) {\n          values ( \\\n            "
            append pin_text "[table_values $port [dict get $table ${side}_slew $port $edge] $clock_slews $loads]);\n        }\n"
          }
          append pin_text "      }\n"
        }
      }
      append pin_text "    }\n"
      if {[regexp {^(\w+)\[\d+\]$} $port -> bus]} {
        dict append written $bus $pin_text
      } else {
        append text $pin_text
      }
    }
    dict for {bus pins} $written {
      set direction [expr {"$bus\[[lindex [dict get $buses $bus] 0]\]" in $inputs ? "input" : "output"}]
      append text "    bus ($bus) {\n      bus_type : $bus;\n      direction : $direction;\n$pins    }\n"
    }
    append text "  }\n}\n"
    set lib [file join $view_dir $library.lib]
    write_text $lib $text
    puts "views: wrote $lib"
  }
  exit
}

error "views: unknown FLOW_VIEW '$view', expected abstract, constraints or model"
