# SRAM clock lead probe: moved chain stages
#
# Estimates how the lead of one SRAM changes when one stage of its clock chain is moved,
# outside the flow. The routed database is read with one corner, every wire is estimated
# from placement as the tree stage estimates it, the stage is moved by each offset in turn
# and taken back, and the lead is printed with its change from the unmoved estimate. The
# change, not the lead, is the figure to use: the estimate of the unmoved chain differs
# from its extracted lead by about a picosecond.
#
# Settings: CHECK_CORNER (ss or ff), CHECK_DATABASE, PROBE_SRAM, PROBE_CELL and
# PROBE_MOVES, offsets in um as "dx,dy dx,dy ...".

set check_name sram-move-probe
set session [expr {[info exists ::env(CHECK_SESSION)] ? $::env(CHECK_SESSION) : "probe"}]
source [file join [file dirname [info script]] layout_session.tcl]

set corner [setting CHECK_CORNER]
set corner_name [string toupper $corner]
read_corner $corner
read_design [setting CHECK_DATABASE] func placement
set sram [setting PROBE_SRAM]
if {[get_cells -quiet $sram] eq ""} {
  stop "no SRAM $sram"
}
set block [ord::get_db_block]
set stage [$block findInst [setting PROBE_CELL]]
if {$stage eq "NULL"} {
  stop "no cell [setting PROBE_CELL]"
}

# The mean clock arrival of the flops that launch the SRAM's inputs, less the SRAM's
set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
set launch {}
foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend launch [get_full_name $cell]
  }
}
if {![llength $launch]} {
  stop "no flop launches the inputs of $sram"
}
proc lead {} {
  set arrivals [lmap cell $::launch {clock_arrival $cell/CLK core_clk}]
  return [expr {[mean $arrivals] - [clock_arrival $::sram/clk core_clk]}]
}

set base [lead]
lassign [$stage getLocation] x0 y0
set dbu [$block getDbUnitsPerMicron]
puts [format "%s: %s %s, %s at %.3f %.3f um, estimated lead %+.1f ps" $check_name $corner_name $sram \
  [$stage getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $base]
foreach move [split [setting PROBE_MOVES] " "] {
  if {$move eq ""} continue
  if {![regexp {^(-?[0-9.]+),(-?[0-9.]+)$} $move -> dx dy]} {
    stop "cannot read the offset $move"
  }
  $stage setLocation [expr {$x0 + round($dx * $dbu)}] [expr {$y0 + round($dy * $dbu)}]
  estimate_parasitics -placement
  set moved [lead]
  puts [format "%s: %s %s moved by %s um, lead %+.1f ps, change %+.1f ps" $check_name $corner_name \
    [$stage getName] $move $moved [expr {$moved - $base}]]
}
$stage setLocation $x0 $y0
puts "$check_name: $session PASS"
