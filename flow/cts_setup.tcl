# Clock tree setup

# Estimate clock wires on M5
# The platform's clock wire resistance is about two and a half times that of M5, where the tree is routed, so the
# builder would size and space its buffers for wires slower than the ones it gets.
set_wire_rc -clock -layer M5

# Characterize the tree's buffers for a 50 ps slew
# The builder otherwise sizes leaves and wires for Liberty's 320 ps, and sign-off holds clock pins to 60 ps at
# the typical corner.
configure_cts_characterization -max_slew 50

# Take the SRAM clock pins off the tree
# The builder puts macros on a tree of their own and clocks them well before the registers around them. The pins
# are hung on the register tree once it is built.
set ::pta_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  lappend ::pta_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Clock tree setup: [llength $::pta_sram_clock_pins] SRAM clock pins taken off the tree"
if {[llength $::pta_sram_clock_pins] != 10} {
  error "expected 10 SRAM clock pins, found [llength $::pta_sram_clock_pins]"
}

# Note the clock net of every clock gate
# In the tree stage of run closure_3 the builder, which clocks the gates on a tree of their own, left one gate's
# clock pin unconnected (u_picture.u_unpacker.g_buffer[1].u_entry_gate.u_icg, one of 182 on core_clk), so its 256
# flops had no clock. The nets are noted here so that the stage after the tree can hang such a gate again.
set ::pta_gate_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] has no clock net before the tree"
  }
  lappend ::pta_gate_clock_nets [list $inst [$net getName]]
}
puts "Clock tree setup: [llength $::pta_gate_clock_nets] clock gates noted"
