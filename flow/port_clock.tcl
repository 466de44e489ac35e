# Port register clock taps
#
# The requirements hold the port registers within 30 ps of their mean clock arrival. The tree builder balances the
# gated trees against the register tree only coarsely: in run closure_1 the event queue's registers behind
# evt_tready sat on far leaves of the register tree, 61 ps after the mean at the slow corner on placement
# estimates and 70 ps after it extracted, while most port registers (the ingress beat registers) sit close to it.
#
# Each port register later than the mean by more than PTA_PORT_CLOCK_WINDOW ps (slow corner, placement estimates)
# is taken off its leaf together with the other late port registers of that leaf, or with its clock gate when
# port registers are at least half of the gate's flops. The group gets a trunk of its own: a BUFx24 beside the
# driver of a net higher in the tree, and a BUFx12 at the group's centroid. The net higher up then carries one
# more input pin and no long wire, so the rest of the tree keeps its arrivals. (Buffers placed at the group
# alone, in a first version, put the long wire on the upper nets: they slowed the whole register tree, and hold
# repair at the tree stopped at -75 ps.) The nets above the leaf are tried in turn, up through the register
# tree's delay chain, each timed, until the arrival falls below the target by more than the window; the one
# nearest the target is kept. The target is the mean less PTA_PORT_CLOCK_BIAS ps: the lateness that routing
# added to the latest port register over its placement estimate in run closure_1 (61.2 to 70.1 ps at the slow
# corner), since the late registers are those at the end of long clock wires, whose vias the estimates leave
# out. Early registers are left alone, since delaying them would also delay the other flops on their leaves.
#
# The registers are found as the project's port skew check finds them (inputs other than resets, scan_en and
# scan_mode, and every output), written again here so that the check stays independent of the flow. The scan data
# ports count: the constraints time them in the functional mode too, so the first and last flop of each chain are
# port registers there, and in run closure_3 the last flop of chain 12 sat 91 ps after the mean at the slow corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(PTA_PORT_CLOCK_WINDOW)
set bias $::env(PTA_PORT_CLOCK_BIAS)
set levels $::env(PTA_PORT_CLOCK_LEVELS)
set db [ord::get_db]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]

# Port registers: clock name -> list of sta clock pins
proc pta_port_register_pins {} {
  set flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set flops [get_full_name [$pin instance]] $pin
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match *_rst_n [get_full_name $port]] && [get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set found {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $flops $name]} {
      dict set found $name [dict get $flops $name]
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $flops $name]} {
      dict set found $name [dict get $flops $name]
    }
  }
  set by_clock {}
  dict for {name pin} $found {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend by_clock [get_property [lindex $clocks 0] full_name] $pin
  }
  return $by_clock
}

# Late clock arrival of a pin in the constraints' unit (ps): the slow corner's
proc pta_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pta_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pta_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The pin that joins a flop to the buffered tree, and the flops behind it
# A flop on a buffer-driven net is its own handle. Behind a clock gate, the handle is the gate's clock pin.
proc pta_handle {flop_iterm} {
  set net [$flop_iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $flop_iterm
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [[$driver getInst] findITerm CLK]
    }
    if {![string match BUF* [$master getName]]} {
      return $flop_iterm
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Flops behind a gate's clock, through buffers
proc pta_flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match {*DF*} [$master getName]]} {
      lappend flops $iterm
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set output [[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[pta_flops_behind [$output getNet]]
      }
    }
  }
  return $flops
}

# Nets above a net through buffer drivers, nearest first
proc pta_nets_above {net count} {
  set above {}
  while {[llength $above] < $count} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend above $net
  }
  return $above
}

# Centre of a group of iterms' instances
proc pta_iterm_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Hang handles on a trunk from a net: a buffer beside the net's driver and one at the handles' centroid
# Returns the two buffers and their nets.
proc pta_tap {block trunk_master leaf_master name tap handles} {
  set core [$block getCoreArea]
  set trunk [odb::dbInst_create $block $trunk_master ${name}_trunk]
  set trunk_net [odb::dbNet_create $block ${name}_trunk]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $tap
  [$trunk findITerm Y] connect $trunk_net
  set driver [$tap getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [pta_iterm_centroid $handles] x y
  }
  $trunk setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$trunk_master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$trunk_master getHeight]))}]
  $trunk setPlacementStatus PLACED

  set leaf [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block $name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net
  foreach handle $handles {
    $handle disconnect
    $handle connect $leaf_net
  }
  lassign [pta_iterm_centroid $handles] x y
  $leaf setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$leaf_master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$leaf_master getHeight]))}]
  $leaf setPlacementStatus PLACED
  return [list $trunk $trunk_net $leaf $leaf_net]
}

