# Hand-off views read back

set check_name check-views
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "session"}]
source [file join [file dirname [info script]] layout_session.tcl]

set kind [setting CHECK_KIND]
set corner [setting CHECK_CORNER]
set views [setting CHECK_VIEWS]
set build [setting CHECK_BUILD]
if {$corner ni $corners} {
  stop "unknown CHECK_CORNER $corner"
}
set corner_name [dict get $corner_names $corner]

proc read_text {path} {
  check_file $path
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

# Port groups of the tables, in the order of the interface
set groups {
  sample    "Sample bus"
  disp_in   "disp_ready"
  disp_out  "Dispersion command"
  res_in    "res_ready"
  res_out   "Result port, irq"
  axi_in    "AXI4-Lite inputs"
  axi_out   "AXI4-Lite outputs"
  control   "core_rst_n, axi_phase"
  axi_reset "axi_rst_n"
  scan_in   "scan_en, scan_in"
  scan_out  "scan_out"
}

proc port_group {name direction} {
  switch -glob -- $name {
    smp_* { return sample }
    disp_ready { return disp_in }
    disp_* { return disp_out }
    res_ready { return res_in }
    res_* - irq { return res_out }
    s_axi_* { return [expr {$direction eq "input" ? "axi_in" : "axi_out"}] }
    core_rst_n - axi_phase { return control }
    axi_rst_n { return axi_reset }
    scan_en - scan_in* { return scan_in }
    scan_out* { return scan_out }
  }
  return ""
}

# Read the routed netlist with the cells of this corner
proc read_netlist {} {
  suppress_message STA 1212
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  read_corner $::corner
  set netlist [file join $::views $::design.v]
  check_file $netlist
  read_verilog $netlist
  link_design $::design
  puts "$::check_name: linked $netlist"
}

# Read the parasitics of this corner after the constraints, which set the port loads
proc read_parasitics {} {
  set spef [file join $::views ${::design}_$::corner.spef]
  check_file $spef
  read_spef $spef
  check_annotation
  puts "$::check_name: parasitics from $spef"
}

# Take the period and uncertainty of core_clk from the view constraints
proc clock_figures {text} {
  if {![regexp -line {^create_clock -name core_clk -period ([0-9.]+) } $text -> period]
      || ![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) core_clk$} $text -> setup]
      || ![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) core_clk$} $text -> hold]} {
    stop "cannot find the period and uncertainty of core_clk in the view constraints"
  }
  return [list $period $setup $hold]
}

# Worst slack in ps of the paths from or to a port, for one edge at the port if given, empty when none is timed
proc port_slack {port direction side {edge ""}} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  if {$edge ne ""} {
    set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  }
  set worst ""
  foreach end [sta::find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Turn the slacks of ports into arcs at the block's pins, in ps
# Every port delay is 0 on core_clk, and the clock reaches the block's core_clk pin at
# its late and early arrival (0 in the flat block). An input needs its data (period -
# setup uncertainty - setup slack + early arrival) before the edge at the pin and (- hold
# slack - hold uncertainty - late arrival) after it. An output changes (period - setup
# uncertainty - setup slack - late arrival) after the edge at the latest and (hold slack +
# hold uncertainty - early arrival) at the earliest. Edges are those at the port.
proc measure_arcs {ports period setup_uncertainty hold_uncertainty {clock_late 0.0} {clock_early 0.0}} {
  set arcs {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    set group [port_group $port $direction]
    if {$group eq ""} {
      stop "port $port belongs to no group"
    }
    foreach edge {rise fall} {
      set late [port_slack $port $direction max $edge]
      set early [port_slack $port $direction min $edge]
      if {$late ne ""} {
        if {$direction eq "input"} {
          set late [format %.2f [expr {$period - $setup_uncertainty - $late + $clock_early}]]
        } else {
          set late [format %.2f [expr {$period - $setup_uncertainty - $late - $clock_late}]]
        }
      }
      if {$early ne ""} {
        if {$direction eq "input"} {
          set early [format %.2f [expr {-$early - $hold_uncertainty - $clock_late}]]
        } else {
          set early [format %.2f [expr {$early + $hold_uncertainty - $clock_early}]]
        }
      }
      dict set arcs "$port $edge" [list $direction $group $late $early]
    }
  }
  return $arcs
}

proc signal_ports {} {
  set ports {}
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port ne "core_clk" && [get_property [get_ports $port] direction] in {input output}} {
      lappend ports $port
    }
  }
  return $ports
}

proc write_arcs {arcs path} {
  set file [open $path w]
  puts $file "port\tedge\tdirection\tgroup\tlate\tearly"
  dict for {key fields} $arcs {
    puts $file [join [concat $key $fields] "\t"]
  }
  close $file
  puts "$::check_name: [dict size $arcs] arcs in $path"
}

