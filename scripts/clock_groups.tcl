# Mean clock arrival of each clock gate group

source [file join [file dirname [info script]] .. flow setup.tcl]
set database $::env(ANALYSIS_DATABASE)
set corner $::env(ANALYSIS_CORNER)
set output $::env(ANALYSIS_OUTPUT)
set_thread_count 4

# Read one corner with placement parasitics
suppress_message STA 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libraries $corner $final_vts] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $database
set block [ord::get_db_block]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]
estimate_parasitics -placement
sta::worst_slack -max

# Return the latest rising clock arrival at a pin, of any clock
proc latest_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "clock_groups: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

# Take the registers behind each gate, through buffers
set file [open $output w]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set arrivals {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend arrivals [latest_arrival [string map {\\ ""} [$inst getName]]/CLK]
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $arrivals]} continue
  puts $file [format "%s %d %.1f" [$gate getName] [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $file
puts "clock_groups: gate group means at $corner written to $output"
