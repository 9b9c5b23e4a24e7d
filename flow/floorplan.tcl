# Homer-ACQ floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
file mkdir $report_dir
set_thread_count $thread_count

# Read the netlist
read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design
set_dont_use $dont_use_cells
read_constraints [file join $root_dir constraints func.sdc]

# Swap every flop for its scan twin
swap_scan_flops

# Size the core from the cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 SRAMs, found [llength $macros]"
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# Solve for a die of the set aspect ratio around that core
set margin2 [expr {2 * $core_margin}]
set b [expr {$aspect_ratio * $margin2 - $margin2}]
set core_width [expr {(-$b + sqrt($b * $b + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + $margin2}]
set die_height [expr {$core_height + $margin2}]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set figures [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\ncore_area_um2 %.1f\ndie_width_um %.3f\ndie_height_um %.3f\naspect_ratio %.4f\nutilization %.4f\n" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  $die_width $die_height [expr {$die_height / $die_width}] $utilization]
puts "floorplan: sizes\n$figures"

# Stop on an SRAM outside the core, off the grid or overlapping another with its halo.
proc check_macros {block core_box} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set halo [expr {round($::macro_halo * $dbu)}]
  lassign [lmap value $core_box {expr {round($value * $dbu)}}] core_x core_y core_right core_top
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set x [$box xMin]
    set y [$box yMin]
    if {$x < $core_x || $y < $core_y || [$box xMax] > $core_right || [$box yMax] > $core_top} {
      error "floorplan: $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      error "floorplan: $name is off the manufacturing grid"
    }
    if {($x - $core_x) % round($::site_width * $dbu) || $y % round($::macro_snap * $dbu)} {
      error "floorplan: $name is not snapped to the site and row grid"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {$x - $halo < $x2 + $halo && [$box xMax] + $halo > $x1 - $halo &&
          $y - $halo < $y2 + $halo && [$box yMax] + $halo > $y1 - $halo} {
        error "floorplan: $name and $other overlap with their halos"
      }
    }
    lappend boxes $name $x $y [$box xMax] [$box yMax]
  }
  puts "floorplan: [expr {[llength $boxes] / 5}] SRAMs inside the core, on the grid, apart"
}

# Find the sample store and metric store SRAMs
proc sram_cluster {macros pattern} {
  set names {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 4} {
    error "floorplan: expected 4 SRAMs matching $pattern, found [llength $names]"
  }
  return [lsort -dictionary $names]
}
set sample_srams [sram_cluster $macros $sample_sram_pattern]
set metric_srams [sram_cluster $macros $metric_sram_pattern]

# Lay out two clusters of two columns with their pins facing a shared channel
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
lassign $core_box core_x core_y core_right core_top
proc snap_x {x rounding} {
  return [expr {$::core_margin + [tcl::mathfunc::$rounding [expr {($x - $::core_margin) / $::site_width}]] * $::site_width}]
}
proc snap_y {y} {
  return [expr {ceil($y / $::macro_snap - 1e-9) * $::macro_snap}]
}
set sample_left [snap_x [expr {$core_x + $west_strip + $macro_halo}] ceil]
set sample_right [snap_x [expr {$sample_left + $macro_width + $macro_channel}] ceil]
set metric_right [snap_x [expr {$core_right - $macro_halo - $macro_width}] floor]
set metric_left [snap_x [expr {$metric_right - $macro_channel - $macro_width}] floor]
set lower [snap_y [expr {$core_y + $macro_halo}]]
set upper [snap_y [expr {$lower + $macro_height + $macro_stack_gap}]]

# Left columns are mirrored so that the pins on the SRAM's west edge face the channel
set slots [list \
  [list $sample_left $lower MY] [list $sample_right $lower R0] \
  [list $sample_left $upper MY] [list $sample_right $upper R0]]
set metric_slots [list \
  [list $metric_left $lower MY] [list $metric_right $lower R0] \
  [list $metric_left $upper MY] [list $metric_right $upper R0]]
set macro_figures ""
foreach names [list $sample_srams $metric_srams] places [list $slots $metric_slots] {
  foreach name $names place $places {
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    append macro_figures [format "macro %s %.3f %.3f %s\n" $name $x $y $orient]
  }
}
set centre [expr {$metric_left - $sample_right - $macro_width - 2 * $macro_halo}]
append macro_figures [format "channel_um %.3f %.3f\ncentre_um %.3f\nnorth_band_um %.3f\n" \
  [expr {$sample_right - $sample_left - $macro_width}] [expr {$metric_right - $metric_left - $macro_width}] \
  $centre [expr {$core_top - $upper - $macro_height}]]
puts "floorplan: SRAMs\n$macro_figures"
append figures $macro_figures
check_macros $block $core_box

# Insert taps and cut rows around the SRAM halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins
source [file join $flow_dir pins.tcl]

# Split the tie cell fanout
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Build the power grid
source [file join $flow_dir pdn.tcl]

write_report floorplan.rpt $figures
write_db [file join $build_dir 2_floorplan.odb]
puts "floorplan: wrote [file join $build_dir 2_floorplan.odb]"
