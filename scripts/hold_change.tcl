# Hold slack of every endpoint at FF

source [file join [file dirname [info script]] .. flow setup.tcl]
set database $::env(ANALYSIS_DATABASE)
set mode $::env(ANALYSIS_MODE)
set output $::env(ANALYSIS_OUTPUT)
set_thread_count 4

# Read the fast corner alone, with extracted or placement parasitics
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
if {[info exists ::env(ANALYSIS_PARASITICS)]} {
  read_spef $::env(ANALYSIS_PARASITICS)
} else {
  estimate_parasitics -placement
}
sta::worst_slack -min

# Write the slack of every register input, SRAM input and output port
set file [open $output w]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pins {D data SI scan}
  } elseif {[[$inst getMaster] isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pins $pin sram
      }
    }
  } else {
    continue
  }
  foreach {pin kind} $pins {
    set slack [get_property [sta::find_pin $name/$pin] slack_min]
    if {[string is double -strict $slack]} {
      puts $file "$kind $name/$pin $slack"
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set slack [get_property $port slack_min]
  if {[string is double -strict $slack]} {
    puts $file "port [get_full_name $port] $slack"
  }
}
close $file
puts "hold_change: hold slack of every endpoint in $mode at FF written to $output"
