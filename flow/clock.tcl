# Homer-ACQ clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] output_drivers.tcl]
file mkdir $report_dir
set_thread_count $thread_count

# The first session builds the tree and repairs setup with both corners loaded. Hold is
# repaired in sessions with the fast corner alone, first in func mode and then in shift
# mode (FLOW_CORNER=ff, FLOW_MODE=func or shift). With both corners loaded, axi_clk, which
# is generated at the gate output, gets its source latency from one corner and its network
# latency from the other. And a mode's port delays, once they follow the built tree, can't
# be replaced in the session that set them.
set mode func
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}
set corner ""
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
if {$mode ni {func shift} || $corner ni {"" ff} || ($mode eq "shift" && $corner eq "")} {
  error "clock: unknown session FLOW_MODE=$mode FLOW_CORNER=$corner"
}

set tree_buffer BUFx12_ASAP7_75t_L
set sram_lead 25.0
set sram_lead_ff 15.0
set sram_trim_ss {15.0 35.0}
set sram_trim_ff {8.0 22.0}
set sram_trim_passes 4
set sram_buffer BUFx4_ASAP7_75t_L
set sram_trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set sram_check_ss {10.0 40.0}
set sram_check_ff {5.0 25.0}
# Threshold-voltage swaps of the lead trim after routing: ratio of the SS to the FF change of
# a lead (3.3 in run lead-12), and the FF change that one chain stage gives, down (to RVT,
# 2.4 ps in run probe-lead) and up (to SLVT, 0.9 ps in run lead-12)
set sram_swap_ratio 3.3
set sram_swap_ff {-2.4 0.9}
# Swaps that the lead trim makes on one chain at most (lead_max_changes in flow/lead.tcl)
set sram_swap_stages 3
# Margin after swaps that is enough: twice the 3.5 ps by which routing moved a lead in
# clean-12 against clean-9 on the same tree (runs/clock.rst)
set sram_swap_enough 7.0
# Places tried for the pin stage: um along the macro's edge and away from it
set sram_pin_offsets {{0 0} {-10 0} {10 0} {-20 0} {20 0} {0 10} {0 20} {-10 10} {10 10} {-10 20} {10 20} {-20 20} {20 20} {0 30} {-10 30} {10 30}}
set sram_stage_delay {25.5 14.8}
set sram_tap_radius 90.0
set sram_distance_cost 0.25
set sram_chain_offset 2.0
set port_window 30.0
set port_target 15.0
set port_overshoot 5.0
set port_delay_limit 22.0
set setup_margin 5.0
set hold_margin 10.0
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_chain_derate 1.20
set gate_tile_columns 4
set gate_tile_rows 6
set gate_min_registers 8
set balance_buffer BUFx4_ASAP7_75t_L
set leaf_buffer BUFx4f_ASAP7_75t_L
# The delay of one BUFx4_ASAP7_75t_L padding stage at SS and FF, the mean of all padding
# stages at the tree stage of run tree-b (scripts/clock_breakdown.tcl, placement parasitics)
set balance_stage {27.6 16.0}
set balance_passes 3

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Return the latest arrival of a rising clock edge at a pin, in ps.
proc clock_arrival {pin_name {clock core_clk} {scene ""}} {
  sta::worst_slack -max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no pin $pin_name"
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_scene name] && $name eq $clock
        && ($scene eq "" || $path_scene eq $scene) && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock: no $clock edge arrives at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

# Return the arrivals at a register's clock pin at SS and FF, AXI4-Lite registers by the
# core_clk arrival at their gate
# With both corners loaded, axi_clk takes the SS latency up to the gate's output at FF too.
# An AXI4-Lite register is therefore taken as the core_clk arrival at the gate, the gate's
# delay, and the network delay behind the gate. The gate's delay is read at SS and scaled
# to FF by the ratio of the arrivals at its input.
proc register_arrival {iterm} {
  set name [string map {\\ ""} [[$iterm getInst] getName]]
  if {![dict exists $::axi_registers $name]} {
    return [list [clock_arrival $name/CLK core_clk ss] [clock_arrival $name/CLK core_clk ff]]
  }
  set gate_in_ss [clock_arrival $::axi_gate_name/CLK core_clk ss]
  set gate_in_ff [clock_arrival $::axi_gate_name/CLK core_clk ff]
  set gate_out [clock_arrival $::axi_gate_name/GCLK axi_clk ss]
  set gate_ss [expr {$gate_out - $gate_in_ss}]
  set gate_ff [expr {$gate_ss * $gate_in_ff / $gate_in_ss}]
  return [list [expr {$gate_in_ss + $gate_ss + [clock_arrival $name/CLK axi_clk ss] - $gate_out}] \
    [expr {$gate_in_ff + $gate_ff + [clock_arrival $name/CLK axi_clk ff] - $gate_out}]]
}

