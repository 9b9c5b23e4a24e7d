# Clock gating and Vt mix check

proc fail {message} {
  puts "check-gating: $message"
  puts "check-gating: FAIL"
  exit 1
}

foreach name {FLOW_HOME CHECK_NETLIST CHECK_GATED_MIN_PERCENT CHECK_SLVT_MAX_PERCENT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set netlist $::env(CHECK_NETLIST)
set top homer_acq
set gated_min_percent $::env(CHECK_GATED_MIN_PERCENT)
set slvt_max_percent $::env(CHECK_SLVT_MAX_PERCENT)
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# Read the slow libraries of every Vt and the SRAM
suppress_msg 1212
if {![file readable $netlist]} {
  fail "cannot read netlist $netlist"
}
set libraries [list [file join $lib_dir fakeram_256x128.lib]]
foreach vt {LVT SLVT RVT} {
  foreach group {SIMPLE AO OA} {
    lappend libraries [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
  }
  lappend libraries [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  lappend libraries [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  read_liberty $library
}
puts "check-gating: read [llength $libraries] libraries"

# Link the netlist
if {[catch {read_verilog $netlist} message]} {
  fail "reading $netlist failed: $message"
}
if {[catch {link_design $top} message]} {
  fail "linking $top failed: $message"
}
puts "check-gating: linked $top from $netlist"

# Sort every instance by kind and Vt
set flops {}
set gates {}
set macros 0
set physical 0
set vt_count [dict create L 0 SL 0 R 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram_* $master]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    fail "instance [get_full_name $cell] has the unknown master $master"
  }
  dict incr vt_count $vt
  if {[string match ICG* $master]} {
    lappend gates $cell
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend flops $cell
  } elseif {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
    fail "instance [get_full_name $cell] of $master is sequential but neither a flop nor a clock gate"
  }
}
set cells [expr {[dict get $vt_count L] + [dict get $vt_count SL] + [dict get $vt_count R]}]
puts [format "check-gating: %d standard cells, %d macros, %d physical cells left out" $cells $macros $physical]
puts [format "check-gating: %d flops, %d clock gates" [llength $flops] [llength $gates]]
if {[llength $flops] == 0} {
  fail "no flops found"
}

# Trace each flop clock back through buffers
set gated 0
set ungated [dict create]
set behind [dict create]
foreach flop $flops {
  set name [get_full_name $flop]
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} {
    fail "flop $name has no CLK pin"
  }
  set source ""
  while {$source eq ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      fail "clock pin [get_full_name $pin] of $name is not connected"
    }
    set ports [get_ports -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $ports] + [llength $drivers] != 1} {
      fail "clock net [get_full_name $net] of $name has [expr {[llength $ports] + [llength $drivers]}] drivers"
    }
    if {[llength $ports]} {
      set source "port [get_full_name $ports]"
      break
    }
    set driver_cell [get_cells -of_objects $drivers]
    set master [get_property $driver_cell ref_name]
    if {[string match ICG* $master]} {
      set source "gate [get_full_name $driver_cell]"
    } elseif {[get_property [get_lib_cells -of_objects $driver_cell] is_buffer]} {
      set pin [get_pins -of_objects $driver_cell -filter "direction==input"]
    } else {
      fail "clock of $name comes from [get_full_name $driver_cell] ($master), which is neither a buffer nor a clock gate"
    }
  }
  if {[string match gate* $source]} {
    incr gated
    dict incr behind [lindex $source 1]
    continue
  }
  if {$source ne "port core_clk"} {
    fail "clock of $name comes from $source"
  }
  set unit top
  regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit
  dict lappend ungated $unit $name
}

# Report flops outside every gate by unit
puts "check-gating: flops on core_clk without a gate, by unit"
foreach unit [lsort [dict keys $ungated]] {
  set names [lsort [dict get $ungated $unit]]
  set shown [lrange $names 0 7]
  if {[llength $names] > 8} {
    lappend shown "..."
  }
  puts [format "  %-18s %5d  %s" $unit [llength $names] [join $shown " "]]
}
set largest [lrange [lsort -integer -decreasing -stride 2 -index 1 $behind] 0 9]
puts "check-gating: largest groups behind one gate"
foreach {gate count} $largest {
  set enable [get_full_name [get_nets -of_objects [get_pins $gate/ENA]]]
  puts [format "  %-22s %5d flops, enable %s" $gate $count $enable]
}

# Judge both shares
set failures 0
set gated_percent [expr {100.0 * $gated / [llength $flops]}]
set verdict [expr {$gated_percent >= $gated_min_percent ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  incr failures
}
puts [format "check-gating: %s gated flops %d of %d, %.2f%% against at least %s%%" \
  $verdict $gated [llength $flops] $gated_percent $gated_min_percent]

set slvt [dict get $vt_count SL]
set slvt_percent [expr {100.0 * $slvt / $cells}]
set verdict [expr {$slvt_percent <= $slvt_max_percent ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  incr failures
}
puts [format "check-gating: %s SLVT cells %d of %d, %.2f%% against at most %s%% (LVT %d, RVT %d)" \
  $verdict $slvt $cells $slvt_percent $slvt_max_percent [dict get $vt_count L] [dict get $vt_count R]]

if {$failures} {
  puts "check-gating: FAIL"
  exit 1
}
puts "check-gating: PASS"
exit 0
