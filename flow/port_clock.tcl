# Port register clock taps
#
# The requirements hold the port registers within 30 ps of their mean clock arrival. The tree builder balances the
# gated trees against the register tree only coarsely: in run closure_1 the event queue's registers behind
# evt_tready sat on far leaves of the register tree, 61 ps after the mean at the slow corner on placement
# estimates and 70 ps after it extracted, while most port registers (the ingress beat registers) sit close to it.
#
# Each port register later than the mean by more than PTA_PORT_CLOCK_WINDOW ps (slow corner, placement estimates)
# is taken off its leaf together with the other late port registers of that leaf, onto a buffer of its own at
# their centroid. Its input is taken from one of the nets above the leaf: each level up to PTA_PORT_CLOCK_LEVELS
# # is tried with a BUFx12 and timed, and the one whose arrival lies nearest the mean less PTA_PORT_CLOCK_BIAS ps is
# kept. The bias is the lateness that routing added to the latest port register over its placement estimate in
# run closure_1 (61.2 to 70.1 ps at the slow corner): the late registers are those at the end of long clock wires,
# whose vias the estimates leave out. A BUFx8 or a BUFx24 in place of the BUFx12 moved the arrival by under 4 ps,
# since the wires set it. Each new branch loads the nets above it, so the moves change each other's arrivals: up
# to PTA_PORT_CLOCK_PASSES passes are made, and a buffer of an earlier pass is tapped again rather than stacked.
# A register behind a clock gate moves with its gate: the gate's clock pin is moved the same way, when port
# registers are at least half of its flops.
# Early registers are left alone, since delaying them would also delay the other flops on their leaves.
#
# The registers are found as the project's port skew check finds them (inputs other than resets and scan, and
# outputs other than scan), written again here so that the check stays independent of the flow.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(PTA_PORT_CLOCK_WINDOW)
set bias $::env(PTA_PORT_CLOCK_BIAS)
set levels $::env(PTA_PORT_CLOCK_LEVELS)
set passes $::env(PTA_PORT_CLOCK_PASSES)
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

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
    if {![string match *_rst_n [get_full_name $port]] && ![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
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

# Hang handles on a new buffer fed from a net; returns the buffer and its net
proc pta_tap {block master name tap handles} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach handle $handles {
    $handle disconnect
    $handle connect $net
  }
  lassign [pta_iterm_centroid $handles] x y
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# Take the handles back to their net and remove the buffer
proc pta_untap {tapped handles original} {
  lassign $tapped buffer net
  foreach handle $handles {
    $handle disconnect
    $handle connect $original
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Try a tap for a group: a new buffer, or the group's own buffer of an earlier pass tapped again
# Returns the group's mean arrival with the tap, and leaves the design as it was unless keep is set.
proc pta_try {block mode net handles pins tap master name keep} {
  if {$mode eq "retap"} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set old_tap [$input getNet]
    set old_master [$driver getMaster]
    $input disconnect
    $input connect $tap
    $driver swapMaster $master
    estimate_parasitics -placement
    set arrival [pta_mean $pins]
    if {!$keep} {
      $input disconnect
      $input connect $old_tap
      $driver swapMaster $old_master
    }
  } else {
    set tapped [pta_tap $block $master $name $tap $handles]
    estimate_parasitics -placement
    set arrival [pta_mean $pins]
    if {!$keep} {
      pta_untap $tapped $handles $net
    }
  }
  return $arrival
}

set by_clock [pta_port_register_pins]
set index 0
foreach clock [lsort [dict keys $by_clock]] {
  set pins [dict get $by_clock $clock]
  set port_iterms {}
  foreach pin $pins {
    dict set port_iterms [sta::sta_to_db_pin $pin] 1
  }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set mean [pta_mean $pins]
    set late {}
    foreach pin $pins {
      if {[pta_arrival $pin] - $mean > $window} {
        lappend late $pin
      }
    }
    puts [format "Port clock: %s pass %d, %d port registers, mean %.1f ps, %d later than the mean by over %s ps" \
      $clock $pass [llength $pins] $mean [llength $late] $window]
    if {[llength $late] == 0} {
      break
    }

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

    # For each group, try the levels above its net
    set moved 0
    dict for {net handles} $group_handles {
      set group [dict get $group_pins $net]
      set mean [pta_mean $pins]
      set target [expr {$mean - $bias}]
      set before [pta_mean $group]
      if {$before - $mean <= $window} {
        puts [format "Port clock:   %-50s %.1f ps, within the window after earlier moves" [$net getName] $before]
        continue
      }

      # A group that is all of an earlier pass's buffer's loads has that buffer tapped again
      set driver [$net getFirstOutput]
      set mode new
      set start $net
      if {$driver ne "NULL" && [string match port_clock_* [[$driver getInst] getName]]} {
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == [llength $handles]} {
          set mode retap
          set start [[[$driver getInst] findITerm A] getNet]
        }
      }
      set taps [pta_nets_above $start $levels]
      if {$mode eq "retap"} {
        set taps [linsert $taps 0 $start]
      }
      set name "port_clock_$index"
      set tried {}
      set level 0
      foreach tap $taps {
        incr level
        set arrival [pta_try $block $mode $net $handles $group $tap $buffer_master $name 0]
        lappend tried [list $arrival $level $tap $buffer_master]
      }
      if {[llength $tried] == 0} {
        puts [format "Port clock:   %-50s no buffer above it, left" [$net getName]]
        continue
      }
      foreach entry $tried {
        lassign $entry arrival level tap master
        puts [format "Port clock:   %-50s level %d (%s) %s: %.1f ps" [$net getName] $level [$tap getName] \
          [$master getName] $arrival]
      }
      set best ""
      foreach entry $tried {
        if {$best eq "" || abs([lindex $entry 0] - $target) < abs([lindex $best 0] - $target)} {
          set best $entry
        }
      }
      lassign $best best_arrival best_level best_tap best_master
      if {abs($best_arrival - $target) >= abs($before - $target)} {
        estimate_parasitics -placement
        puts [format "Port clock: %-52s %d handles, %.1f ps, left where it is" [$net getName] [llength $handles] $before]
        continue
      }
      set arrival [pta_try $block $mode $net $handles $group $best_tap $best_master $name 1]
      puts [format "Port clock: %-52s %d handles on %s (%s) from %s, %d levels up: %.1f ps, was %.1f (mean %.1f, target %.1f)" \
        [$net getName] [llength $handles] [expr {$mode eq "retap" ? [[$driver getInst] getName] : $name}] \
        [$best_master getName] [$best_tap getName] $best_level $arrival $before $mean $target]
      if {$mode eq "new"} {
        incr index
      }
      incr moved
    }
    if {$moved == 0} {
      break
    }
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
