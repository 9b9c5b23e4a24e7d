# Clock insertion by stage

set check_name clock-breakdown
source [file join [file dirname [info script]] layout_session.tcl]
set session [setting ANALYSIS_CORNER]
set corner $session
set database [setting ANALYSIS_DATABASE]
set parasitics [setting ANALYSIS_PARASITICS]
set output_dir [setting ANALYSIS_OUTPUT]
if {$corner ni $corners} {
  stop "unknown ANALYSIS_CORNER $corner"
}
set corner_name [dict get $corner_names $corner]
set start [clock seconds]

# Write the run-time Liberty copies into the output folder
# seq_library writes them under the checkout's build folder otherwise, and this session
# usually reads another build's database.
file mkdir $output_dir
set build_dir $output_dir

read_corner $corner
read_design $database func $parasitics
set block [ord::get_db_block]

proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Return the cell that drives a net, or an empty string for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the clock input of a tree cell
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Return the kind of a cell on the clock path, by the name that its flow step gives it
# clock_tree_synthesis names its buffers clkbuf_*, repair_design its slew buffers
# load_slew*, the group balance and the port register delay in flow/clock.tcl name theirs
# balance_gate_*, balance_leaf_* and port_delay_*.
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {![string match BUF* $master]} {
    stop "$name ($master) is on a register clock path but is neither a buffer nor a clock gate"
  }
  foreach {pattern kind} {balance_gate_* padding balance_leaf_* padding port_delay_* padding clkbuf_* tree load_slew* tree} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  stop "cannot tell which flow step added the clock buffer $name ($master)"
}

# Cache the arrivals at each cell's clock input and output
proc cell_arrivals {inst} {
  global cell_arrivals
  set name [sta_name $inst]
  if {![info exists cell_arrivals($name)]} {
    set pins [expr {[string match ICG* [[$inst getMaster] getName]] ? {CLK GCLK} : {A Y}}]
    set cell_arrivals($name) [lmap pin $pins {clock_arrival $name/$pin core_clk}]
  }
  return $cell_arrivals($name)
}

# Return the cells from the clock port to a register clock pin
proc clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cells [linsert $cells 0 $driver]
    if {[llength $cells] > 40} {
      stop "the clock path of [sta_name [$iterm getInst]] has no end"
    }
    set net [[clock_input $driver] getNet]
  }
  if {[$net getName] ne "core_clk"} {
    stop "the clock path of [sta_name [$iterm getInst]] starts at [$net getName], not at core_clk"
  }
  return $cells
}

# Name the stages
set stages {root ungated unit tree enable padding leaf}
set stage_titles {
  root    "pin to root buffer"
  ungated "root to unit gate copy"
  unit    "unit gate copy"
  tree    "tree below the copy"
  enable  "enable gate"
  padding "padding"
  leaf    "leaf stages to register"
}
puts "$check_name: stages on each register clock path, recognised as follows"
puts "$check_name:   pin to root buffer: the BUFx4 port driver of constraints/func.sdc, the port wire and the cell on the core_clk net"
puts "$check_name:   root to unit gate copy: clkbuf_* and load_slew* buffers between the root and the first clock gate"
puts "$check_name:   unit gate copy: the first clock gate on the path (u_*_gate.u_icg, its copies _g<tile> and _t<tile>)"
puts "$check_name:   tree below the copy: clkbuf_* buffers between the first and the innermost clock gate"
puts "$check_name:   enable gate: the innermost clock gate when it differs from the first (synthesis gates _<n>_ and copies _<n>__t<tile>)"
puts "$check_name:   a gate alone on its path counts as a unit gate copy by its name u_*_gate.u_icg*, else as an enable gate"
puts "$check_name:   padding: balance_gate_*, balance_leaf_* and port_delay_* buffers wherever they sit"
puts "$check_name:   leaf stages: clkbuf_* buffers after the innermost gate and the wire to the register pin"
puts "$check_name:   each cell counts the wire into it and its own delay, so the stages add up to the arrival"

# Find the AXI4-Lite registers, which the core_clk figures leave out
set axi_registers {}
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_registers [get_full_name $cell] 1
}

# Collect the flops as check-clock-tree does
set registers {}
foreach cell [all_registers -clock core_clk -cells] {
  set cell_name [get_full_name $cell]
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  if {[dict exists $axi_registers $cell_name]} continue
  lappend registers $cell_name
}
if {![llength $registers]} {
  stop "no flop is clocked by core_clk"
}
puts "$check_name: [llength $registers] core_clk flops, [dict size $axi_registers] axi_clk flops left out"

