# Scan chain stitching by placement

set block [ord::get_db_block]
set chain_count 16
set chain_limit 1000
set reg_chain 15

# Group clock branches within windows of 25 um along a chain
# On the first full placement this left 12% of neighbours on different branches, against 61% without
# grouping, for 66% more scan wire (3.0 um a link on average).
set ::scan_window [expr {25 * [$block getDbUnitsPerMicron]}]

# Trace a net back to its driver, through buffers, inverters and clock gates
proc net_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      return [list macro $inst]
    } elseif {[[$inst getMaster] isSequential]} {
      return [list flop $inst]
    } else {
      return [list logic $inst]
    }
  }
  return [list none ""]
}

# Collect the scan flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "scan_stitch: [$inst getName] ($master) is clocked on the falling edge and needs a lockup latch"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock_net [[$inst findITerm CLK] getNet]
  set branch [$clock_net getName]
  lassign [net_source $clock_net] kind clock
  if {$kind eq "port" && $clock eq "core_clk"} {
    lappend core_flops [list $x $y $inst $branch]
  } elseif {$kind eq "port" && $clock eq "reg_clk"} {
    lappend reg_flops [list $x $y $inst $branch]
  } else {
    error "scan_stitch: [$inst getName] is clocked from $kind $clock, not from core_clk or reg_clk"
  }
}
set core_chains [expr {$chain_count - 1}]
puts "scan_stitch: [llength $core_flops] core_clk flops on $core_chains chains,\
  [llength $reg_flops] reg_clk flops on chain $reg_chain"
if {[llength $reg_flops] > $chain_limit} {
  error "scan_stitch: [llength $reg_flops] reg_clk flops do not fit one chain of $chain_limit"
}
if {[llength $core_flops] > $core_chains * $chain_limit} {
  error "scan_stitch: [llength $core_flops] core_clk flops do not fit $core_chains chains of $chain_limit"
}

# Order flops along one coordinate, keeping each clock branch together within a window
# Neighbours on a chain then mostly share a clock gate, so that fewer shift paths see the skew between gated
# branches and need hold buffers. The window keeps the extra scan wire, which loads functional outputs, short.
proc branch_order {flops index order} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [list [expr {[lindex $flop $index] / $::scan_window}] [lindex $flop 3]] $flop
  }
  set groups {}
  dict for {key group} $members {
    set sum 0
    foreach flop $group {
      incr sum [lindex $flop $index]
    }
    lappend groups [list [lindex $key 0] [expr {double($sum) / [llength $group]}] $group]
  }
  set ordered {}
  foreach group [lsort -integer $order -index 0 [lsort -real $order -index 1 $groups]] {
    lappend ordered {*}[lsort -integer $order -index $index [lindex $group 2]]
  }
  return $ordered
}

# Order a group of flops as a U through its bounding box
# The chain runs out along one half and back along the other, so that it starts and ends on the same side.
proc u_order {flops} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$height >= $width} {
    set split [lindex $xs [expr {[llength $xs] / 2}]]
    set out [branch_order [lmap flop $flops {expr {[lindex $flop 0] < $split ? $flop : [continue]}}] 1 -increasing]
    set back [branch_order [lmap flop $flops {expr {[lindex $flop 0] >= $split ? $flop : [continue]}}] 1 -decreasing]
  } else {
    set split [lindex $ys [expr {[llength $ys] / 2}]]
    set out [branch_order [lmap flop $flops {expr {[lindex $flop 1] < $split ? $flop : [continue]}}] 0 -increasing]
    set back [branch_order [lmap flop $flops {expr {[lindex $flop 1] >= $split ? $flop : [continue]}}] 0 -decreasing]
  }
  return [lmap flop [concat $out $back] {lindex $flop 2}]
}

# Cut the core flops into stripes of equal count, west to east
set chains [dict create]
set sorted [lsort -integer -index 0 $core_flops]
set total [llength $sorted]
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
  set first [expr {$stripe * $total / $core_chains}]
  set last [expr {($stripe + 1) * $total / $core_chains - 1}]
  dict set chains $stripe [u_order [lrange $sorted $first $last]]
}
dict set chains $reg_chain [u_order $reg_flops]

# Give each stripe the chain whose scan_in pin lies nearest its place along the south edge
# Pins that are not placed yet keep their index order.
set pin_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x $chain
  foreach bpin [[$block findBTerm "scan_in\[$chain\]"] getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set x [[$bpin getBBox] xMin]
    }
  }
  lappend pin_order [list $x $chain]
}
set stripe 0
set assigned [dict create]
foreach entry [lsort -integer -index 0 $pin_order] {
  dict set assigned [lindex $entry 1] [dict get $chains $stripe]
  incr stripe
}
dict set assigned $reg_chain [dict get $chains $reg_chain]

# Keep synchronizer stages off the chain ends
# A flop whose data comes from an unscanned flop is a synchronizer's later stage, so the nearest flop before it
# that is not one moves to the end of the chain rather than let it drive scan_out. Synchronizers stand side by
# side, so that flop can lie several places back.
proc synchronizer_stage {inst} {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  return [expr {$kind eq "flop" && ![string match SDF* [[$source getMaster] getName]]}]
}
dict for {chain flops} $assigned {
  if {[synchronizer_stage [lindex $flops end]]} {
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
      if {![synchronizer_stage [lindex $flops $index]]} {
        set last [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $last]]
        dict set assigned $chain $flops
        puts "scan_stitch: chain $chain ends on [$last getName], moved from [expr {[llength $flops] - 1 - $index}] places back"
        break
      }
    }
  }
  if {[synchronizer_stage [lindex $flops end]]} {
    error "scan_stitch: chain $chain would end on synchronizer stage [[lindex $flops end] getName]"
  }
}

# Connect each chain from scan_in to scan_out
# SDFH has only QN, so every flop inverts and the chain's parity follows its length.
set removed_ties 0
set report_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain flops} [lsort -stride 2 -integer -index 0 $assigned] {
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $input_net
  }
  set previous $input_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Find the pin that the tie cell drives on the way to scan_out, through any port buffer
  set output_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_term getNet]
  set sink $output_term
  while {$tie_net ne "NULL"} {
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set sink [$driver findITerm A]
    set tie_net [$sink getNet]
  }
  $sink disconnect
  $sink connect $previous

  # Remove the tie cell once nothing else reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set drivers [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set ties [lmap inst $drivers {expr {[string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    if {[llength $loads] == 0 && [llength $ties] == [llength $drivers]} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
        incr removed_ties
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set first [lindex $flops 0]
  set last [lindex $flops end]
  puts $report_file "chain $chain: [llength $flops] flops, [$first getName] to [$last getName]"
  puts "scan_stitch: chain $chain has [llength $flops] flops"
}
close $report_file
puts "scan_stitch: $removed_ties tie cells removed"

# Buffer the scan ports
# The flow buffers its ports before the chains reach them, when scan_in has no load and scan_out only a tie,
# so each scan port that meets anything but one buffer gets its own here, placed at the pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$buffered"]
  set port_net [odb::dbNet_create $block "scan_port_net_$buffered"]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "scan_stitch: $buffered scan ports buffered"

# Run the placement checks that share this hook
if {[env_var_exists_and_non_empty PTA_PLACEMENT_CHECK_TCL]} {
  source $::env(PTA_PLACEMENT_CHECK_TCL)
}
