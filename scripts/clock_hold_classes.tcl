# Hold misses by clock gate group

source [file join [file dirname [info script]] .. flow setup.tcl]
set database $::env(ANALYSIS_DATABASE)
set mode $::env(ANALYSIS_MODE)
set output $::env(ANALYSIS_OUTPUT)
set_thread_count 4

# Read the fast corner alone with placement parasitics
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libraries FF $final_vts] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $database
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints $mode.sdc]
estimate_parasitics -placement

# Return the innermost clock gate above a clock pin, or root
proc innermost_gate {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

proc clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return clk
  }
  return CLK
}

# List every endpoint below zero hold slack
sta::worst_slack -min
set file [open $output w]
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $paths {
  set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
  set end [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if {$end eq "NULL" || $end eq ""} {
    set kind port
    set capture port
  } else {
    set inst [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind sram
    } elseif {$pin eq "SI"} {
      set kind scan
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set kind gate
    } else {
      set kind data
    }
    set capture [innermost_gate $inst [clock_pin $inst]]
  }
  if {$start eq "NULL" || $start eq ""} {
    set launch port
  } else {
    set launch [innermost_gate [$start getInst] [clock_pin [$start getInst]]]
  }
  puts $file [format "%.1f %s %s %s %s" [sta::time_sta_ui [$path_end slack]] $kind $launch $capture \
    [get_full_name [get_property $path_end endpoint]]]
}
close $file
puts "clock_hold_classes: [llength $paths] endpoints below zero in $mode at FF, written to $output"
