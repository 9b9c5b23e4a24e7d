# Layout check session

source [file join [file dirname [info script]] .. flow setup.tcl]

# Stop the session with a reason, so the driver marks it failed
proc stop {message} {
  puts "$::check_name: $message"
  puts "$::check_name: $::session FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc check_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Read the cells of one corner alone
# With both corners loaded, OpenSTA gives axi_clk, which is generated at the gate output,
# the source latency of one corner and the network latency of the other.
proc read_corner {corner} {
  set name [dict get $::corner_names $corner]
  set files [corner_libraries $name $::final_vts]
  lappend files $::macro_lib
  foreach file $files {
    check_file $file
  }
  suppress_message STA 1212
  foreach file $files {
    read_liberty $file
  }
  puts "$::check_name: read [llength $files] libraries at [string toupper $corner]"
}

# Stop when a loaded net has no parasitics from the SPEF
# Unused input ports and the tree builder's dummy loads drive nothing and are skipped.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot read report_parasitic_annotation:\n$text"
  }
  set names {}
  set listed 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set listed 1
    } elseif {[string match Found* $line]} {
      set listed 0
    } elseif {$listed && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $unannotated} {
    stop "report_parasitic_annotation lists [llength $names] of $unannotated unannotated drivers"
  }

  set block [ord::get_db_block]
  set loaded {}
  foreach name $names {
    set driver [expr {[string first / $name] >= 0 ? [$block findITerm $name] : [$block findBTerm $name]}]
    if {$driver eq "NULL" || $driver eq ""} {
      stop "cannot find the unannotated driver $name"
    }
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    stop "[llength $loaded] loaded nets lack parasitics and $partial are partly annotated: [lrange $loaded 0 4]"
  }
  puts "$::check_name: parasitics on every loaded net, $unannotated unloaded drivers without"
}

# Read the database, the constraints of a mode and the parasitics
# The parasitics are a SPEF file, or the word global or placement for an estimate.
proc read_design {database mode parasitics} {
  check_file $database
  read_db $database
  puts "$::check_name: read $database"
  source [file join $::platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5

  set ::clock_tree_built 1
  read_constraints [file join $::root_dir constraints $mode.sdc]

  if {$parasitics eq "global"} {
    if {![grt::have_routes]} {
      stop "$database holds no global routes to estimate from"
    }
    estimate_parasitics -global_routing
  } elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } else {
    check_file $parasitics
    read_spef $parasitics
    check_annotation
  }
  puts "$::check_name: parasitics from $parasitics, mode $mode"
}

# Return the latest arrival of a rising clock edge at a pin, in ps.
proc clock_arrival {pin_name clock} {
  sta::worst_slack -max
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock
        && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no $clock edge arrives at $pin_name"
  }
  return [sta::time_sta_ui $latest]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
