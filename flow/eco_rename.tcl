# Net renames of the ECO stage
# Sourced by the extraction session, so that the SPEF carries the names, and by the ECO session, on the same
# database, where the same renames give the same names.

set block [ord::get_db_block]

# Give each port the net of its own name
# A netlist joins a net named after a port to that port, and the scan port buffers were added with the port
# moved onto a new net, so the two names are swapped. Connectivity and wires stay as they are.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set inner [$block findNet $name]
  set port_net_name [$net getName]
  if {$inner ne "NULL"} {
    $inner rename "${port_net_name}_inner"
  }
  $net rename $name
  incr renamed
}
puts "ECO: $renamed port nets renamed after their ports"

# Give each net that shares its name with a cell a name of its own
# A Verilog netlist cannot declare a cell and a net of one name, and sign-off's power and IR read the netlist:
# the tree stage named each port register trunk's buffers and nets alike (flow/port_clock.tcl).
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name "${name}_net"
  while {[$block findNet $new_name] ne "NULL"} {
    append new_name _
  }
  $net rename $new_name
  incr renamed
}
puts "ECO: $renamed nets renamed apart from the cells of their names"
