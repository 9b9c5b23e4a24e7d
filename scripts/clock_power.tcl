# Clock network power by cell class

set check_name clock-power
set session tt
source [file join [file dirname [info script]] layout_session.tcl]
set database [setting ANALYSIS_DATABASE]
set parasitics [setting ANALYSIS_PARASITICS]
set activity [setting ANALYSIS_ACTIVITY]
set output_dir [setting ANALYSIS_OUTPUT]
set reference [expr {[info exists ::env(ANALYSIS_REFERENCE)] ? $::env(ANALYSIS_REFERENCE) : ""}]
set clock_groups [expr {[info exists ::env(ANALYSIS_CLOCK_GROUPS)] ? $::env(ANALYSIS_CLOCK_GROUPS) : ""}]
set scope homer_acq_tb/dut
set start [clock seconds]
file mkdir $output_dir

# Find the typical libraries as the sign-off reads them
# The sign-off takes the kit's own SEQ libraries, whose clock gate power depends on the
# 'when' condition that seq_library strips, so the flow's copies are not used here.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {[llength $found] != 1} {
      stop "expected one $group $vt TT library in $lib_dir, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}

# Make the SRAM's clocked arcs combinational
# OpenSTA passes no activity through a clocked arc, and the sign-off reads the SRAM this way.
check_file $macro_lib
set file [open $macro_lib]
set text [read $file]
close $file
set arcs [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational" text]
if {!$arcs} {
  stop "found no clocked arc in $macro_lib"
}
set sram_lib [file join $output_dir $macro_name.tt.lib]
set file [open $sram_lib w]
puts -nonewline $file $text
close $file
lappend libraries $sram_lib

suppress_message STA 1212
foreach lib $libraries {
  check_file $lib
  read_liberty $lib
}
puts "$check_name: read [llength $libraries] libraries at TT, clocked SRAM arcs made combinational: $arcs"

# Read the database and parasitics
check_file $database
read_db $database
set block [ord::get_db_block]
# The parasitics are a SPEF file, or the word placement or global for the flow's estimate
# before routing, with clock wires on M5 as the tree stage estimates them
if {$parasitics in {placement global}} {
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  if {$parasitics eq "global"} {
    if {![grt::have_routes]} {
      stop "$database holds no global routes to estimate from"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
} else {
  check_file $parasitics
  read_spef $parasitics
  check_annotation
}
puts "$check_name: read $database and $parasitics"

# Set up the ports, or the whole mode for a VCD
# The sign-off's activity script sets every pin, and the sign-off reads no clock with it:
# clocks from the SDC would run every ungated net at the clock rate whatever the workload
# does. read_vcd needs a clock, so a VCD is read with the mode's constraints, as make
# check-power reads it.
check_file $activity
set vcd [string match *.vcd $activity]
if {$vcd} {
  set ::clock_tree_built 1
  read_constraints [file join $root_dir constraints func.sdc]
  puts "$check_name: constraints/func.sdc read with propagated clocks"
} else {
  set inputs [get_ports -filter "direction == input" *]
  set outputs [get_ports -filter "direction == output" *]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
  set_load 5.0 $outputs
  puts "$check_name: [llength $inputs] inputs driven by BUFx4_ASAP7_75t_L, [llength $outputs] outputs loaded with 5 fF, as in constraints/func.sdc"
}

# Annotate the workload's activity
if {$vcd} {
  read_vcd -scope $scope $activity
} else {
  # The sign-off's activity script fills ::so::activity and sets every pin from it
  namespace eval ::so {}
  source $activity
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts "$check_name: activity from $activity\n[string trim $annotation]"
puts "$check_name: activity annotated after [expr {[clock seconds] - $start}] s"

proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Return the cell that drives a net, or an empty string for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net on a cell's output, or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the clock network from the core_clk port
# Every cell that a clock pin reaches through buffers and gates is taken, the tree
# builder's dummy loads (clkload*) and the SRAM chains included, registers and SRAMs not.
set network {}
set pending [list [list [$block findNet core_clk] 0 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net gated axi
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set name [sta_name $inst]
    if {[dict exists $network $name]} {
      stop "$name is reached twice from core_clk"
    }
    set is_gate [string match ICG* $master]
    dict set network $name [list $inst $gated $axi]
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend pending [list $next [expr {$gated || $is_gate}] [expr {$axi || [$next getName] eq "axi_clk"}]]
    }
  }
}
puts "$check_name: [dict size $network] cells on the clock network"

# Mark the tree buffers between two gates
# Walking up from each gate that another gate clocks finds the buffers below the unit gate
# copy that feed enable gates.
set between {}
dict for {name entry} $network {
  lassign $entry inst gated
  if {!$gated || ![string match ICG* [[$inst getMaster] getName]]} continue
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  while {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
    dict set between [sta_name $driver] 1
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}

# Make sure that every clock network pin took its activity from the workload
# With the mode's clocks read for a VCD, OpenSTA keeps the clock's own rate on the ungated
# tree and on the axi_clk tree, whose generated clock runs at its true half rate, and the
# VCD there would give the same figure. Anywhere behind another gate a clock rate would
# overstate the power, so that stops the session.
set clock_rate 0
set unannotated {}
dict for {name entry} $network {
  lassign $entry inst gated axi
  foreach pin [get_pins -quiet -of_objects [sta::find_instance $name]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user vcd}} continue
    if {$origin eq "clock" && (!$gated || $axi)} {
      incr clock_rate
    } else {
      lappend unannotated "[get_full_name $pin] ($origin)"
    }
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] clock network pins have no activity from $activity: [lrange $unannotated 0 4]"
}
puts "$check_name: clock network pins take their activity from $activity, $clock_rate on the ungated and axi_clk trees from the clock"

# Return the class of a clock network cell
# Gates are told apart by name: the unit gates of the RTL's clock gate wrappers are
# u_*_gate.u_icg and their copies, every other gate is an enable gate from synthesis.
proc cell_class {inst gated} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[[output_net $inst] getName] eq "axi_clk"} {
      return axi_gate
    }
    return [expr {[string match u_*_gate.u_icg* $name] ? "unit_gates" : "enable_gates"}]
  }
  foreach {pattern class} {balance_gate_* padding balance_leaf_* padding port_delay_* padding
                           sram_clock_* sram_chains clkload* dummy_loads} {
    if {[string match $pattern $name]} {
      if {$class eq "padding"} {
        return [expr {$gated ? "gated_padding" : "ungated_padding"}]
      }
      return $class
    }
  }
  if {[string match clkbuf_* $name] || [string match load_slew* $name]} {
    if {!$gated} {
      return ungated_tree
    }
    return [expr {[dict exists $::between [sta_name $inst]] ? "between_tree" : "leaf_tree"}]
  }
  stop "cannot tell which flow step added the clock network cell $name ($master)"
}

