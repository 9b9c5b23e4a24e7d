# Homer-ACQ synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $report_dir

set ss_libs [corner_libraries SS $logic_vts]
set flop_lib [file join $lib_dir asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib]
set gate_lib [file join $lib_dir asap7sc7p5t_SEQ_${gate_vt}_SS_nldm_220123.lib]
set rtl_files [lsort [glob -directory [file join $root_dir rtl] *.sv]]

# Read the cells and the macro as black boxes
puts "synth: reading [llength $rtl_files] RTL files"
read_liberty -lib {*}$ss_libs $gate_lib $macro_lib
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
hierarchy -check -top $design

# Elaborate and optimize flat
synth -top $design -flatten -booth -noabc \
  -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
chformal -remove
delete {t:$print}
opt -purge

# Name registers after their signals
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Gate clocks from register enables
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Connect the test enable of every clock gate to scan_en so that gates open in shift
yosys cd $design
set gates [tee -q -s result.string select -list t:ICG*]
foreach gate [split [string trim $gates] "\n"] {
  set name [lindex [split $gate /] end]
  connect -port $name SE scan_en
}
yosys cd
puts "synth: [llength [split [string trim $gates] "\n"]] clock gates on scan_en"

# Map flops to cells with a scan twin
set flop_dont_use {}
foreach cell $synth_dont_use {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$flop_dont_use
opt
setundef -zero

# Map logic for delay
set constraint_file [file join $build_dir abc.constr]
set file [open $constraint_file w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
set abc_args {}
foreach lib $ss_libs {
  if {![string match *_SEQ_* $lib]} {
    lappend abc_args -liberty $lib
  }
}
foreach cell $synth_dont_use {
  lappend abc_args -dont_use $cell
}
abc -D $clock_period -constr $constraint_file -script $abc_script {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Report cell counts
set stat_args {}
foreach lib [concat $ss_libs [list $gate_lib $macro_lib]] {
  lappend stat_args -liberty $lib
}
tee -q -o [file join $report_dir synth_stat.rpt] stat {*}$stat_args

proc count_cells {pattern} {
  set text [string trim [tee -q -s result.string select -list $::design/t:$pattern]]
  if {$text eq ""} {
    return 0
  }
  return [llength [split $text "\n"]]
}
set total [count_cells *]
set macros [count_cells $macro_name]
set cells [expr {$total - $macros}]
set flops [count_cells DFF*]
set gates [count_cells ICG*]
set lvt [count_cells *_ASAP7_75t_L]
set slvt [count_cells *_ASAP7_75t_SL]
set rvt [count_cells *_ASAP7_75t_R]
set share [expr {double($slvt) / $cells}]
set summary [format "cells %d\nmacros %d\nflops %d\nclock_gates %d\nlvt %d\nslvt %d\nrvt %d\nslvt_share %.3f\n" \
  $cells $macros $flops $gates $lvt $slvt $rvt $share]
set file [open [file join $report_dir synth_cells.rpt] w]
puts -nonewline $file $summary
close $file
puts "synth: cell counts\n$summary"
if {$lvt + $slvt + $rvt != $cells} {
  error "synth: [expr {$cells - $lvt - $slvt - $rvt}] cells have no known Vt"
}
if {$share > $slvt_share_limit} {
  error "synth: SLVT share [format %.3f $share] exceeds $slvt_share_limit"
}

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec [file join $build_dir 1_synth.v]
puts "synth: wrote [file join $build_dir 1_synth.v]"
