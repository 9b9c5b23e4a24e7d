# Homer-ACQ pin order

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Sample bus in the equalizer's order: samples 0 to 7 from south to north, each X I, X Q,
# Y I, Y Q, least significant bit first, which is smp_data from bit 0 up
set sample_pins [concat [bus smp_data 256] smp_valid smp_frame]
set command_pins [concat disp_valid [bus disp_value 16] disp_ready]

# West edge from the bottom of the SRAM stack to its top, then the command above it
set west_bottom [expr {$lower}]
set west_top [expr {$upper + $macro_height}]
set west_pitch [expr {($west_top - $west_bottom) / [llength $sample_pins]}]
set y [expr {$west_bottom + $west_pitch / 2}]
foreach pin $sample_pins {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}
set y [expr {$west_top + 2.0}]
foreach pin $command_pins {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# North edge groups from west to east
set axi_pins [concat \
  s_axi_awvalid s_axi_awready [bus s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] [bus s_axi_rresp 2]]
set control_pins {axi_rst_n axi_phase core_clk core_rst_n scan_en}
set result_pins [concat irq res_valid res_ready [bus res_disp 16] [bus res_timing 17] \
  [bus res_freq 16] [bus res_metric 16]]
set functional_pins [concat $axi_pins $control_pins $result_pins]

# Put each scan pair above the stripe of flops that its chain takes
set north_pins {}
set count [llength $functional_pins]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$count * $chain / $scan_chains}]
  set middle [expr {$count * (2 * $chain + 1) / (2 * $scan_chains)}]
  set last [expr {$count * ($chain + 1) / $scan_chains}]
  lappend north_pins {*}[lrange $functional_pins $first [expr {$middle - 1}]]
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend north_pins {*}[lrange $functional_pins $middle [expr {$last - 1}]]
}
set north_pitch [expr {($die_width - 2 * $core_margin) / [llength $north_pins]}]
set x [expr {$core_margin + $north_pitch / 2}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Stop on any port left without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
puts [format "pins: %d on the west edge at %.3f um, %d on the north edge at %.3f um" \
  [expr {[llength $sample_pins] + [llength $command_pins]}] $west_pitch [llength $north_pins] $north_pitch]
