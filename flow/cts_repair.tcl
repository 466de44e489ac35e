# Timing repair after the clock tree

# Hang a clock gate that the tree builder left unclocked on the leaf of the nearest gate of the same clock
set block [ord::get_db_block]
set rehung 0
foreach entry $::pta_gate_clock_nets {
  lassign $entry gate net_name
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  lassign [$gate getLocation] x y
  set nearest ""
  set best 0
  foreach other $::pta_gate_clock_nets {
    lassign $other sibling sibling_net
    set sibling_pin [$sibling findITerm CLK]
    if {$sibling_net ne $net_name || [$sibling_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $sibling_pin
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "clock gate [$gate getName] lost its clock in the tree and no gate of $net_name is left to share a leaf with"
  }
  $pin connect [$nearest getNet]
  puts [format "Clock gates: %s hung on %s, the leaf of %s, %.1f um away" [$gate getName] [[$nearest getNet] getName] \
    [[$nearest getInst] getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr rehung
}
puts "Clock gates: $rehung of [llength $::pta_gate_clock_nets] hung again after the tree"

# Move leaf buffers to their flops, then hang the SRAM clock pins on the register tree
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

# Read the constraints again with the tree built
# Port delays then count from the mean clock arrival at the port registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(PTA_SDC_FILE)
estimate_parasitics -placement

# Tap the late port registers higher up the tree, then read the constraints again for the new mean arrival
source [file join [file dirname [info script]] port_clock.tcl]
read_sdc $::env(PTA_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Stop on a clock gate without a clock
foreach entry $::pta_gate_clock_nets {
  set gate [lindex $entry 0]
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$gate getName] has no clock after the tree stage"
  }
}
