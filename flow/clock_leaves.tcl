# Leaf clock buffers beside their flops
#
# The tree builder's H-tree puts some leaf buffers of the gated trees far from the flops that they clock: where a
# gated group lies on both sides of an SRAM column, branch points fall on the macro and are moved off it, up to
# 120 um from their flops (run closure_1, accumulate stage). The leaf wire then sets the clock pin slew, which
# followed the leaf driver's distance to its furthest flop on every leaf over 60 ps at the typical corner.
#
# For each buffer that clocks flops with one of them further than PTA_CLOCK_LEAF_REACH um (Manhattan), the flops
# are grouped by proximity. The buffer moves to its largest group, and each other group gets a buffer of its own
# fed from the same net as the original, so that the depth of the tree is unchanged. Clock gates, dummy loads and
# macros stay on the original buffer. The detailed placement that follows timing repair legalizes the buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(PTA_CLOCK_LEAF_REACH) * $dbu)}]
set link [expr {round($::env(PTA_CLOCK_LEAF_LINK) * $dbu)}]

# Centre of an instance
proc pta_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root of a point in a union-find list
proc pta_root {parent i} {
  while {[lindex $parent $i] != $i} {
    set i [lindex $parent $i]
  }
  return $i
}

# Group points by single linkage within a distance
# points: list of {key x y}; returns a list of groups, each a list of keys, largest first
proc pta_link_groups {points link} {
  set count [llength $points]
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] - xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] - xj yj
      if {abs($xi - $xj) + abs($yi - $yj) <= $link} {
        set ri [pta_root $parent $i]
        set rj [pta_root $parent $j]
        if {$ri != $rj} {
          lset parent $ri $rj
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [pta_root $parent $i] [lindex $points $i]
  }
  return [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [dict values $groups]]
}

# Location for a buffer serving a group: the flop nearest the group's centroid, so that it never falls on a macro
proc pta_group_site {group} {
  set sx 0
  set sy 0
  foreach point $group {
    lassign $point - x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $group]}]
  set cy [expr {$sy / [llength $group]}]
  set best ""
  foreach point $group {
    lassign $point - x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# Place a buffer with its lower left corner so that its centre is at a site, inside the core
proc pta_place_buffer {block inst x y} {
  set master [$inst getMaster]
  set core [$block getCoreArea]
  set left [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Collect the leaf buffers first, since the loop adds buffers
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lappend leaves $inst
}

set moved 0
set added 0
set index 0
foreach driver $leaves {
  set net [[$driver findITerm Y] getNet]
  set input_net [[$driver findITerm A] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  lassign [pta_centre $driver] driver_x driver_y
  set points {}
  set furthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match {*DF*} [$master getName]]} {
      continue
    }
    lassign [pta_centre $inst] x y
    lappend points [list $iterm $x $y]
    set furthest [expr {max($furthest, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$furthest <= $reach} {
    continue
  }

  # Move the buffer to its largest group, and give each other group a buffer of its own
  set groups [pta_link_groups $points $link]
  lassign [pta_group_site [lindex $groups 0]] x y
  pta_place_buffer $block $driver $x $y
  incr moved
  set report [format "Clock leaves: %-60s %2d flops, furthest %5.1f um, %d groups" [$net getName] [llength $points] \
    [expr {$furthest / double($dbu)}] [llength $groups]]
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $block [$driver getMaster] "clock_leaf_buffer_$index"]
    set leaf_net [odb::dbNet_create $block "clock_leaf_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $leaf_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lassign [pta_group_site $group] x y
    pta_place_buffer $block $buffer $x $y
    incr added
    incr index
  }
  puts $report
}
global_connect
puts "Clock leaves: $moved leaf buffers moved to their flops, $added buffers added for flops apart from them"
