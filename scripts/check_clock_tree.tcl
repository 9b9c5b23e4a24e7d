# Clock tree and utilization check

set check_name check-clock-tree
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "session"}]
source [file join [file dirname [info script]] layout_session.tcl]

set stage [setting CHECK_STAGE]
set database [setting CHECK_DATABASE]
if {$stage ni {placed routed}} {
  stop "unknown CHECK_STAGE $stage"
}

proc square_microns {width height} {
  return [expr {double($width) * $height / $::dbu / $::dbu}]
}

# Report the share of the core taken by cells and macros
# Fill and decap (class CORE SPACER) are left out, taps are counted as cells.
proc report_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [square_microns [$core dx] [$core dy]]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  if {$core_area <= 0 || $cells == 0 || $macros != 8} {
    stop [format "cannot take the utilization: core %.1f um2, %d cells, %d macros" $core_area $cells $macros]
  }
  set free_area [expr {$core_area - $macro_area}]
  puts [format "%s: core %.1f um2, %d macros %.1f um2, %d cells %.1f um2" \
    $::check_name $core_area $macros $macro_area $cells $cell_area]
  puts [format "%s: utilization %.1f%% of the core with macros, %.1f%% of the free core for the cells" \
    $::check_name [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / $free_area}]]
}

# Report the utilization alone on the placed database, which has no tree yet
if {$stage eq "placed"} {
  check_file $database
  read_db $database
  puts "$check_name: read $database"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  report_utilization
  puts "$check_name: $session PASS"
  exit 0
}

set corner [setting CHECK_CORNER]
set parasitics [setting CHECK_PARASITICS]
if {$corner ni $corners} {
  stop "unknown CHECK_CORNER $corner"
}
set corner_name [dict get $corner_names $corner]
read_corner $corner
read_design $database func $parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$corner eq "ss"} {
  report_utilization
}

# Find the port registers, as the clock tree script does
set port_registers {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
set axi_registers {}
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_registers [get_full_name $cell] 1
}

# Take the skew figure of report_clock_skew for every clock
# All clocks go in one report, because report_clock_skew -clocks fails in this OpenROAD.
set skews {}
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set text [sta::redirect_string_end]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)\s*$} $line -> clock]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew\\s*$" $line -> skew]} {
      if {$clock eq ""} {
        stop "report_clock_skew gave a skew before any clock:\n$text"
      }
      dict set skews $check $clock $skew
    }
  }
  foreach clock {core_clk axi_clk} {
    if {![dict exists $skews $check $clock]} {
      stop "report_clock_skew -$check gave no skew for $clock:\n$text"
    }
  }
}

# Measure every flop of each clock and its port registers against the mean
set port_window 30.0
set flops 0
set late_ports 0
foreach clock {core_clk axi_clk} {
  set arrivals {}
  foreach cell [all_registers -clock $clock -cells] {
    set cell_name [get_full_name $cell]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    if {$clock eq "core_clk" && [dict exists $axi_registers $cell_name]} continue
    dict set arrivals $cell_name [clock_arrival $cell_name/CLK $clock]
  }
  if {![dict size $arrivals]} {
    stop "no flop is clocked by $clock"
  }
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set average [mean $values]
  set clock_arrivals($clock) $arrivals
  incr flops [dict size $arrivals]
  puts [format "%s: %s at %s, %d flops, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $check_name $clock $corner_name [dict size $arrivals] $earliest $average $latest [expr {$latest - $earliest}]]

  puts [format "%s: %s at %s, report_clock_skew setup %.1f ps, hold %.1f ps" \
    $check_name $clock $corner_name [dict get $skews setup $clock] [dict get $skews hold $clock]]

  set checked 0
  set outside {}
  set worst 0.0
  dict for {cell_name arrival} $arrivals {
    if {![dict exists $port_registers $cell_name]} continue
    incr checked
    set offset [expr {$arrival - $average}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    if {abs($offset) > $port_window} {
      lappend outside [format "  %s %+.1f ps" $cell_name $offset]
    }
  }
  if {!$checked} {
    stop "no port register is clocked by $clock"
  }
  incr late_ports [llength $outside]
  puts [format "%s: %s at %s, %d port registers, worst %+.1f ps from the mean, %d beyond %.0f ps" \
    $check_name $clock $corner_name $checked $worst [llength $outside] $port_window]
  if {[llength $outside]} {
    puts [join $outside "\n"]
  }
}

# Make sure that every flop was measured on one clock
set all_flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
if {$flops != $all_flops} {
  stop "measured $flops flops of $all_flops on core_clk and axi_clk"
}

# Compare each SRAM clock with the flops that launch its inputs
# The SRAM clock must lead the mean of its launching flops by 10 to 40 ps at SS and by 5 to
# 25 ps at FF, so that the SRAM's typical-only hold figure never rests on a late clock.
lassign [dict get {ss {10.0 40.0} ff {5.0 25.0}} $corner] lead_min lead_max
set leads_outside 0
set srams [get_cells -filter "ref_name == $macro_name" *]
if {[llength $srams] != 8} {
  stop "found [llength $srams] instances of $macro_name instead of 8"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set launch {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set cell_name [get_full_name $cell]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    if {![dict exists $clock_arrivals(core_clk) $cell_name]} {
      stop "$cell_name launches an input of $name but is not on core_clk"
    }
    lappend launch [dict get $clock_arrivals(core_clk) $cell_name]
  }
  if {![llength $launch]} {
    stop "no flop launches the inputs of $name"
  }
  set arrival [clock_arrival $name/clk core_clk]
  set launch_mean [mean $launch]
  set lead [expr {$launch_mean - $arrival}]
  puts [format "%s: %s at %s, clock %.1f ps, %d launching flops at %.1f ps mean, lead %+.1f ps (window %.0f to %.0f ps)" \
    $check_name $name $corner_name $arrival [llength $launch] $launch_mean $lead $lead_min $lead_max]
  if {$lead < $lead_min || $lead > $lead_max} {
    incr leads_outside
  }
}

if {$late_ports} {
  puts "$check_name: $late_ports port registers lie beyond $port_window ps of the mean arrival at $corner_name"
}
if {$leads_outside} {
  puts "$check_name: $leads_outside SRAM clocks lie outside the lead window at $corner_name"
}
if {$late_ports || $leads_outside} {
  puts "$check_name: $session FAIL"
  exit 1
}
puts "$check_name: $session PASS"