# Set every port delay to 0 on core_clk
proc zero_port_delays {} {
  set text ""
  foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq "core_clk"} continue
    switch [get_property [get_ports $port] direction] {
      input { append text "set_input_delay 0 -clock core_clk \[get_ports {$port}\]\n" }
      output { append text "set_output_delay 0 -clock core_clk \[get_ports {$port}\]\n" }
    }
  }
  return $text
}

proc read_arcs {path} {
  set arcs {}
  set lines [split [string trim [read_text $path]] "\n"]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      stop "cannot read the line '$line' of $path"
    }
    lassign $fields port edge direction group late early
    dict set arcs "$port $edge" [list $direction $group $late $early]
  }
  return $arcs
}

# Outputs whose drivers hang on the net of another output, by feeding output
proc fed_outputs {ports} {
  set block [ord::get_db_block]
  set coupled {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach driver [[$bterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach other [[$input getNet] getBTerms] {
          if {[$other getIoType] eq "OUTPUT" && [$other getName] ne $port} {
            dict lappend coupled [$other getName] $port
          }
        }
      }
    }
  }
  return $coupled
}

file mkdir $build

# Port budgets with the view constraints as they stand
if {$kind eq "budget"} {
  set mode [setting CHECK_MODE]
  read_netlist
  set sdc [file join $views ${design}_$mode.sdc]
  set text [read_text $sdc]
  if {[regexp -line {^\s*(source|read_sdc|include)\s.*$} $text line]} {
    stop "$sdc reads another file: $line"
  }
  read_constraints $sdc
  puts "$check_name: read $sdc alone, every constraint matched"
  read_parasitics

  set path [file join $build budget_${mode}_$corner.tsv]
  set file [open $path w]
  puts $file "group\tports\tsetup_slack\thold_slack"
  dict for {group title} $groups {
    set ports {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$name ne "core_clk" && [port_group $name $direction] eq $group} {
        lappend ports $port
      }
    }
    set direction [get_property [lindex $ports 0] direction]
    set setup [port_slack $ports $direction max]
    set hold [port_slack $ports $direction min]
    set setup_text [if {$setup eq ""} {string cat untimed} {format %+.1f $setup}]
    set hold_text [if {$hold eq ""} {string cat untimed} {format %+.1f $hold}]
    puts $file "$group\t[llength $ports]\t$setup_text\t$hold_text"
    puts [format "%s: %s %s %-20s %3d ports, setup slack %s ps, hold slack %s ps" $check_name $mode \
      $corner_name $title [llength $ports] $setup_text $hold_text]
  }
  close $file
  puts [format "%s: %s %s worst setup slack %+.1f ps, worst hold slack %+.1f ps" $check_name $mode $corner_name \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  puts "$check_name: $session PASS"
  exit
}

