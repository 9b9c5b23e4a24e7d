# SRAM input hold at FF

set check_name check-sram-hold
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "session"}]
source [file join [file dirname [info script]] layout_session.tcl]

set database [setting CHECK_DATABASE]
set parasitics [setting CHECK_PARASITICS]
set mode [setting CHECK_MODE]
if {$mode ni {func shift}} {
  stop "unknown CHECK_MODE $mode"
}
read_corner ff
read_design $database $mode $parasitics

# Hold SE of the flops at 1 in shift, instead of the scan_en port
# With SE at 1 on a clock gate, OpenSTA passes no clock edge, and every input that a flop
# behind a gate feeds, every SRAM input among them, goes unchecked. Left free, SE lets the
# gate pass the clock as it does in shift.
if {$mode eq "shift"} {
  set flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  if {![llength $flop_enables]} {
    stop "found no SE pin of a scan flop"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $flop_enables
  puts "$check_name: SE held at 1 on [llength $flop_enables] scan flops, free on the clock gates"
}

# Take the hold slack of every SRAM data, address and control input
set srams [get_cells -filter "ref_name == $macro_name" *]
if {[llength $srams] != 8} {
  stop "found [llength $srams] instances of $macro_name instead of 8"
}
set pins 0
set negative 0
set negative_pins {}
set unchecked {}
foreach name [lsort [lmap sram $srams {get_full_name $sram}]] {
  set sram [get_cells $name]
  set worst ""
  set sram_negative 0
  set sram_pins 0
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[string match */clk $pin_name]} continue
    incr sram_pins
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) >= 1e20} {
      lappend unchecked $pin_name
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
    if {$slack < 0} {
      incr sram_negative
      lappend negative_pins [format "  %s %+.1f ps" $pin_name $slack]
    }
  }
  if {$sram_pins != 138} {
    stop "$name has $sram_pins inputs besides clk instead of 138"
  }
  incr pins $sram_pins
  incr negative $sram_negative
  if {$worst eq ""} {
    puts "$check_name: $name in $mode at FF, no input has a hold check"
  } else {
    puts [format "%s: %s in %s at FF, worst hold slack %+.1f ps at %s, %d of %d inputs negative" \
      $check_name $name $mode $worst $worst_pin $sram_negative $sram_pins]
  }
}

# Count the flow's hold buffers against the plan
# repair_timing names every hold buffer hold followed by a number.
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
  }
}
puts "$check_name: $hold_cells hold buffers in the database, estimate about 1,104 (one for each SRAM input)"

if {[llength $unchecked]} {
  puts "$check_name: [llength $unchecked] SRAM inputs have no hold check in $mode: [lrange $unchecked 0 4]"
}
if {$negative || [llength $unchecked]} {
  foreach line [lrange $negative_pins 0 19] {
    puts $line
  }
  puts "$check_name: $negative of $pins SRAM inputs have negative hold slack in $mode at FF"
  puts "$check_name: $session FAIL"
  exit 1
}
puts "$check_name: $session PASS"