# Split every flop's arrival into its stages
set groups {}
set arrivals {}
foreach cell_name $registers {
  set inst [$block findInst [string map {[ {\[} ] {\]}} $cell_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $cell_name]
  }
  if {$inst eq "NULL"} {
    stop "cannot find $cell_name in the database"
  }
  set pin [$inst findITerm CLK]
  set arrival [clock_arrival $cell_name/CLK core_clk]
  lappend arrivals $arrival
  set cells [clock_path $pin]
  set gates {}
  set index 0
  foreach path_cell $cells {
    if {[cell_kind $path_cell] eq "gate"} {
      lappend gates $index
    }
    incr index
  }
  if {[llength $gates] > 2} {
    stop "$cell_name sits behind [llength $gates] clock gates"
  }
  set outer [expr {[llength $gates] ? [lindex $gates 0] : [llength $cells]}]
  set inner [expr {[llength $gates] ? [lindex $gates end] : [llength $cells]}]
  set group [expr {[llength $gates] ? [sta_name [lindex $cells $inner]] : "ungated"}]

  # Give each cell its stage by its place and its name
  foreach stage $stages {
    set delay($stage) 0.0
    set wire($stage) 0.0
    set count($stage) 0
  }
  set previous 0.0
  set index 0
  foreach path_cell $cells {
    set kind [cell_kind $path_cell]
    if {$index == 0} {
      set stage root
    } elseif {$kind eq "padding"} {
      set stage padding
    } elseif {$kind eq "gate" && $inner != $outer} {
      set stage [expr {$index == $inner ? "enable" : "unit"}]
    } elseif {$kind eq "gate"} {
      set stage [expr {[string match u_*_gate.u_icg* [$path_cell getName]] ? "unit" : "enable"}]
    } elseif {$index < $outer} {
      set stage ungated
    } elseif {$index < $inner} {
      set stage tree
    } else {
      set stage leaf
    }
    lassign [cell_arrivals $path_cell] in out
    set delay($stage) [expr {$delay($stage) + $out - $previous}]
    set wire($stage) [expr {$wire($stage) + $in - $previous}]
    incr count($stage)
    dict set group_cells $group $stage [sta_name $path_cell] 1
    set previous $out
    incr index
  }
  set delay(leaf) [expr {$delay(leaf) + $arrival - $previous}]
  set wire(leaf) [expr {$wire(leaf) + $arrival - $previous}]

  dict set register_paths $cell_name $cells
  set entry [list $arrival]
  foreach stage $stages {
    lappend entry $delay($stage) $wire($stage) $count($stage)
  }
  dict lappend groups $group $entry
  dict lappend group_registers $group [list $cell_name $arrival]
}
puts "$check_name: stages taken for every flop in [expr {[clock seconds] - $start}] s"

# Report the block as check-clock-tree measures it
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set block_mean [mean $arrivals]
puts [format "%s: core_clk at %s, %d flops, earliest %.1f mean %.1f latest %.1f ps" \
  $check_name $corner_name [llength $arrivals] $earliest $block_mean $latest]

# Average each group's stages
proc group_means {entries} {
  set sums [lrepeat [llength [lindex $entries 0]] 0.0]
  foreach entry $entries {
    set sums [lmap sum $sums value $entry {expr {$sum + $value}}]
  }
  return [lmap sum $sums {expr {$sum / [llength $entries]}}]
}
set ranked {}
dict for {group entries} $groups {
  if {$group eq "ungated"} continue
  lappend ranked [list $group [llength $entries] {*}[group_means $entries]]
}
set ranked [lsort -real -index 2 $ranked]
set group_count [llength $ranked]
if {$group_count < 3} {
  stop "found $group_count gate groups, too few to rank"
}
set ungated_flops [expr {[dict exists $groups ungated] ? [llength [dict get $groups ungated]] : 0}]
puts "$check_name: $group_count gate groups, $ungated_flops flops on the ungated tree"

# Return a group row's delay, wire share or cell count of a stage
proc stage_value {row stage field} {
  set offset [dict get {delay 0 wire 1 cells 2} $field]
  return [lindex $row [expr {3 + 3 * [lsearch $::stages $stage] + $offset}]]
}

# Write every group, earliest first
set report [file join $output_dir clock_breakdown_$corner.rpt]
set file [open $report w]
proc group_line {name entries} {
  return "$name [llength $entries] [join [lmap value [group_means $entries] {format %.2f $value}]]"
}
puts $file "group flops mean_ps [join [lmap stage $stages {list ${stage}_ps ${stage}_wire_ps ${stage}_cells}]]"
foreach row $ranked {
  puts $file [group_line [lindex $row 0] [dict get $groups [lindex $row 0]]]
}
if {[dict exists $groups ungated]} {
  puts $file [group_line ungated [dict get $groups ungated]]
}
set all_entries [concat {*}[dict values $groups]]
puts $file [group_line block $all_entries]
close $file
puts "$check_name: every group written to $report"