# Block in a top of its own, timed through its abstract and models
# The top is timed as the integration notes tell an integrator to: the early and late
# models read with -min and -max, a clock tree ahead of the block's core_clk pin,
# propagated clocks, the top's own 5% derates, and the line that keeps them off the
# models, which hold the block's derates already.
if {$kind eq "top"} {
  set lef [file join $views $design.lef]
  set early_lib [file join $views ${design}_${corner}_early.lib]
  set late_lib [file join $views ${design}_$corner.lib]
  foreach file [list $lef $early_lib $late_lib] {
    check_file $file
  }
  suppress_message STA 1212
  read_lef $tech_lef
  foreach cell_lef $cell_lefs {
    read_lef $cell_lef
  }
  read_lef $lef
  foreach file [corner_libraries $corner_name $final_vts] {
    check_file $file
    read_liberty $file
  }
  read_liberty -min $early_lib
  read_liberty -max $late_lib
  puts "$check_name: read $lef, $early_lib (min) and $late_lib (max)"

  # Write a top that takes every signal pin of the abstract to a port of the same name
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    stop "$lef holds no macro $design"
  }
  set directions {}
  set bits {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bus $name
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    }
    dict set directions $bus [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {bus direction} $directions {
    set range ""
    if {[dict exists $bits $bus]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $bus]]:[tcl::mathfunc::min {*}[dict get $bits $bus]]\] "
    }
    lappend declarations "  $direction $range$bus;"
    lappend connections [expr {$bus eq "core_clk" ? "    .core_clk(block_clk)" : "    .$bus\($bus\)"}]
  }

  # Clock the block through three stages of a top tree
  set tree "  wire tree_1, tree_2, block_clk;\n"
  append tree "  BUFx12f_ASAP7_75t_L u_tree_1 (.A(core_clk), .Y(tree_1));\n"
  append tree "  BUFx12f_ASAP7_75t_L u_tree_2 (.A(tree_1), .Y(tree_2));\n"
  append tree "  BUFx6f_ASAP7_75t_L u_tree_3 (.A(tree_2), .Y(block_clk));\n"
  set top [file join $build views_top.v]
  write_text $top "module views_top ([join [dict keys $directions] {, }]);\n[join $declarations \n]\n$tree  $design u_block (\n[join $connections ,\n]\n  );\nendmodule\n"
  read_verilog $top
  link_design views_top
  puts "$check_name: linked $top with [llength [get_ports *]] ports"

  # Constrain the top
  lassign [clock_figures [read_text [file join $views ${design}_func.sdc]]] period setup_uncertainty hold_uncertainty
  set data_slew [setting CHECK_DATA_SLEW_PS]
  set text "create_clock -name core_clk -period $period \[get_ports core_clk\]\n"
  append text "set_propagated_clock \[all_clocks\]\n"
  append text "set_clock_uncertainty -setup $setup_uncertainty \[all_clocks\]\n"
  append text "set_clock_uncertainty -hold $hold_uncertainty \[all_clocks\]\n"
  append text "set_input_transition [setting CHECK_CLOCK_SLEW_PS] \[get_ports core_clk\]\n"
  append text "set_timing_derate -early 0.95\nset_timing_derate -late 1.05\n"
  append text "set_timing_derate -cell_delay -cell_check -early 1.0 \[get_cells u_block\]\n"
  append text "set_timing_derate -cell_delay -cell_check -late 1.0 \[get_cells u_block\]\n"
  append text "set_case_analysis 0 \[get_ports scan_en\]\n"
  append text "set_input_transition $data_slew \[all_inputs -no_clocks\]\n"
  append text "set_load 5.0 \[all_outputs\]\n"
  append text [zero_port_delays]
  set sdc [file join $build top_$corner.sdc]
  write_text $sdc $text
  read_constraints $sdc

  # Read the clock at the block's pin, after a timing update builds the graph
  sta::find_timing_paths -path_delay min_max -group_path_count 1
  set clock_pin [get_pins u_block/core_clk]
  set conditions {}
  foreach property {arrival_max_rise arrival_min_rise slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
    set value [get_property $clock_pin $property]
    if {![string is double -strict $value]} {
      stop "no $property at u_block/core_clk"
    }
    dict set conditions $property [format %.4f $value]
  }
  set path [file join $build conditions_$corner.tsv]
  set file [open $path w]
  dict for {property value} $conditions {
    puts $file "$property\t$value"
  }
  puts $file "data_slew\t$data_slew"
  close $file
  puts [format "%s: %s clock at the block pin %.1f ps late, %.1f ps early, transition %.1f ps rising, %.1f ps falling" \
    $check_name $corner_name [dict get $conditions arrival_max_rise] [dict get $conditions arrival_min_rise] \
    [dict get $conditions slew_max_rise] [dict get $conditions slew_max_fall]]

  set arcs [measure_arcs [signal_ports] $period $setup_uncertainty $hold_uncertainty \
    [dict get $conditions arrival_max_rise] [dict get $conditions arrival_min_rise]]
  write_arcs $arcs [file join $build arcs_model_$corner.tsv]
  puts "$check_name: $session PASS"
  exit
}

