# Homer-ACQ output port drivers

# Give each output port a driver of its own
# Synthesis drives an output port that equals another one through a buffer on that port's
# net: s_axi_rdata[18] to [30], except [22], hang on the nets of [17] and [22]. Each such
# driver is replaced by a copy of the other port's driver on the same inputs, so that no
# output port's net feeds another output port. scripts/check_output_drivers.py checks the
# netlist for it.
proc own_output_drivers {report} {
  set block [ord::get_db_block]
  set output_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict set output_nets [[$bterm getNet] getName] [$bterm getName]
    }
  }
  set lines {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver [gate_net_driver $net]
    if {$driver eq ""} continue
    # The driver's inputs, and the output port net among them
    set shared ""
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[dict exists $output_nets [[$iterm getNet] getName]]} {
        set shared [$iterm getNet]
      }
    }
    if {$shared eq ""} continue
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "output drivers: [$driver getName] drives [$bterm getName] from an output port's net and is no buffer"
    }
    set source [gate_net_driver $shared]
    if {$source eq "" || [$source findITerm CLK] ne "NULL"} {
      error "output drivers: the net [$shared getName] has no combinational driver to copy"
    }
    set copy [odb::dbInst_create $block [$source getMaster] [$driver getName]_own]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    lappend lines [format "%s: %s (%s) on %s replaced by %s (%s)" [$bterm getName] [$driver getName] \
      [[$driver getMaster] getName] [$shared getName] [$copy getName] [[$source getMaster] getName]]
    odb::dbInst_destroy $driver
  }
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts "output drivers: [llength $lines] output ports given a driver of their own"
  return [llength $lines]
}
