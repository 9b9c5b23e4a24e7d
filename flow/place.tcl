# Homer-ACQ placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
file mkdir $report_dir
set_thread_count $thread_count

# Read the floorplan
read_libraries
read_db [file join $build_dir 2_floorplan.odb]
set_dont_use $dont_use_cells
read_constraints [file join $root_dir constraints func.sdc]
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place globally
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
stitch_scan_chains [file join $report_dir scan_chains.rpt]

# Hand over to a fresh session for repair, because repair_design crashed in this one
# after the chains were stitched into the netlist that timing-driven placement had buffered.
write_db [file join $build_dir 3_1_global.odb]
puts "place: wrote [file join $build_dir 3_1_global.odb]"