# Return 1 when a net reaches a register clock pin
proc leaf_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Split each cell's power into its class and the leaf nets
set classes {ungated_tree between_tree leaf_tree ungated_padding gated_padding sram_chains dummy_loads
             unit_gates enable_gates axi_gate leaf_nets}
set class_titles {
  ungated_tree    "tree buffers above the gates"
  between_tree    "tree buffers between gates"
  leaf_tree       "tree buffers below last gate"
  ungated_padding "padding above the gates"
  gated_padding   "padding behind a gate"
  sram_chains     "SRAM clock chains"
  dummy_loads     "tree builder dummy loads"
  unit_gates      "unit gates and copies"
  enable_gates    "enable gates and copies"
  axi_gate        "AXI4-Lite gate"
  leaf_nets       "leaf nets"
}
foreach class $classes {
  set power($class) {0.0 0.0 0.0}
  set cells($class) 0
  set masters($class) {}
}
set leaf_drivers {}
set leaf_wire 0.0
set leaf_pins 0.0
set scene [sta::cmd_scene]
proc add_power {class internal switching leakage} {
  global power
  lassign $power($class) old_internal old_switching old_leakage
  set power($class) [list [expr {$old_internal + $internal}] [expr {$old_switching + $switching}] [expr {$old_leakage + $leakage}]]
}
set cell_file [open [file join $output_dir clock_power_cells.tsv] w]
puts $cell_file "instance\tcell\tclass\tleaf_net\tinternal_w\tswitching_w\tleakage_w"
dict for {name entry} $network {
  lassign $entry inst gated
  set class [cell_class $inst $gated]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    stop "the timer has no instance $name"
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage
  set net [output_net $inst]
  set leaf [leaf_net $net]
  incr cells($class)
  dict incr masters($class) [[$inst getMaster] getName]
  if {$leaf} {
    add_power $class $internal 0.0 $leakage
    add_power leaf_nets 0.0 $switching 0.0
    dict incr leaf_drivers $class
    set sta_net [sta::find_net [string map {\\ ""} [$net getName]]]
    set wire [$sta_net wire_capacitance $scene max]
    set pins [$sta_net pin_capacitance $scene max]
    if {$wire + $pins > 0} {
      set leaf_wire [expr {$leaf_wire + $switching * $wire / ($wire + $pins)}]
      set leaf_pins [expr {$leaf_pins + $switching * $pins / ($wire + $pins)}]
    }
  } else {
    add_power $class $internal $switching $leakage
  }
  puts $cell_file [join [list $name [[$inst getMaster] getName] $class $leaf $internal $switching $leakage] \t]
}
close $cell_file
set cells(leaf_nets) [tcl::mathop::+ {*}[dict values $leaf_drivers]]