# Take the handles back to their net and remove the trunk
proc pta_untap {tapped handles original} {
  lassign $tapped trunk trunk_net leaf leaf_net
  foreach handle $handles {
    $handle disconnect
    $handle connect $original
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  odb::dbInst_destroy $trunk
  odb::dbNet_destroy $trunk_net
}

set by_clock [pta_port_register_pins]
set index 0
foreach clock [lsort [dict keys $by_clock]] {
  set pins [dict get $by_clock $clock]
  set port_iterms {}
  foreach pin $pins {
    dict set port_iterms [sta::sta_to_db_pin $pin] 1
  }
  set mean [pta_mean $pins]
  set late {}
  foreach pin $pins {
    if {[pta_arrival $pin] - $mean > $window} {
      lappend late $pin
    }
  }
  puts [format "Port clock: %s, %d port registers, mean %.1f ps, %d later than the mean by over %s ps" \
    $clock [llength $pins] $mean [llength $late] $window]

  # Group the late registers by handle net
  set group_handles {}
  set group_pins {}
  foreach pin $late {
    set handle [pta_handle [sta::sta_to_db_pin $pin]]
    set net [$handle getNet]
    if {[dict exists $group_handles $net] && [lsearch -exact [dict get $group_handles $net] $handle] >= 0} {
      dict lappend group_pins $net $pin
      continue
    }
    if {[string match ICG* [[[$handle getInst] getMaster] getName]]} {
      set behind [pta_flops_behind [[[$handle getInst] findITerm GCLK] getNet]]
      set ports [llength [lmap iterm $behind {expr {[dict exists $port_iterms $iterm] ? 1 : [continue]}}]]
      if {2 * $ports < [llength $behind]} {
        puts [format "Port clock:   %s: clock gate %s clocks %d port registers of %d flops, left" \
          [get_full_name $pin] [[$handle getInst] getName] $ports [llength $behind]]
        continue
      }
    }
    dict lappend group_handles $net $handle
    dict lappend group_pins $net $pin
  }

  # For each group, try the nets above its own, from the nearest up
  dict for {net handles} $group_handles {
    set group [dict get $group_pins $net]
    set mean [pta_mean $pins]
    set target [expr {$mean - $bias}]
    set before [pta_mean $group]
    if {$before - $mean <= $window} {
      puts [format "Port clock:   %-50s %.1f ps, within the window after earlier moves" [$net getName] $before]
      continue
    }
    set name "port_clock_$index"
    set best ""
    set level 0
    foreach tap [pta_nets_above $net $levels] {
      incr level
      set tapped [pta_tap $block $trunk_master $leaf_master $name $tap $handles]
      estimate_parasitics -placement
      set arrival [pta_mean $group]
      pta_untap $tapped $handles $net
      puts [format "Port clock:   %-50s level %d (%s): %.1f ps" [$net getName] $level [$tap getName] $arrival]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $level $tap]
      }
      if {$arrival < $target - $window} {
        break
      }
    }
    if {$best eq "" || abs([lindex $best 0] - $target) >= abs($before - $target)} {
      estimate_parasitics -placement
      puts [format "Port clock: %-52s %d handles, %.1f ps, left where it is" [$net getName] [llength $handles] $before]
      continue
    }
    lassign $best best_arrival best_level best_tap
    pta_tap $block $trunk_master $leaf_master $name $best_tap $handles
    estimate_parasitics -placement
    puts [format "Port clock: %-52s %d handles on %s from %s, %d levels up: %.1f ps, was %.1f (mean %.1f, target %.1f)" \
      [$net getName] [llength $handles] $name [$best_tap getName] $best_level [pta_mean $group] $before $mean $target]
    incr index
  }

  # Figures after the moves
  set mean [pta_mean $pins]
  set early 0.0
  set latest 0.0
  foreach pin $pins {
    set offset [expr {[pta_arrival $pin] - $mean}]
    set early [expr {min($early, $offset)}]
    set latest [expr {max($latest, $offset)}]
  }
  puts [format "Port clock: %s after the moves, mean %.1f ps, from %+.1f to %+.1f ps of it" $clock $mean $early $latest]
}
global_connect