# Return the instance that drives a net, or an empty string for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Report setup with both corners loaded, or hold at FF alone
proc timing_summary {stage} {
  if {$::corner eq ""} {
    set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps at SS" \
      $stage $::mode [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss]]
  } else {
    set line [format "%s %s: hold WNS %.1f ps TNS %.1f ps at FF" \
      $stage $::mode [sta::worst_slack -min] [sta::total_negative_slack -min]]
  }
  puts "clock: $line"
  return "$line\n"
}

# Read one corner alone
proc read_corner {corner} {
  set name [dict get $::corner_names $corner]
  suppress_message STA 1212
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  foreach lib [corner_libraries $name $::logic_vts] {
    read_liberty $lib
  }
  read_liberty [seq_library $::gate_vt $name]
  read_liberty $::macro_lib
}

# Read the placed design
if {$corner eq ""} {
  read_libraries
  read_db [file join $build_dir 3_place.odb]
} else {
  read_corner $corner
  read_db [file join $build_dir [dict get {func 4_1_cts.odb shift 4_2_cts.odb} $mode]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

set summary ""
if {$corner eq ""} {
  read_constraints [file join $root_dir constraints func.sdc]

  # Take the SRAM clock pins off the clock net
  # Left on it, the tree builder gives the SRAMs a macro tree of their own, clocked far
  # ahead of the registers that they exchange data with.
  set sram_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
        error "clock: [$inst getName]/clk is not on core_clk"
      }
      lappend sram_clocks $iterm
    }
  }
  if {[llength $sram_clocks] != 8} {
    error "clock: expected 8 SRAM clock pins, found [llength $sram_clocks]"
  }
  foreach iterm $sram_clocks {
    $iterm disconnect
  }

  # Give each output port a driver of its own (placed and legalized with the gate copies)
  if {[own_output_drivers [file join $report_dir output_drivers.rpt]] != 12} {
    error "clock: expected 12 output ports on the nets of other output ports"
  }

  # Copy the clock gates to their registers
  clone_clock_gates $gate_tile_columns $gate_tile_rows $gate_min_registers u_axi_gate.u_icg \
    [file join $report_dir clock_gates.rpt]
  # Clock gates in LVT
  # The RVT gates were the slowest cells on the clock paths: at the tree stage an ICGx2 unit
  # gate copy that drives one clock pin took 58 ps at SS, and an ICGx1 enable gate 36 ps.
  # The LVT twin has the same outline, pins and function.
  set swapped 0
  foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      incr swapped
    }
  }
  puts "clock: $swapped clock gates swapped to LVT"

  detailed_placement
  check_placement -verbose

  # Build the tree without balancing across the gates
  # The tree builder balances gated branches by its own delay estimate, which left 70 ps
  # between gate groups and the AXI4-Lite gate 340 ps late. The groups are balanced below,
  # by their arrival in timing analysis.
  clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer \
    -sink_clustering_enable -sink_clustering_buffer $leaf_buffer -repair_clock_nets -no_insertion_delay \
    -dont_use_dummy_load
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Find the port registers
  set port_registers {}
  foreach cell [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
  }

  # Find the AXI4-Lite registers
  # They are measured by the core_clk arrival at their gate, because axi_clk mixes corners
  # in this session.
  set axi_registers {}
  foreach cell [all_registers -clock axi_clk -cells] {
    dict set axi_registers [get_full_name $cell] 1
  }
  set axi_gate [net_driver [$block findNet axi_clk]]
  if {$axi_gate eq "" || ![string match ICG* [[$axi_gate getMaster] getName]]} {
    error "clock: axi_clk is not driven by a clock gate"
  }
  set axi_gate_name [$axi_gate getName]


  # Balance the register groups through the gates
  # The AXI4-Lite gate keeps its delay in front, because its enable is the axi_phase port
  # with half a period of input delay and misses setup against an early gate clock.
  balance_tree register_arrival $balance_stage $balance_passes $axi_gate_name \
    [file join $report_dir clock_balance.rpt]

  # Collect the ungated part of the core_clk tree
  set ungated {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set driver $inst
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq ""} {
      lappend ungated $inst
    }
  }
  puts "clock: [llength $ungated] buffers on the ungated core_clk tree"
  if {![llength $ungated]} {
    error "clock: found no buffer on the ungated core_clk tree"
  }

  # Move registers off branch nets
  # Taking a delay buffer out moves its loads to the net above, so a few registers end up on
  # a net that also drives leaf buffers and spans up to 40 um (one clock pin had 92 ps of
  # slew against 60). Each such register moves to the nearest leaf buffer on the same net.
  set sink_report ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend registers $iterm
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        set leaf [expr {$output ne "NULL"}]
        if {$leaf} {
          set has_register 0
          foreach load [$output getITerms] {
            if {![$load isInputSignal]} continue
            set load_master [[[$load getInst] getMaster] getName]
            if {[string match BUF* $load_master] || [string match ICG* $load_master]} {
              set leaf 0
            } elseif {[string match SDFH* $load_master]} {
              set has_register 1
            }
          }
          if {$leaf && $has_register} {
            lappend leaves $inst
          }
        }
      }
    }
    if {![llength $leaves] || ![llength $registers]} continue
    foreach iterm $registers {
      lassign [instance_centre [$iterm getInst]] x y
      set best ""
      foreach leaf $leaves {
        lassign [instance_centre $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      append sink_report [format "%s from %s to %s %.1f um\n" [[$iterm getInst] getName] [$net getName] \
        [[[$best findITerm Y] getNet] getName] [microns $best_distance]]
    }
  }
  write_report clock_sinks.rpt $sink_report
  puts "clock: registers moved off branch nets\n$sink_report"
  estimate_parasitics -placement

  # Lift late port register leaves
  # Port budgets count from the mean arrival, and every port register must be clocked within
  # 30 ps of it. A core_clk leaf buffer whose port registers arrive on average more than
  # $port_target after the mean is moved up one level of the tree, to the input net of the
  # buffer that drives it, which advances it by about that buffer's delay, unless that would
  # take them more than $port_overshoot before the mean. Moving the registers themselves up
  # loaded the upper net and delayed every other leaf on it. On axi_clk every register is a
  # port register, so a lift moves the mean with it.
  set lift_report ""
  foreach clock {core_clk} {
    set arrivals {}
    set leaf_offsets {}
    foreach cell [all_registers -clock $clock -cells] {
      set cell_name [get_full_name $cell]
      if {![string match SDFH* [get_property $cell ref_name]]} continue
      if {$clock eq "core_clk" && [dict exists $axi_registers $cell_name]} continue
      dict set arrivals $cell_name [clock_arrival $cell_name/CLK $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {cell_name arrival} $arrivals {
      if {![dict exists $port_registers $cell_name]} continue
      set net [[[$block findInst [string map {[ {\[} ] {\]}} $cell_name]] findITerm CLK] getNet]
      set leaf [net_driver $net]
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
      dict lappend leaf_offsets [$leaf getName] [expr {$arrival - $mean}]
    }
    dict for {leaf_name offsets} $leaf_offsets {
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$offset <= $port_target} continue
      set leaf [$block findInst $leaf_name]
      set upper [net_driver [[$leaf findITerm A] getNet]]
      if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
        append lift_report [format "%s %s port registers %d offset %+.1f ps kept, driven by a gate or the port\n" \
          $clock $leaf_name [llength $offsets] $offset]
        continue
      }
      set stage [expr {[clock_arrival [$upper getName]/Y $clock] - [clock_arrival [$upper getName]/A $clock]}]
      if {$offset - $stage < -$port_overshoot} {
        append lift_report [format "%s %s port registers %d offset %+.1f ps kept, a level is %.1f ps\n" \
          $clock $leaf_name [llength $offsets] $offset $stage]
        continue
      }
      set iterm [$leaf findITerm A]
      $iterm disconnect
      $iterm connect [[$upper findITerm A] getNet]
      append lift_report [format "%s %s port registers %d offset %+.1f ps lifted above %s by %.1f ps\n" \
        $clock $leaf_name [llength $offsets] $offset [$upper getName] $stage]
    }
    estimate_parasitics -placement
  }
  write_report clock_lifts.rpt $lift_report
  puts "clock: port register leaves lifted\n$lift_report"

  # Delay early port register leaves
  # A core_clk leaf whose port registers arrive on average more than $port_target before
  # the mean at SS gets one balance stage in front of it, where the stage keeps them within
  # $port_delay_limit of the mean at SS and at FF. Routing took the earliest port registers
  # of run dev-b8 from -24.9 ps at this stage to -30.5 ps. These leaves, behind the copies
  # of the capture gate, were 16 to 27 ps early at SS and 2 to 5 ps late at FF in dev-b14,
  # since their paths carry more wire than most. The lift above moves late leaves only.
  # The SRAMs are hung on the tree after this step, because these registers launch the
  # inputs of the sample store.
  set delay_report ""
  set arrivals_ss {}
  set arrivals_ff {}
  set leaf_offsets {}
  foreach cell [all_registers -clock core_clk -cells] {
    set cell_name [get_full_name $cell]
    if {![string match SDFH* [get_property $cell ref_name]] || [dict exists $axi_registers $cell_name]} continue
    dict set arrivals_ss $cell_name [clock_arrival $cell_name/CLK core_clk ss]
    dict set arrivals_ff $cell_name [clock_arrival $cell_name/CLK core_clk ff]
  }
  set mean_ss [expr {[tcl::mathop::+ {*}[dict values $arrivals_ss]] / [dict size $arrivals_ss]}]
  set mean_ff [expr {[tcl::mathop::+ {*}[dict values $arrivals_ff]] / [dict size $arrivals_ff]}]
  dict for {cell_name arrival} $arrivals_ss {
    if {![dict exists $port_registers $cell_name]} continue
    set net [[[$block findInst [string map {[ {\[} ] {\]}} $cell_name]] findITerm CLK] getNet]
    set leaf [net_driver $net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    dict lappend leaf_offsets [$leaf getName] [list [expr {$arrival - $mean_ss}] [expr {[dict get $arrivals_ff $cell_name] - $mean_ff}]]
  }
  lassign $balance_stage stage_ss stage_ff
  dict for {leaf_name offsets} $leaf_offsets {
    set offset_ss [expr {[tcl::mathop::+ {*}[lmap entry $offsets {lindex $entry 0}]] / [llength $offsets]}]
    set offset_ff [expr {[tcl::mathop::+ {*}[lmap entry $offsets {lindex $entry 1}]] / [llength $offsets]}]
    if {$offset_ss >= -$port_target} continue
    if {$offset_ss + $stage_ss > $port_delay_limit || $offset_ff + $stage_ff > $port_delay_limit} {
      append delay_report [format "%s port registers %d offset %+.1f ps at SS %+.1f ps at FF kept, a stage is too long\n" \
        $leaf_name [llength $offsets] $offset_ss $offset_ff]
      continue
    }
    balance_delay [list [[$block findInst $leaf_name] findITerm A]] 1 port_delay
    append delay_report [format "%s port registers %d offset %+.1f ps at SS %+.1f ps at FF delayed by a stage\n" \
      $leaf_name [llength $offsets] $offset_ss $offset_ff]
  }
  estimate_parasitics -placement
  write_report clock_port_delays.rpt $delay_report
  puts "clock: early port register leaves\n$delay_report"


  # Hang each SRAM on the ungated tree ahead of the registers that launch its inputs
  # The lead keeps the SRAM inputs out of hold trouble at FF, and the read path, which
  # starts at the SRAM clock, can afford it. Each SRAM takes a tap on the ungated tree near
  # its clock pin and a chain of buffers placed beside the pin, so that its clock path, like
  # the registers', is mostly cells and keeps its lead at SS and FF alike. Run dev-b8 took
  # taps up to 208 um away with long wires between its stages: routed, two SRAMs led by
  # up to 64 ps at SS, against 28 ps estimated, and one lagged by 3 ps at FF. The tap and
  # the number of stages are chosen by the lead at SS and at FF, with a cost for distance.
  set sram_lines {}
  set sram_chains {}
  foreach iterm $sram_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]
    set launch_ss {}
    set launch_ff {}
    set launch_cells {}
    foreach cell [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
                    -flat -startpoints_only -only_cells] {
      set cell_name [get_full_name $cell]
      if {[string match SDFH* [get_property $cell ref_name]]} {
        lappend launch_cells $cell_name
        lappend launch_ss [clock_arrival $cell_name/CLK core_clk ss]
        lappend launch_ff [clock_arrival $cell_name/CLK core_clk ff]
      }
    }
    if {![llength $launch_ss]} {
      error "clock: no register launches the inputs of $name"
    }
    set mean_ss [expr {[tcl::mathop::+ {*}$launch_ss] / [llength $launch_ss]}]
    set mean_ff [expr {[tcl::mathop::+ {*}$launch_ff] / [llength $launch_ff]}]
    set target_ss [expr {$mean_ss - $sram_lead}]
    set target_ff [expr {$mean_ff - $sram_lead_ff}]

    # The chain stands beside the pin, on the side of the macro where the pin lies
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set offset [expr {int($sram_chain_offset * $::dbu)}]
    if {$pin_x - [$macro_box xMin] <= [$macro_box xMax] - $pin_x} {
      set chain_x [microns [expr {[$macro_box xMin] - $offset}]]
    } else {
      set chain_x [microns [expr {[$macro_box xMax] + $offset}]]
    }
    set chain_y [microns $pin_y]

    lassign $sram_stage_delay stage_ss stage_ff
    set best ""
    foreach buffer $ungated {
      lassign [instance_centre $buffer] x y
      set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$distance > $sram_tap_radius} continue
      set arrival_ss [clock_arrival [$buffer getName]/Y core_clk ss]
      set arrival_ff [clock_arrival [$buffer getName]/Y core_clk ff]
      set stages [expr {max(1, round((($target_ss - $arrival_ss) / $stage_ss + ($target_ff - $arrival_ff) / $stage_ff) / 2.0))}]
      set score [expr {abs($arrival_ss + $stages * $stage_ss - $target_ss) + abs($arrival_ff + $stages * $stage_ff - $target_ff) \
        + $sram_distance_cost * $distance}]
      if {$best eq "" || $score < $best_score} {
        set best $buffer
        set best_score $score
        set best_arrival $arrival_ss
        set best_distance $distance
        set best_stages $stages
      }
    }
    if {$best eq ""} {
      error "clock: no ungated tree buffer within $sram_tap_radius um of $name/clk"
    }

    lassign [instance_centre $best] tap_x tap_y
    lappend sram_lines [list $name [$best getName] $mean_ss $mean_ff $target_ss $best_arrival $best_distance [llength $launch_ss] $launch_cells]
    lappend sram_chains [list $iterm $best $best_stages $chain_x $chain_y [microns $tap_x] [microns $tap_y]]
  }

  # Drive each SRAM clock from its tap through its chain
  foreach chain $sram_chains {
    lassign $chain iterm best
    $iterm connect [[$best findITerm Y] getNet]
  }
  estimate_parasitics -placement
  set sram_stage_count 0
  proc sram_stage {iterm index x y} {
    incr ::sram_stage_count
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $::sram_buffer -load_pins [list $load] -location [list $x $y] \
      -buffer_name sram_clock_${index}_$::sram_stage_count -net_name sram_clock_${index}_$::sram_stage_count
  }
  # The first stage stands at the tap, so that the tap drives one input and no long wire,
  # and the tree that was balanced before keeps its delays. The other stages stand at the pin.
  set index 0
  foreach chain $sram_chains {
    lassign $chain iterm best stages chain_x chain_y tap_x tap_y
    sram_stage $iterm $index $tap_x $tap_y
    for {set stage 1} {$stage < $stages} {incr stage} {
      sram_stage $iterm $index $chain_x $chain_y
    }
    incr index
  }
  estimate_parasitics -placement

  # Trim each SRAM clock into the lead window at SS and FF
  # Each pass measures every SRAM and changes all of them before the next estimate. The
  # coarse passes add stages at the pin where an SRAM leads by too much and take out the
  # stages next to the tap where it leads by too little, as many as the stage delay says.
  # A stage is about 25 ps at SS and 15 ps at FF, about the width of the window at FF, so
  # the fine pass then tries each size in sram_trim_sizes for the stage at the pin and keeps
  # the one that leaves the most margin to the specification's windows at SS and FF.
  proc sram_leads {} {
    set leads {}
    foreach line $::sram_lines {
      set name [lindex $line 0]
      set cells [lindex $line 8]
      set mean_ss [expr {[tcl::mathop::+ {*}[lmap cell $cells {clock_arrival $cell/CLK core_clk ss}]] / [llength $cells]}]
      set mean_ff [expr {[tcl::mathop::+ {*}[lmap cell $cells {clock_arrival $cell/CLK core_clk ff}]] / [llength $cells]}]
      lappend leads [list [expr {$mean_ss - [clock_arrival $name/clk core_clk ss]}] \
        [expr {$mean_ff - [clock_arrival $name/clk core_clk ff]}]]
    }
    return $leads
  }
  proc sram_chain_stages {iterm index} {
    set chain_stages {}
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [string match sram_clock_${index}_* [$driver getName]]} {
      set chain_stages [linsert $chain_stages 0 $driver]
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    return $chain_stages
  }
  proc sram_in_window {lead_ss lead_ff} {
    expr {$lead_ss >= [lindex $::sram_trim_ss 0] && $lead_ss <= [lindex $::sram_trim_ss 1] &&
          $lead_ff >= [lindex $::sram_trim_ff 0] && $lead_ff <= [lindex $::sram_trim_ff 1]}
  }
  # The score is the least margin to the edges of the specification's windows, negated
  proc sram_score {lead_ss lead_ff} {
    lassign $::sram_check_ss low_ss high_ss
    lassign $::sram_check_ff low_ff high_ff
    expr {-min($lead_ss - $low_ss, $high_ss - $lead_ss, $lead_ff - $low_ff, $high_ff - $lead_ff)}
  }
  set trim_report ""
  lassign $sram_stage_delay stage_ss stage_ff
  for {set pass 1} {$pass <= $sram_trim_passes} {incr pass} {
    set changed 0
    set index 0
    foreach chain $sram_chains line $sram_lines lead [sram_leads] {
      lassign $chain iterm best stages chain_x chain_y
      set name [lindex $line 0]
      lassign $lead lead_ss lead_ff
      set count [expr {round((($lead_ss - $sram_lead) / $stage_ss + ($lead_ff - $sram_lead_ff) / $stage_ff) / 2.0)}]
      set chain_stages [sram_chain_stages $iterm $index]
      set late [expr {$lead_ss < [lindex $sram_trim_ss 0] || $lead_ff < [lindex $sram_trim_ff 0]}]
      if {$count < 0} {
        set count [expr {max($count, 1 - [llength $chain_stages])}]
      }
      set first [lindex $chain_stages 0]
      set upper [net_driver [[$first findITerm A] getNet]]
      if {[sram_in_window $lead_ss $lead_ff]} {
        incr index
        continue
      }
      if {$late && [llength $chain_stages] == 1 && $upper ne "" && [string match BUF* [[$upper getMaster] getName]]
          && [llength [[[$upper findITerm Y] getNet] getITerms]] > 2} {
        # One stage left and still late: move its input one level up the tree
        set pin [$first findITerm A]
        $pin disconnect
        $pin connect [[$upper findITerm A] getNet]
        append trim_report [format "pass %d %s lead %.1f ps at SS %.1f ps at FF, lifted above %s\n" \
          $pass $name $lead_ss $lead_ff [$upper getName]]
        set changed 1
        incr index
        continue
      }
      if {$count == 0} {
        incr index
        continue
      }
      if {$count > 0} {
        for {set stage 0} {$stage < $count} {incr stage} {
          sram_stage $iterm $index $chain_x $chain_y
        }
        set action "$count stages added at the pin"
      } else {
        foreach first [lrange $chain_stages 1 [expr {-$count}]] {
          set input [[$first findITerm A] getNet]
          set output [[$first findITerm Y] getNet]
          foreach load [$output getITerms] {
            if {[$load getInst] ne $first} {
              $load disconnect
              $load connect $input
            }
          }
          odb::dbInst_destroy $first
          odb::dbNet_destroy $output
        }
        set action "[expr {-$count}] stages after the first removed"
      }
      append trim_report [format "pass %d %s lead %.1f ps at SS %.1f ps at FF, %s\n" $pass $name $lead_ss $lead_ff $action]
      set changed 1
      incr index
    }
    if {!$changed} break
    estimate_parasitics -placement
  }

  # Fine trim: the place and the size of the stage at the pin
  # The lead trim after routing (flow/lead.tcl) swaps the threshold voltage of chain stages,
  # which moves a lead about sram_swap_ratio times as far at SS as at FF, so it can shift
  # both leads along that line but not across it. A lead pair that no swap can bring into
  # both windows must be mended here: a longer wire at the pin stage delays the SRAM clock
  # relatively more at FF than a stage of cells does (run probe-move, runs/clock.rst), so
  # moving the pin stage away from the pin moves the pair across that line. Each candidate,
  # a place in sram_pin_offsets (um along the macro's edge and away from it) and a size in
  # sram_trim_sizes, is tried on every chain at once, and each SRAM keeps the candidate whose
  # estimated leads, shifted along the swap line by the best amount that its chain's swaps
  # can give, leave the most margin to the specification's windows, up to sram_swap_enough;
  # a tenth of the margin without swaps breaks near ties in favour of fewer swaps. A place inside a macro
  # or outside the core is not tried, and a chain of one stage, whose stage stands at the
  # tap, keeps its place.
  proc sram_trim_score {lead_ss lead_ff stages} {
    lassign $::sram_check_ss low_ss high_ss
    lassign $::sram_check_ff low_ff high_ff
    lassign $::sram_swap_ff swap_down swap_up
    set best ""
    set stages [expr {min($stages, $::sram_swap_stages)}]
    set steps [expr {int(round(($swap_up - $swap_down) * $stages * 10))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set shift [expr {$swap_down * $stages + $step / 10.0}]
      set ss [expr {$lead_ss + $::sram_swap_ratio * $shift}]
      set ff [expr {$lead_ff + $shift}]
      set margin [expr {min($ss - $low_ss, $high_ss - $ss, $ff - $low_ff, $high_ff - $ff)}]
      if {$best eq "" || $margin > $best} {
        set best $margin
      }
    }
    # Margin after swaps beyond sram_swap_enough counts no more, and among candidates that
    # the swaps serve alike the one that needs the fewest swaps wins
    set direct [expr {min($lead_ss - $low_ss, $high_ss - $lead_ss, $lead_ff - $low_ff, $high_ff - $lead_ff)}]
    return [list [expr {min($best, $::sram_swap_enough) + 0.1 * $direct}] $best $direct]
  }
  set core [$block getCoreArea]
  set halo [expr {int(1.0 * $::dbu)}]
  proc sram_place_free {x y} {
    if {$x < [$::core xMin] || $x > [$::core xMax] || $y < [$::core yMin] || $y > [$::core yMax]} {
      return 0
    }
    foreach macro $::sram_macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] - $::halo && $x <= [$box xMax] + $::halo &&
          $y >= [$box yMin] - $::halo && $y <= [$box yMax] + $::halo} {
        return 0
      }
    }
    return 1
  }
  set sram_macros {}
  foreach chain $sram_chains {
    lappend sram_macros [[lindex $chain 0] getInst]
  }
  # The pin stage of each chain, its place and its outward direction
  set pin_stages {}
  set index 0
  foreach chain $sram_chains {
    lassign $chain iterm best stages chain_x chain_y
    set chain_stages [sram_chain_stages $iterm $index]
    set stage [lindex $chain_stages end]
    set macro_box [[$iterm getInst] getBBox]
    set outward [expr {[lindex [$stage getLocation] 0] < [$macro_box xMin] ? -1 : 1}]
    lappend pin_stages [list $stage [$stage getLocation] $outward [llength $chain_stages] [[$stage getMaster] getName]]
    incr index
  }
  set tried {}
  set candidates {}
  set start [clock seconds]
  foreach offset $sram_pin_offsets {
    lassign $offset along away
    foreach size $sram_trim_sizes {
      set valid {}
      foreach entry $pin_stages {
        lassign $entry stage location outward count
        lassign $location x0 y0
        set x [expr {$x0 + int(round($outward * $away * $::dbu))}]
        set y [expr {$y0 + int(round($along * $::dbu))}]
        if {($count > 1 || ($along == 0 && $away == 0)) && [sram_place_free $x $y]} {
          $stage setLocation $x $y
          lappend valid 1
        } else {
          $stage setLocation $x0 $y0
          lappend valid 0
        }
        replace_cell [sta::find_instance [$stage getName]] $size
      }
      estimate_parasitics -placement
      lappend candidates [list $along $away $size]
      lappend tried [list $valid [sram_leads]]
    }
  }
  set index 0
  foreach chain $sram_chains line $sram_lines entry $pin_stages {
    set name [lindex $line 0]
    lassign $entry stage location outward count
    set best_score ""
    foreach candidate $candidates trial $tried {
      lassign $trial valid leads
      if {![lindex $valid $index]} continue
      lassign [lindex $leads $index] lead_ss lead_ff
      lassign [sram_trim_score $lead_ss $lead_ff $count] score after direct
      lassign $candidate along away size
      append trim_report [format "%s pin stage %s %+.0f um along, %+.0f um away: lead %.1f ps at SS %.1f ps at FF, margin %.1f ps after swaps, %.1f ps without\n" \
        $name $size $along $away $lead_ss $lead_ff $after $direct]
      if {$best_score eq "" || $score > $best_score} {
        set best_score $score
        set best_candidate $candidate
        set best_leads [list $lead_ss $lead_ff $after $direct]
      }
    }
    if {$best_score eq ""} {
      error "clock: no place for the pin stage of $name"
    }
    lassign $best_candidate along away size
    lassign $location x0 y0
    $stage setLocation [expr {$x0 + int(round($outward * $away * $::dbu))}] [expr {$y0 + int(round($along * $::dbu))}]
    replace_cell [sta::find_instance [$stage getName]] $size
    append trim_report [format "%s pin stage %s %+.0f um along, %+.0f um away kept: lead %.1f ps at SS %.1f ps at FF, margin %.1f ps after swaps, %.1f ps without\n" \
      $name $size $along $away {*}$best_leads]
    incr index
  }
  estimate_parasitics -placement
  append trim_report [format "fine trim: %d candidates in %d s\n" [llength $candidates] [expr {[clock seconds] - $start}]]
  write_report clock_sram_trim.rpt $trim_report
  puts "clock: SRAM clocks trimmed\n$trim_report"

  # Report each SRAM clock against its launching registers
  set sram_report "sram tap launch_ss_ps launch_ff_ps tap_ss_ps sram_clock_ss_ps lead_ss_ps lead_ff_ps distance_um stages launch_registers\n"
  set index 0
  foreach line $sram_lines lead [sram_leads] {
    lassign $line name tap mean_ss mean_ff target_ss tap_arrival distance count
    lassign $lead lead_ss lead_ff
    set arrival_ss [clock_arrival $name/clk core_clk ss]
    set arrival_ff [clock_arrival $name/clk core_clk ff]
    set stages [llength [get_cells sram_clock_${index}_*]]
    append sram_report [format "%s %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %d %d\n" $name $tap \
      [expr {$arrival_ss + $lead_ss}] [expr {$arrival_ff + $lead_ff}] $tap_arrival $arrival_ss $lead_ss $lead_ff $distance $stages $count]
    incr index
  }
  write_report clock_srams.rpt $sram_report
  puts "clock: SRAM clocks\n$sram_report"

  # Source the constraints again on the built tree
  # The port delays now count from the mean clock arrival at the registers.
  set ::clock_tree_built 1
  read_constraints [file join $root_dir constraints func.sdc]
  estimate_parasitics -placement

  # Repair the slew of the clock gates' test enables
  # The gate copies share their gate's scan_en and enable nets, which then cross the core.
  # Under the case analysis of scan_en, repair_design leaves the scan_en nets alone, and in
  # run dev-b8 the sign-off found 48 gate SE pins at up to 0.59 ns against 0.32 ns.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement

  # Legalize the tree buffers
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  append summary [timing_summary tree]

  # Report skew and the spread of the port registers around the mean arrival
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  set skew_text [sta::redirect_string_end]
  write_report clock_skew.rpt $skew_text

  set port_report ""
  foreach clock {core_clk axi_clk} {
    set arrivals {}
    set port_arrivals($clock) {}
    set outside 0
    set checked 0
    set worst 0.0
    set lines ""
    foreach cell [all_registers -clock $clock -cells] {
      set cell_name [get_full_name $cell]
      if {![string match SDFH* [get_property $cell ref_name]]} continue
      if {$clock eq "core_clk" && [dict exists $axi_registers $cell_name]} continue
      set arrival [clock_arrival $cell_name/CLK $clock]
      lappend arrivals $arrival
      if {[dict exists $port_registers $cell_name]} {
        lappend port_arrivals($clock) [list $cell_name $arrival]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach entry $port_arrivals($clock) {
      lassign $entry cell_name arrival
      set offset [expr {$arrival - $mean}]
      incr checked
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > $port_window} {
        incr outside
        append lines [format "  %s %+.1f\n" $cell_name $offset]
      }
    }
    append port_report [format "%s registers %d mean %.1f ps, port registers %d, worst %+.1f ps, outside %.0f ps %d\n%s" \
      $clock [llength $arrivals] $mean $checked $worst $port_window $outside $lines]
  }
  write_report clock_ports.rpt $port_report
  puts "clock: port registers against the mean arrival\n[join [lrange [split $port_report "\n"] 0 40] "\n"]"

  # Stitch the scan chains again in the order of the tree, by the arrivals at FF
  set scan_arrivals {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set scan_arrivals [$inst getName] [lindex [register_arrival [$inst findITerm CLK]] 1]
  }
  order_scan_chains $scan_arrivals [file join $report_dir scan_chains_tree.rpt]
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_constraints [file join $root_dir constraints $mode.sdc]

  # Derate the SRAM clock chains late while repairing hold
  # Their routed delay came out up to 15 ps over the placed estimate, which left SRAM
  # inputs short of hold at FF after routing.
  set_timing_derate -cell_delay -late $sram_chain_derate [get_cells sram_clock_*]

  # Let the hold repair use the delay cells
  # With BUFx2 alone, about 5 buffers went in front of each endpoint that missed hold:
  # 3,015 buffers for 664 endpoints in func in clean-18. A delay cell gives the delay of
  # several buffers in one cell.
  unset_dont_use [get_lib_cells $hold_delay_cells]
  estimate_parasitics -placement
  append summary [timing_summary tree]
}

# Repair setup with both corners, or hold at FF alone
set buffers_before [count_masters BUF*]
if {$corner eq ""} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  set session_name $mode
  set output 4_1_cts.odb
} else {
  repair_timing -hold -hold_margin $hold_margin -verbose
  set session_name ${mode}_$corner
  set output [dict get {func 4_2_cts.odb shift 4_cts.odb} $mode]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set added [expr {[count_masters BUF*] - $buffers_before}]
append summary [timing_summary repaired]
append summary "repair added $added buffers\n"

write_db [file join $build_dir $output]
puts "clock: wrote [file join $build_dir $output]"

# Report the worst paths and the SRAM input hold
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells -filter "ref_name == $macro_name" *] -filter "direction == input"] \
  -group_path_count 3 -format full_clock -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing_text [sta::redirect_string_end]
write_report clock_timing_$session_name.rpt $timing_text
write_report clock_summary_$session_name.rpt $summary
puts "clock: summary\n$summary"