# Arcs of the flat block in the conditions of the top, compared with the models
# The func view constraints lose their driving cells, and axi_clk is folded into core_clk
# as in the models, because an input delay on the generated clock would launch at the gate
# output and take a pessimism credit that a driver outside the block never gets. The pins
# get the transitions that the top gave them, and the outputs keep their 5 fF.
if {$kind eq "flat"} {
  set tolerance [setting CHECK_TOLERANCE_PS]
  set pessimism_limit [setting CHECK_PESSIMISM_PS]
  set conditions {}
  foreach line [split [string trim [read_text [file join $build conditions_$corner.tsv]]] "\n"] {
    lassign [split $line "\t"] property value
    dict set conditions $property $value
  }
  foreach property {slew_max_rise slew_max_fall data_slew} {
    if {![dict exists $conditions $property]} {
      stop "conditions_$corner.tsv lacks $property"
    }
  }
  read_netlist
  set text [read_text [file join $views ${design}_func.sdc]]
  lassign [clock_figures $text] period setup_uncertainty hold_uncertainty
  regsub -all -line {^set_driving_cell .*\n} $text "" text
  set removed [regsub -all -line {^(create_generated_clock -name axi_clk|set_clock_uncertainty .* axi_clk$|set_propagated_clock \[get_clocks \{axi_clk\}\]).*\n} $text "" text]
  if {$removed != 4} {
    stop "expected 4 lines that define axi_clk in the view constraints, found $removed"
  }
  regsub -all {\[get_clocks \{axi_clk\}\]} $text {[get_clocks {core_clk}]} text
  regsub -all -line {^set_(input|output)_delay .*\n} $text "" text
  append text [zero_port_delays]
  append text "set_input_transition -rise [dict get $conditions slew_max_rise] \[get_ports core_clk\]\n"
  append text "set_input_transition -fall [dict get $conditions slew_max_fall] \[get_ports core_clk\]\n"
  append text "set_input_transition [dict get $conditions data_slew] \[all_inputs -no_clocks\]\n"
  set sdc [file join $build flat_$corner.sdc]
  write_text $sdc $text
  read_constraints $sdc
  puts "$check_name: flat constraints $sdc"
  read_parasitics
  set ports [signal_ports]
  set flat [measure_arcs $ports $period $setup_uncertainty $hold_uncertainty]
  write_arcs $flat [file join $build arcs_flat_$corner.tsv]
  set fed [fed_outputs $ports]
  dict for {feeding outputs} $fed {
    puts "$check_name: [llength $outputs] outputs fed from the net of $feeding"
  }
  set fed_ports [concat {*}[dict values $fed]]

  # Judge each arc of the models against flat timing
  # Optimism is what a top would take that the block does not give: a smaller setup or
  # hold need, an earlier latest output change or a later earliest one.
  set model [read_arcs [file join $build arcs_model_$corner.tsv]]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    stop "the top has other ports than the flat block"
  }
  set failures {}
  set wide {}
  set report [file join $build compare_$corner.tsv]
  set file [open $report w]
  set columns {flat_late model_late flat_early model_early optimism pessimism fed_pessimism}
  puts $file [join [concat group arcs $columns] "\t"]
  dict for {group title} $groups {
    set worst {flat_late "" model_late "" flat_early "" model_early "" optimism "" pessimism "" fed_pessimism ""}
    set count 0
    dict for {key fields} $model {
      lassign $fields direction port_group model_late model_early
      if {$port_group ne $group} continue
      lassign $key port edge
      lassign [dict get $flat $key] - - flat_late flat_early
      foreach side {late early} {
        set model_value [set model_$side]
        set flat_value [set flat_$side]
        if {($model_value eq "") != ($flat_value eq "")} {
          lappend failures "$port $edge $side arc: flat '$flat_value', model '$model_value'"
          continue
        }
        if {$model_value eq ""} continue
        incr count
        set optimism [expr {$direction eq "output" && $side eq "early" ? $model_value - $flat_value : $flat_value - $model_value}]
        if {$optimism > $tolerance} {
          lappend failures [format "%s %s %s arc: model %.2f ps, flat %.2f ps, optimistic by %.2f ps" \
            $port $edge $side $model_value $flat_value $optimism]
        }
        set key_name [expr {$port in $fed_ports && $side eq "early" ? "fed_pessimism" : "pessimism"}]
        if {$key_name eq "pessimism" && -$optimism > $pessimism_limit} {
          lappend failures [format "%s %s %s arc: model %.2f ps, flat %.2f ps, pessimistic by %.2f ps" \
            $port $edge $side $model_value $flat_value [expr {-$optimism}]]
        }
        foreach name [list optimism $key_name] value [list $optimism [expr {-$optimism}]] {
          set old [dict get $worst $name]
          if {$old eq "" || $value > $old} {
            dict set worst $name $value
          }
        }

        # Keep the latest setup or clock-to-output, the largest hold need, the earliest output change
        set pick [expr {$side eq "late" || $direction eq "input" ? "max" : "min"}]
        foreach source {flat model} value [list $flat_value $model_value] {
          set old [dict get $worst ${source}_$side]
          if {$old eq "" || [tcl::mathfunc::$pick $old $value] == $value} {
            dict set worst ${source}_$side $value
          }
        }
      }
    }
    set cells [list $group $count]
    foreach key $columns {
      set value [dict get $worst $key]
      lappend cells [if {$value eq ""} {string cat -} {format %.1f $value}]
    }
    puts $file [join $cells "\t"]
    puts [format "%s: %s %-20s %3d arcs, late flat %s model %s, early flat %s model %s, most optimistic %s, most pessimistic %s, fed outputs' early arcs %s ps" \
      $check_name $corner_name $title {*}[lrange $cells 1 end]]
  }
  close $file
  puts "$check_name: table in $report"
  if {[llength $failures]} {
    foreach line [lrange $failures 0 19] {
      puts "  $line"
    }
    stop "[llength $failures] arcs at $corner_name are optimistic by more than $tolerance ps, pessimistic by more than $pessimism_limit ps, or exist on one side only"
  }
  puts "$check_name: every judged arc at $corner_name within $tolerance ps of flat timing on the optimistic side and $pessimism_limit ps on the other"
  puts "$check_name: $session PASS"
  exit
}

stop "unknown CHECK_KIND $kind"
