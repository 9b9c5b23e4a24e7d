# Power of one activity window

source [file join [file dirname [info script]] .. flow setup.tcl]

set window $::env(POWER_WINDOW)
set trace $::env(POWER_VCD)
set database $::env(POWER_ODB)
set parasitics $::env(POWER_SPEF)
set netlist_cells $::env(POWER_NETLIST_CELLS)
set min_annotated_percent $::env(POWER_MIN_ANNOTATED_PERCENT)
set report_file $::env(POWER_REPORT)
set scope homer_acq_tb/dut

proc stop {message} {
  puts "power: $message"
  exit 1
}

# Read the typical libraries
suppress_message STA 1212
foreach lib [corner_libraries TT $final_vts] {
  read_liberty $lib
}
read_liberty $macro_lib

# Read the database and compare it with the simulated netlist
read_db $database
set block [ord::get_db_block]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr placed_cells
  }
}
puts "power: $window, $placed_cells cells in $database, $netlist_cells in the simulated netlist"
if {$placed_cells != $netlist_cells} {
  stop "the database and the netlist differ in their cell count"
}

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints func.sdc]

# Read the parasitics, or estimate them from the global routes while no SPEF exists
if {$parasitics eq "global"} {
  source [file join $platform_dir setRC.tcl]
  if {![grt::have_routes]} {
    stop "$database has no global routes to estimate parasitics from"
  }
  estimate_parasitics -global_routing
  puts "power: parasitics estimated from the global routes"
} elseif {$parasitics eq "placement"} {
  # The tree stage's estimate, with clock wires on M5
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement"
} else {
  read_spef $parasitics
  puts "power: parasitics from $parasitics"
}

# Annotate the activity of the window
read_vcd -scope $scope $trace
sta::redirect_string_begin
report_activity_annotation
set annotation_text [sta::redirect_string_end]
set annotated 0
set total 0
foreach line [split [string trim $annotation_text] "\n"] {
  if {[regexp {^\s*$} $line]} continue
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    stop "cannot read this line of report_activity_annotation: $line"
  }
  incr total $count
  if {$source eq "vcd"} {
    set annotated $count
  }
}
if {$total == 0} {
  stop "report_activity_annotation counted no pins"
}
set annotated_percent [expr {100.0 * $annotated / $total}]
puts [format "power: %s, %d of %d pins annotated from %s (%.1f%%)" $window $annotated $total $trace $annotated_percent]
if {$annotated_percent < $min_annotated_percent} {
  stop "fewer than $min_annotated_percent% of the pins have activity from $trace, check the scope $scope"
}

# Report power by group
sta::redirect_string_begin
report_power -digits 6
set power_text [sta::redirect_string_end]
set groups [dict create]
set number {[-+]?[0-9]+\.[0-9]+e[-+][0-9]+}
foreach line [split $power_text "\n"] {
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$} $line]} continue
  if {[regexp {^\s+Power\s+Power\s+Power\s+Power \(Watts\)\s*$} $line]} continue
  if {[regexp {^-+$} $line]} continue
  if {[regexp {^\s+[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%\s*$} $line]} continue
  if {[regexp "^(\\S+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+\[0-9.\]+%\\s*\$" $line \
         -> group internal switching leakage sum]} {
    dict set groups $group $sum
    continue
  }
  stop "cannot read this line of report_power: $line"
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    stop "report_power has no $group row"
  }
}

# Report the SRAMs alone
set srams [get_cells -filter "ref_name == $macro_name" *]
if {[llength $srams] != 8} {
  stop "expected 8 instances of $macro_name, found [llength $srams]"
}
sta::redirect_string_begin
report_power -instances $srams -digits 6
set sram_text [sta::redirect_string_end]
set sram_power 0.0
set sram_rows 0
foreach line [split $sram_text "\n"] {
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^\s+Internal\s+Switching\s+Leakage\s+Total\s*$} $line]} continue
  if {[regexp {^\s+Power\s+Power\s+Power\s+Power \(Watts\)\s*$} $line]} continue
  if {[regexp {^-+$} $line]} continue
  if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*\$" $line \
         -> internal switching leakage sum instance]} {
    set sram_power [expr {$sram_power + $sum}]
    incr sram_rows
    continue
  }
  stop "cannot read this line of report_power -instances: $line"
}
if {$sram_rows != 8} {
  stop "report_power -instances listed $sram_rows SRAMs instead of 8"
}

# Check that the groups add up and that the SRAMs are the macro group
set total_power [dict get $groups Total]
set group_sum 0.0
foreach group {Sequential Combinational Clock Macro Pad} {
  set group_sum [expr {$group_sum + [dict get $groups $group]}]
}
if {abs($group_sum - $total_power) > 1e-4 * $total_power + 1e-9} {
  stop "the groups of report_power add up to $group_sum W, not to the total of $total_power W"
}
set macro_power [dict get $groups Macro]
if {abs($macro_power - $sram_power) > 1e-4 * $macro_power + 1e-9} {
  stop "the macro group is $macro_power W but the SRAMs draw $sram_power W"
}

# Standard cells are everything but the SRAMs and pads
set cell_power [expr {$total_power - $macro_power - [dict get $groups Pad]}]
if {$cell_power <= 0.0} {
  stop "standard-cell power is $cell_power W"
}
set file [open $report_file w]
puts $file "$annotation_text\n$power_text\n$sram_text"
close $file
puts [format "power: %s, standard cells %.3f mW, SRAMs %.3f mW (sequential %.3f, combinational %.3f, clock %.3f)" \
  $window [expr {1e3 * $cell_power}] [expr {1e3 * $sram_power}] [expr {1e3 * [dict get $groups Sequential]}] \
  [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}]]
puts [format "power_result %s %.6f %.6f %.2f" $window [expr {1e3 * $cell_power}] [expr {1e3 * $sram_power}] \
  $annotated_percent]
