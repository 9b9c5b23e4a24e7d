# Worst hold slack by endpoint class, one corner and one mode
#
# Reports the worst hold slack at the register endpoints (the data, scan and enable pins of
# flops), at the SRAM inputs, at the clock gates' enables and at the output ports, and the
# number of each class's endpoints below a bound. The endpoints are read from OpenSTA's
# hold check of every endpoint, worst first, until one lies above the bound; the session
# fails when an endpoint falls in no class.
#
# Usage: ANALYSIS_CORNER=ff ANALYSIS_MODE=func ANALYSIS_DATABASE=<odb> ANALYSIS_PARASITICS=<spef>
#   ANALYSIS_OUTPUT=<folder> [ANALYSIS_BOUND=<ps>, default 8] openroad -exit -no_init scripts/hold_endpoint_classes.tcl

set check_name hold-endpoint-classes
source [file join [file dirname [info script]] layout_session.tcl]
set session [setting ANALYSIS_CORNER]
set corner $session
set mode [setting ANALYSIS_MODE]
set database [setting ANALYSIS_DATABASE]
set parasitics [setting ANALYSIS_PARASITICS]
set output_dir [setting ANALYSIS_OUTPUT]
set bound [expr {[info exists ::env(ANALYSIS_BOUND)] ? $::env(ANALYSIS_BOUND) : 8.0}]
if {$corner ni $corners} {
  stop "unknown ANALYSIS_CORNER $corner"
}
if {$mode ni {func shift}} {
  stop "unknown ANALYSIS_MODE $mode"
}
if {![string is double -strict $bound]} {
  stop "ANALYSIS_BOUND $bound is not a number"
}

# Write the run-time Liberty copies into the output folder
file mkdir $output_dir
set build_dir $output_dir

read_corner $corner
read_design $database $mode $parasitics

# Sort an endpoint into its class by its cell and pin
proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set master [get_property [$pin instance] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match {ICG*} $master]} {
    return gate
  }
  if {[regexp {^(S?DFF|SDF|DFF|DHL|DLL)} $master] && $name in {D SI SE}} {
    return register
  }
  return ""
}

# Read the endpoints worst first, in growing batches, until the last one read lies above
# the bound or every endpoint is read
set classes {register sram gate output}
foreach class $classes {
  dict set worst $class ""
  dict set below $class 0
  dict set worst_pin $class ""
}
set count 200
while 1 {
  set ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    stop "no hold path found"
  }
  set last [sta::time_sta_ui [[lindex $ends end] slack]]
  if {$last > $bound || [llength $ends] < $count} break
  set count [expr {$count * 4}]
}
set read 0
foreach path_end $ends {
  set pin [[$path_end path] pin]
  set slack [sta::time_sta_ui [$path_end slack]]
  set class [endpoint_class $pin]
  if {$class eq ""} {
    stop "endpoint [get_full_name $pin] of [get_property [$pin instance] ref_name] falls in no class"
  }
  incr read
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set worst_pin $class [get_full_name $pin]
  }
  if {$slack < $bound} {
    dict incr below $class
  }
}

set report [format "%s at %s in %s, %s, parasitics %s\n" $check_name [string toupper $corner] $mode $database $parasitics]
append report [format "endpoints read: %d, the last at %.1f ps\n" $read $last]
foreach class $classes {
  set value [dict get $worst $class]
  append report [format "%-9s worst %s, below %.1f ps: %d\n" $class \
    [expr {$value eq "" ? "above the last read" : "[format %+.1f $value] ps at [dict get $worst_pin $class]"}] \
    $bound [dict get $below $class]]
}
set file [open [file join $output_dir hold_endpoint_classes_${mode}_$corner.rpt] w]
puts -nonewline $file $report
close $file
puts -nonewline $report
puts "$check_name: $session done"