# Choose the latest, the median and the earliest group, and any named ones
set median_index [expr {$group_count / 2}]
set chosen [list latest [lindex $ranked end] median [lindex $ranked $median_index] earliest [lindex $ranked 0]]
if {[info exists ::env(ANALYSIS_GROUPS)]} {
  foreach group $::env(ANALYSIS_GROUPS) {
    set index [lsearch -index 0 -exact $ranked $group]
    if {$index < 0} {
      stop "no gate group $group"
    }
    dict set chosen "rank [expr {$index + 1}]" [lindex $ranked $index]
  }
}
dict set chosen block [list block [llength $all_entries] {*}[group_means $all_entries]]
puts [format "%s: groups at %s ranked by mean arrival, the median at rank %d of %d from the earliest" \
  $check_name $corner_name [expr {$median_index + 1}] $group_count]
dict for {label row} $chosen {
  puts [format "%s: %-8s %s, %d flops, mean arrival %.1f ps" $check_name $label [lindex $row 0] [lindex $row 1] [lindex $row 2]]
}

# Print the stages of the chosen groups
foreach {field title number} {delay "stage delay (ps)" %8.1f wire "wire into the cells (ps)" %8.1f cells "cells on the path" %8.2f} {
  set line [format "%s: %-26s" $check_name $title]
  dict for {label row} $chosen {
    append line [format " %12s" $label]
  }
  puts $line
  foreach stage $stages {
    set line [format "%s: %-26s" $check_name [dict get $stage_titles $stage]]
    dict for {label row} $chosen {
      append line [format " %12s" [format $number [stage_value $row $stage $field]]]
    }
    puts $line
  }
  set line [format "%s: %-26s" $check_name "sum"]
  dict for {label row} $chosen {
    append line [format " %12s" [format $number [tcl::mathop::+ {*}[lmap stage $stages {stage_value $row $stage $field}]]]]
  }
  puts $line
}

# Print the cells of each stage in the chosen groups, by master
dict for {label row} $chosen {
  set group [lindex $row 0]
  if {$group eq "block"} continue
  foreach stage $stages {
    if {![dict exists $group_cells $group $stage]} continue
    set masters {}
    set names [lsort [dict keys [dict get $group_cells $group $stage]]]
    foreach name $names {
      dict incr masters [get_property [get_cells $name] ref_name]
    }
    puts [format "%s: %s group %s, %s: %d cells (%s): %s" $check_name $label $group [dict get $stage_titles $stage] \
      [llength $names] [join [lmap {master number} $masters {list $number $master}] ", "] \
      [join [lrange $names 0 5] " "][expr {[llength $names] > 6 ? " ..." : ""}]]
  }
}

# Rank the groups once more without their padding
# The flow pads every group to the latest one at the tree stage, so the group that arrives
# latest without padding sets the insertion of the whole block.
set unpadded [lsort -real -decreasing -index 1 [lmap row $ranked {
  list [lindex $row 0] [expr {[lindex $row 2] - [stage_value $row padding delay]}] [stage_value $row padding cells] [lindex $row 2]
}]]
foreach row [lrange $unpadded 0 4] {
  puts [format "%s: without padding %s arrives at %.1f ps (%.2f padding cells, %.1f ps with them)" $check_name {*}$row]
}
# List the path to the latest register of the group that is latest without padding
set group [lindex $unpadded 0 0]
lassign [lindex [lsort -real -decreasing -index 1 [dict get $group_registers $group]] 0] register arrival
puts [format "%s: clock path of %s in group %s, %.1f ps" $check_name $register $group $arrival]
foreach path_cell [dict get $register_paths $register] {
  lassign [cell_arrivals $path_cell] in out
  puts [format "%s:   %-44s %-22s in %6.1f out %6.1f ps" $check_name [sta_name $path_cell] \
    [[$path_cell getMaster] getName] $in $out]
}

set values [lmap row $unpadded {lindex $row 1}]
puts [format "%s: group means without padding %.1f to %.1f ps, with it %.1f to %.1f ps" $check_name \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [lindex $ranked 0 2] [lindex $ranked end 2]]

puts "$check_name: done in [expr {[clock seconds] - $start}] s"
puts "$check_name: $session PASS"
