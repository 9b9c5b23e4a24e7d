# Hold cells of a database by class
#
# Counts the cells that the hold repairs added (holdN from repair_timing -hold at the tree
# stage, eco_hold_N from the repair on the routed database) and sorts each by the chain of
# hold cells that it stands in: SRAM when the chain ends at an SRAM input, input port when it
# starts at an input port or at the port's input buffer, scan when every end is a scan input
# (SI), and data otherwise. The database alone is read; no timing is run.
#
# Usage: ANALYSIS_DATABASE=<odb> ANALYSIS_OUTPUT=<report> openroad -exit -no_init scripts/hold_buffer_classes.tcl

set name hold-buffer-classes
foreach variable {ANALYSIS_DATABASE ANALYSIS_OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "$name: $variable is not set"
    puts "$name: FAIL"
    exit 1
  }
}
if {![file readable $::env(ANALYSIS_DATABASE)]} {
  puts "$name: cannot read $::env(ANALYSIS_DATABASE)"
  puts "$name: FAIL"
  exit 1
}
read_db $::env(ANALYSIS_DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^(hold\d+|eco_hold_\d+)$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The first cell or port ahead of a chain of hold cells
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return port
        }
      }
      return none
    }
    if {![is_hold $driver]} {
      # An input buffer from buffer_ports counts as its port
      set input [$driver findITerm A]
      if {[string match input* [$driver getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach bterm [[$input getNet] getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            return port
          }
        }
      }
      return cell
    }
    set inst $driver
  }
}

# The pins at the ends of the chain below a hold cell
proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks sram
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks scan
      } else {
        lappend sinks data
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks data
    }
  }
  return $sinks
}

set counts [dict create SRAM 0 {input port} 0 scan 0 data 0]
set masters {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  dict incr masters [[$inst getMaster] getName]
  set sinks [chain_sinks $inst]
  if {![llength $sinks]} {
    puts "$name: [$inst getName] reaches no pin"
    puts "$name: FAIL"
    exit 1
  }
  if {"sram" in $sinks} {
    set class SRAM
  } elseif {[chain_source $inst] eq "port"} {
    set class {input port}
  } elseif {[lsort -unique $sinks] eq "scan"} {
    set class scan
  } else {
    set class data
  }
  dict incr counts $class
}
if {!$total} {
  puts "$name: no hold cell (holdN or eco_hold_N) in $::env(ANALYSIS_DATABASE)"
  puts "$name: FAIL"
  exit 1
}
set lines [list "database $::env(ANALYSIS_DATABASE)" "hold cells $total"]
dict for {class count} $counts {
  lappend lines [format "  %-10s %5d" $class $count]
}
lappend lines "by cell:"
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "  %-22s %5d" $master [dict get $masters $master]]
}
set file [open $::env(ANALYSIS_OUTPUT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
