# Homer-ACQ flow settings

set design homer_acq
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file join $root_dir build flow]
set report_dir [file join $build_dir reports]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set thread_count 8

# Libraries
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]]
set macro_name fakeram_256x128
set macro_lef [file join $lef_dir $macro_name.lef]
set macro_lib [file join $lib_dir $macro_name.lib]

# List the SIMPLE library of each Vt first, because ABC only finds its buffer and
# inverter when the library it merges into is not INVBUF.
proc corner_libraries {corner vts} {
  set files {}
  foreach vt $vts {
    foreach group {SIMPLE AO OA} {
      lappend files [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz]
    }
    lappend files [file join $::lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend files [seq_library $vt $corner]
  }
  return $files
}

# The sequential library of a Vt and corner, as a run-time copy in the build folder without
# the 'when' condition on the clock gates' CLK to GCLK arcs. With it, OpenSTA passes no edge
# through a gate whose SE is held at 1, so in shift mode every gated flop would go untimed
# here while the sign-off times it. The copy is rewritten only when its content changes.
proc seq_library {vt corner} {
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open [file join $::lib_dir $name]]
  set text [read $file]
  close $file
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text "" text]
  if {$count != 40} {
    error "seq_library: expected 40 clock gate conditions in $name, found $count"
  }
  set dir [file join $::build_dir liberty]
  file mkdir $dir
  set path [file join $dir $name]
  if {[file exists $path]} {
    set file [open $path]
    set old [read $file]
    close $file
    if {$old eq $text} {
      return $path
    }
  }
  set temp $path.[pid]
  set file [open $temp w]
  puts -nonewline $file $text
  close $file
  file rename -force $temp $path
  return $path
}

# Corners
set corners {ss ff}
set corner_names {ss SS ff FF}
set logic_vts {LVT SLVT}
set flop_vt LVT
set gate_vt RVT
# The hold repair on the routed database swaps cells to RVT, so every session from there on
# reads the RVT logic libraries too
set final_vts {LVT SLVT RVT}

# Synthesis
set clock_period 889
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* HAxp5_* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set slvt_share_limit 0.28

# Scan
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set core_utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
# Snap SRAM origins to 2.16 um, which is 8 rows and 45 M4 tracks
set macro_snap 2.16
set macro_halo 2.0
set macro_channel 20.0
set west_strip 8.0
set macro_stack_gap [expr {2 * $macro_halo}]
set sample_sram_pattern *sample_store*
set metric_sram_pattern *metric_store*
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set west_pin_layer M4
set north_pin_layer M5

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m8_strap_width 0.08
set m8_strap_rows 64
set m9_strap_width 0.8
set m9_strap_pitch 8.0
set supply_pin_layer M9
# Via stacks from the M9 straps to the rails: two cuts a layer at 0.114 um, which V8's
# 57 nm spacing needs, so that the pads on M3 to M7 stay about 0.15 um wide and M7's stays
# under its 0.64 um maximum width
set stack_cut_pitch {0.114 0.114}
set stack_columns 2
# Four at most on the SRAM stripes: five at 0.114 um make an M5 pad 20 minimum widths wide,
# which M5.W.3 forbids, and seven an M7 pad wider than 0.64 um
set sram_stack_columns 4
set m8_m9_cut_pitch {0.114 0.114}

# Placement
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_R DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* DHL* DLL*}

# Routing layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M1 M2 M8 M9}
set min_routing_layer M2
set max_routing_layer M7

# Read the technology, the cells and both corners into OpenROAD.
proc read_libraries {{vts ""}} {
  if {$vts eq ""} {
    set vts $::logic_vts
  }
  # Silence the kit's Liberty warnings about timing groups on output pins
  suppress_message STA 1212
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef

  define_corners {*}$::corners
  foreach corner $::corners {
    set name [dict get $::corner_names $corner]
    foreach lib [corner_libraries $name $vts] {
      read_liberty -corner $corner $lib
    }
    if {$::gate_vt ni $vts} {
      read_liberty -corner $corner [seq_library $::gate_vt $name]
    }
    read_liberty -corner $corner $::macro_lib
  }
}

# Read an SDC and stop on any constraint that matches nothing.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|matches nothing|STA-0366|STA-0349|STA-0350).*$} $text]
  if {$unmatched} {
    error "$sdc: $unmatched constraints match nothing"
  }
}

# Stop when check_setup finds an unconstrained or unclocked part of the design.
proc check_constraints {mode {checks {-unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}}} {
  sta::redirect_string_begin
  check_setup -verbose {*}$checks
  set text [sta::redirect_string_end]
  set path [file join $::report_dir check_setup_$mode.rpt]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  if {[string trim $text] ne ""} {
    puts [join [lrange [split $text "\n"] 0 20] "\n"]
    error "check_setup found problems in mode $mode, see $path"
  }
  puts "check_setup: mode $mode clean for $checks"
}

# Connect the supply pins of every cell and stop on any left unconnected.
proc connect_supply_pins {} {
  global_connect
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 4]"
  }
  puts "supply: every supply pin connected"
}

proc write_report {name text} {
  set file [open [file join $::report_dir $name] w]
  puts -nonewline $file $text
  close $file
}
