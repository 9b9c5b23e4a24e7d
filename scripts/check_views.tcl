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

# Worst slack in ps of the paths from or to a port, empty when none is timed
proc port_slack {port direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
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

# Turn the slacks of ports into arcs at the block's clock pin, in ps
# With every port delay at 0 on core_clk, an input needs its data at the pin from
# (period - setup uncertainty - setup slack) before the next edge to (- hold slack - hold
# uncertainty) after this one, and an output changes between (hold slack + hold
# uncertainty) and (period - setup uncertainty - setup slack) after the edge.
proc measure_arcs {ports period setup_uncertainty hold_uncertainty} {
  set arcs {}
  foreach port $ports {
    set direction [get_property [get_ports $port] direction]
    set group [port_group $port $direction]
    if {$group eq ""} {
      stop "port $port belongs to no group"
    }
    set late [port_slack $port $direction max]
    set early [port_slack $port $direction min]
    if {$late ne ""} {
      set late [format %.2f [expr {$period - $setup_uncertainty - $late}]]
    }
    if {$early ne ""} {
      if {$direction eq "input"} {
        set early [format %.2f [expr {-$early - $hold_uncertainty}]]
      } else {
        set early [format %.2f [expr {$early + $hold_uncertainty}]]
      }
    }
    dict set arcs $port [list $direction $group $late $early]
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
  puts $file "port\tdirection\tgroup\tlate\tearly"
  dict for {port fields} $arcs {
    puts $file [join [concat $port $fields] "\t"]
  }
  close $file
  puts "$::check_name: arcs of [dict size $arcs] ports in $path"
}

# Set every port delay to 0 on core_clk, with its load and no driver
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
    lassign [split $line "\t"] port direction group late early
    dict set arcs $port [list $direction $group $late $early]
  }
  return $arcs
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

# Arcs of the flat block, timed as the models were written
# The func view constraints lose their driving cells, and axi_clk is folded into core_clk
# as in the model sessions, because an input delay on the generated clock would launch at
# the gate output and take a pessimism credit that a driver outside the block never gets.
if {$kind eq "flat"} {
  read_netlist
  set text [read_text [file join $views ${design}_func.sdc]]
  lassign [clock_figures $text] period setup_uncertainty hold_uncertainty
  regsub -all -line {^set_driving_cell .*\n} $text "" text
  set removed [regsub -all -line {^(create_generated_clock -name axi_clk|set_clock_uncertainty .* axi_clk$|set_propagated_clock \[get_clocks \{axi_clk\}\]).*\n} $text "" text]
  if {$removed != 4} {
    stop "expected 4 lines that define axi_clk in the view constraints, found $removed"
  }
  regsub -all -line {^set_(input|output)_delay .*\n} $text "" text
  set sdc [file join $build flat_$corner.sdc]
  write_text $sdc $text
  read_constraints $sdc
  set zero [file join $build flat_${corner}_ports.sdc]
  write_text $zero [zero_port_delays]
  read_constraints $zero
  puts "$check_name: flat constraints $sdc and $zero"
  read_parasitics
  set ports [signal_ports]
  write_arcs [measure_arcs $ports $period $setup_uncertainty $hold_uncertainty] [file join $build arcs_flat_$corner.tsv]

  # Time the same ports without derates, which the model leaves out
  unset_timing_derate
  set nominal [measure_arcs $ports $period $setup_uncertainty $hold_uncertainty]
  puts "$check_name: derates lifted"

  # Time each output fed from another output's net with that output unloaded
  # The model takes each output's load alone, so it can't see the load on the port
  # whose net feeds the buffer of another.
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
  if {[dict size $coupled]} {
    set_load 0 [get_ports [dict keys $coupled]]
    read_parasitics
    set fed [concat {*}[dict values $coupled]]
    set nominal [dict merge $nominal [measure_arcs $fed $period $setup_uncertainty $hold_uncertainty]]
    dict for {feeding outputs} $coupled {
      puts "$check_name: [llength $outputs] outputs fed from the net of $feeding, timed with $feeding unloaded"
    }
  }
  write_arcs $nominal [file join $build arcs_nominal_$corner.tsv]
  puts "$check_name: $session PASS"
  exit
}

# Arcs of the block from its abstract and model in a top of its own, compared with flat
if {$kind eq "model"} {
  set tolerance [setting CHECK_TOLERANCE_PS]
  set lef [file join $views $design.lef]
  set lib [file join $views ${design}_$corner.lib]
  check_file $lef
  check_file $lib
  read_lef $tech_lef
  read_lef $lef
  read_liberty $lib
  puts "$check_name: read $lef and $lib"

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
    lappend connections "    .$bus\($bus\)"
  }
  set top [file join $build views_top.v]
  write_text $top "module views_top ([join [dict keys $directions] {, }]);\n[join $declarations \n]\n  $design u_block (\n[join $connections ,\n]\n  );\nendmodule\n"
  read_verilog $top
  link_design views_top
  puts "$check_name: linked $top with [llength [get_ports *]] ports"

  # Constrain the top as the flat block, without derates, which the model already holds
  lassign [clock_figures [read_text [file join $views ${design}_func.sdc]]] period setup_uncertainty hold_uncertainty
  set text "create_clock -name core_clk -period $period \[get_ports core_clk\]\n"
  append text "set_propagated_clock \[all_clocks\]\n"
  append text "set_clock_uncertainty -setup $setup_uncertainty \[all_clocks\]\n"
  append text "set_clock_uncertainty -hold $hold_uncertainty \[all_clocks\]\n"
  append text "set_case_analysis 0 \[get_ports scan_en\]\n"
  append text "set_load 5.0 \[all_outputs\]\n"
  append text [zero_port_delays]
  set sdc [file join $build top_$corner.sdc]
  write_text $sdc $text
  read_constraints $sdc
  set path [file join $build arcs_model_$corner.tsv]
  set model [measure_arcs [signal_ports] $period $setup_uncertainty $hold_uncertainty]
  write_arcs $model $path

  # Judge the model against flat timing without derates, and report both
  # write_timing_model leaves the derates out, and it writes one clock-to-output arc for
  # each output edge, the latest. The earliest output change is therefore reported only.
  set flat [read_arcs [file join $build arcs_flat_$corner.tsv]]
  set nominal [read_arcs [file join $build arcs_nominal_$corner.tsv]]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]] || [lsort [dict keys $nominal]] ne [lsort [dict keys $model]]} {
    stop "the top has other ports than the flat block"
  }
  set failures {}
  set report [file join $build compare_$corner.tsv]
  set file [open $report w]
  set columns {flat_late nominal_late model_late flat_early nominal_early model_early judged derated_late derated_early}
  puts $file [join [concat group ports $columns] "\t"]
  dict for {group title} $groups {
    set worst {flat_late "" nominal_late "" model_late "" flat_early "" nominal_early "" model_early "" judged 0.0 derated_late 0.0 derated_early 0.0}
    set ports 0
    dict for {port fields} $model {
      lassign $fields direction port_group model_late model_early
      if {$port_group ne $group} continue
      incr ports
      lassign [dict get $flat $port] - - flat_late flat_early
      lassign [dict get $nominal $port] - - nominal_late nominal_early
      foreach side {late early} {
        set values [list [set flat_$side] [set nominal_$side] [set model_$side]]
        if {[llength [lsearch -all -exact $values ""]] % 3} {
          lappend failures "$port $side arc: flat [lindex $values 0], without derates [lindex $values 1], model [lindex $values 2]"
          continue
        }
        lassign $values flat_value nominal_value model_value
        if {$model_value eq ""} continue
        set judged [expr {$model_value - $nominal_value}]
        set derated [expr {$model_value - $flat_value}]
        if {$side eq "late" || $direction eq "input"} {
          if {abs($judged) > $tolerance} {
            lappend failures [format "%s %s arc: model %.2f ps, flat without derates %.2f ps, difference %+.2f ps" \
              $port $side $model_value $nominal_value $judged]
          }
          if {abs($judged) > abs([dict get $worst judged])} {
            dict set worst judged $judged
          }
        }
        if {abs($derated) > abs([dict get $worst derated_$side])} {
          dict set worst derated_$side $derated
        }

        # Keep the latest setup or clock-to-output, the largest hold need, the earliest output change
        set pick [expr {$side eq "late" || $direction eq "input" ? "max" : "min"}]
        foreach source {flat nominal model} value $values {
          set old [dict get $worst ${source}_$side]
          if {$old eq "" || [tcl::mathfunc::$pick $old $value] == $value} {
            dict set worst ${source}_$side $value
          }
        }
      }
    }
    set cells [list $group $ports]
    foreach key $columns {
      set value [dict get $worst $key]
      lappend cells [if {$value eq ""} {string cat -} {format %.1f $value}]
    }
    puts $file [join $cells "\t"]
    puts [format "%s: %s %-20s %3d ports, late arc flat %s (no derate %s) model %s, early arc flat %s (no derate %s) model %s, worst model - no derate %s, model - flat late %s early %s ps" \
      $check_name $corner_name $title {*}[lrange $cells 1 end]]
  }
  close $file
  puts "$check_name: table in $report"
  if {[llength $failures]} {
    foreach line [lrange $failures 0 19] {
      puts "  $line"
    }
    stop "[llength $failures] arcs at $corner_name lie more than $tolerance ps from flat timing without derates or exist on one side only"
  }
  puts "$check_name: every judged arc at $corner_name within $tolerance ps of flat timing without derates"
  puts "$check_name: $session PASS"
  exit
}

stop "unknown CHECK_KIND $kind"