# Add up the standard cells and the SRAMs
set cell_total 0.0
set macro_total 0.0
foreach inst [sta::network_leaf_instances] {
  set total [lindex [sta::instance_power $inst $scene] 3]
  if {[get_property $inst ref_name] eq $macro_name} {
    set macro_total [expr {$macro_total + $total}]
  } else {
    set cell_total [expr {$cell_total + $total}]
  }
}
puts "$check_name: power taken after [expr {[clock seconds] - $start}] s"

# Compare the network with the sign-off's clock group
if {$clock_groups ne ""} {
  check_file $clock_groups
  set file [open $clock_groups]
  set listed {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
      dict set listed $name 1
    }
  }
  close $file
  if {![dict size $listed]} {
    stop "$clock_groups lists no clock instance"
  }
  set missing {}
  foreach name [dict keys $listed] {
    if {![dict exists $network $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $network] {
    if {![dict exists $listed $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    stop "the sign-off's clock group differs: [llength $missing] not found here ([lrange $missing 0 4]), [llength $extra] not listed there ([lrange $extra 0 4])"
  }
  puts "$check_name: the network equals the sign-off's clock group in $clock_groups, [dict size $listed] instances"
}

# Take the sign-off's own figures for the same cells
if {$reference ne ""} {
  check_file $reference
  set file [open $reference]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    stop "cannot read the header of $reference: $header"
  }
  set reference_network 0.0
  set reference_cells 0.0
  set reference_macros 0.0
  set rows 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      stop "cannot read this line of $reference: $line"
    }
    lassign $fields name cell internal switching leakage total
    incr rows
    if {[dict exists $network $name]} {
      set reference_network [expr {$reference_network + $total}]
    } elseif {$cell eq $macro_name} {
      set reference_macros [expr {$reference_macros + $total}]
    }
    if {$cell ne $macro_name} {
      set reference_cells [expr {$reference_cells + $total}]
    }
  }
  close $file
  puts [format "%s: %s, %d instances: clock network %.3f mW, standard cells %.3f mW, SRAMs %.3f mW before the sign-off's own SRAM figure" \
    $check_name $reference $rows [expr {1e3 * $reference_network}] [expr {1e3 * $reference_cells}] [expr {1e3 * $reference_macros}]]
}

# Print the classes
set network_total 0.0
foreach class $classes {
  set network_total [expr {$network_total + [tcl::mathop::+ {*}$power($class)]}]
}
set report [file join $output_dir clock_power.rpt]
set file [open $report w]
set header [format "%-30s %6s %9s %9s %9s %9s %6s" class cells internal switching leakage total share]
puts $file $header
puts "$check_name: $header"
foreach class $classes {
  lassign $power($class) internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  set line [format "%-30s %6d %9.3f %9.3f %9.3f %9.3f %5.1f%%" [dict get $class_titles $class] $cells($class) \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {100 * $total / $network_total}]]
  puts $file $line
  puts "$check_name: $line"
}
set line [format "%-30s %6d %9s %9s %9s %9.3f" "clock network" [dict size $network] "" "" "" [expr {1e3 * $network_total}]]
puts $file $line
puts "$check_name: $line"
foreach class $classes {
  if {$class eq "leaf_nets"} continue
  set text [join [lmap {master number} $masters($class) {list $number $master}] ", "]
  puts $file "cells of [dict get $class_titles $class]: $text"
  puts "$check_name: cells of [dict get $class_titles $class]: $text"
}
set line [format "leaf nets: %d, driven by %s, wire %.3f mW and pins %.3f mW by their capacitance" \
  $cells(leaf_nets) [join [lmap {class number} $leaf_drivers {string cat "$number " [dict get $class_titles $class]}] ", "] \
  [expr {1e3 * $leaf_wire}] [expr {1e3 * $leaf_pins}]]
puts $file $line
puts "$check_name: $line"
set line [format "standard cells %.3f mW, clock network %.1f%% of them, SRAMs %.3f mW from their Liberty" \
  [expr {1e3 * $cell_total}] [expr {100 * $network_total / $cell_total}] [expr {1e3 * $macro_total}]]
puts $file $line
puts "$check_name: $line"
close $file
puts "$check_name: classes written to $report, cells to [file join $output_dir clock_power_cells.tsv]"
puts "$check_name: done in [expr {[clock seconds] - $start}] s"
puts "$check_name: $session PASS"
