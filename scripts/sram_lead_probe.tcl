# SRAM clock lead probe

set check_name sram-lead-probe
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "probe"}]
source [file join [file dirname [info script]] layout_session.tcl]

# Read one corner and the routed database
set corner [setting CHECK_CORNER]
set corner_name [string toupper $corner]
read_corner $corner
read_design [setting CHECK_DATABASE] func [setting CHECK_PARASITICS]
set sram [setting PROBE_SRAM]
if {[get_cells -quiet $sram] eq ""} {
  stop "no SRAM $sram"
}

# Take the mean clock arrival of the flops that launch the SRAM's inputs
set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
set launch {}
foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  lappend launch [clock_arrival [get_full_name $cell]/CLK core_clk]
}
if {![llength $launch]} {
  stop "no flop launches the inputs of $sram"
}
set launch_mean [mean $launch]
set base [expr {$launch_mean - [clock_arrival $sram/clk core_clk]}]
puts [format "%s: %s %s as routed, lead %+.1f ps" $check_name $corner_name $sram $base]

# Apply each set of cell changes, report the lead and take the set back
# The wires stay as extracted, so a resized cell is timed on its old route.
set block [ord::get_db_block]
foreach change_set [split [setting PROBE_SETS] ";"] {
  set undo {}
  foreach change [split [string trim $change_set] " "] {
    lassign [split $change =] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      stop "cannot apply $change"
    }
    lappend undo $inst [[$inst getMaster] getConstName]
    $inst swapMaster $master
  }
  set lead [expr {$launch_mean - [clock_arrival $sram/clk core_clk]}]
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $sram/*] -group_path_count 1] 0]
  if {$path eq ""} {
    stop "no hold path through $sram"
  }
  puts [format "%s: %s {%s} lead %+.1f ps, change %+.1f ps, hold through the SRAM %.1f ps" \
    $check_name $corner_name [string trim $change_set] $lead [expr {$lead - $base}] [get_property $path slack]]
  foreach {inst master_name} $undo {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
  }
}
puts "$check_name: $session PASS"
