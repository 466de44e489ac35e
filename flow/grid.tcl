# Power straps over the eastern SRAM columns

source [file join [file dirname [info script]] columns.tcl]

# Return the boxes on a layer of a routed net, as {xmin ymin xmax ymax} in database units: wires with their
# end extensions, via pads and the router's patches
# The decoder gives a patch's offsets only through references, which Tcl cannot pass, so a patch counts as a
# square of 0.2 um around its point, above the size of a minimum-area patch on M6.
proc grid_net_boxes {net layer_name} {
  set patch 100
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set previous [$decoder getPoint]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set layer [$decoder getLayer]
      if {$previous ne {} && [$layer getName] eq $layer_name} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend boxes [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $previous x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set layer [$decoder getLayer]
      if {$previous ne {} && [$layer getName] eq $layer_name} {
        lassign $previous x y
        lappend boxes [list [expr {$x - $patch}] [expr {$y - $patch}] [expr {$x + $patch}] [expr {$y + $patch}]]
      }
    }
  }
  return $boxes
}

# Return a routed net's wire as text, for telling whether the router changed it: each opcode with its point, via or
# layer, and the non-default rule's opcode left out, since the stage lifts rules for the reroute and puts them back
# (as the project's grid wires comparison reads wires). An unrouted net gives an empty string.
set ::grid_decoder [odb::dbWireDecoder]
proc grid_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder $::grid_decoder
  $decoder begin $wire
  set parts {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $::odb::dbWireDecoder_RULE} {
      continue
    }
    set part $opcode
    if {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_JUNCTION]} {
      lappend part [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend part [$decoder getPoint_ext]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend part [[$decoder getVia] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend part [[$decoder getTechVia] getName]
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE \
                      $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]} {
      lappend part [[$decoder getLayer] getName]
    }
    lappend parts $part
  }
  return [join $parts ";"]
}

# Return the block via that pdngen placed where a strap of the lower layer crosses one of the upper layer,
# for the given crossing size in database units
proc grid_crossing_via {net lower upper width height} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set bounds [$via getBBox]
      if {[[$via getBottomLayer] getName] eq $lower && [[$via getTopLayer] getName] eq $upper &&
          [$bounds getDX] == $width && [$bounds getDY] == $height} {
        return $via
      }
    }
  }
  error "Grid: no $lower to $upper via of [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um on [$net getName]"
}

# With no pairs to add, the stage passes the filled database on unchanged
source $::env(SCRIPTS_DIR)/load.tcl
set added_pairs $::env(PTA_GRID_ADDED_PAIRS)
if {$added_pairs == 0} {
  load_design 5_3_fillcell.odb 5_route.sdc
  close [open $::env(REPORTS_DIR)/5_3_grid_rerouted.txt w]
  puts "Grid: no straps to add; 5_3_grid.odb is 5_3_fillcell.odb"
  orfs_write_db $::env(RESULTS_DIR)/5_3_grid.odb
  exit
}

# Work on the routed database before fill
# Decap fill has M1 obstructions that the flow's router never saw, and rerouting among them added 147 M1
# spacing markers in the first pass.
load_design 5_2_route.odb 5_route.sdc
set block [ord::get_db_block]

# The router runs on a thread count of its own, pinned so that the stage repeats exactly
set_thread_count $::env(PTA_GRID_THREADS)
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

# Take the region from the third SRAM column's west edge to the core grid's east end, up to the columns' top
# The power-virus drop rose eastward from the last bump column over the third column to the fourth, where
# the M8 straps carry the SRAM current sideways at the deck's densest; M6 added here carries it beside them.
set columns [sram_columns]
if {[llength $columns] != 4} {
  error "Grid: [llength $columns] SRAM columns, where the floorplan has 4"
}
set region_left [expr {round([lindex $columns 2 0] * $dbu)}]
set region_top [expr {round(max([lindex $columns 2 3], [lindex $columns 3 3]) * $dbu)}]
set region_bottom [[$block getCoreArea] yMin]
puts [format "Grid: region from x %.3f um, y %.3f to %.3f um" [expr {$region_left / double($dbu)}] \
  [expr {$region_bottom / double($dbu)}] [expr {$region_top / double($dbu)}]]

# Collect the core straps of each rail
foreach net_name {VDD VSS} {
  foreach layer_name {M5 M6 M7} {
    set straps($net_name,$layer_name) {}
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in {M5 M6 M7}} {
        lappend straps($net_name,$layer_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Place the added straps between the core M6 pairs, each rail's beside its own core strap, over the region
set strap_width 288
set core_rows {}
foreach strap $straps(VDD,M6) {
  lassign $strap x0 y0 x1 y1
  if {$y1 - $y0 == $strap_width && $x0 < $region_left} {
    lappend core_rows $y0
  }
}
set core_rows [lsort -integer $core_rows]
set pitch [expr {[lindex $core_rows 1] - [lindex $core_rows 0]}]
if {$pitch % ($added_pairs + 1) != 0} {
  error "Grid: the M6 pitch of $pitch database units does not divide into [expr {$added_pairs + 1}]"
}
set step [expr {$pitch / ($added_pairs + 1)}]
set bands {}
foreach net_name {VDD VSS} {
  foreach strap $straps($net_name,M6) {
    lassign $strap x0 y0 x1 y1
    if {$y1 - $y0 != $strap_width || $x0 >= $region_left} {
      continue
    }
    for {set k 1} {$k <= $added_pairs} {incr k} {
      set bottom [expr {$y0 + $k * $step}]
      set top [expr {$bottom + $strap_width}]
      if {$bottom >= $region_bottom && $top <= $region_top} {
        lappend bands [list $net_name $region_left $bottom $x1 $top]
      }
    }
  }
}
puts "Grid: [llength $bands] M6 straps to add, $added_pairs pairs between each core pair ([expr {$pitch / double($dbu)}] um)"

# Collect the signal wiring on M6 over the region, by M6 track row and by bin of PTA_GRID_LOAD_BIN (um) from
# the region's west edge
set spacing [expr {round($::env(PTA_GRID_SPACING) * $dbu)}]
set reach_left [expr {$region_left - $spacing}]
set reach_bottom [expr {$region_bottom - $spacing}]
set reach_top [expr {$region_top + $spacing}]
set core_right [[$block getCoreArea] xMax]
set reach_right [expr {$core_right + $spacing}]
set track_pitch [$m6 getPitch]
set bin_width [expr {round($::env(PTA_GRID_LOAD_BIN) * $dbu)}]
set bin_count [expr {int(ceil(($core_right - $region_left) / double($bin_width)))}]
set region_boxes [dict create]
set clock_boxes {}
set examined 0
array set load {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr examined
  set near {}
  foreach box [grid_net_boxes $net M6] {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 < $reach_left || $bx0 > $reach_right || $by1 < $reach_bottom - $pitch || $by0 > $reach_top + $pitch} {
      continue
    }
    lappend near $box
    set row [expr {(($by0 + $by1) / 2) / $track_pitch}]
    for {set bin 0} {$bin < $bin_count} {incr bin} {
      set left [expr {$region_left + $bin * $bin_width}]
      set overlap [expr {min($bx1, $left + $bin_width) - max($bx0, $left)}]
      if {$overlap > 0} {
        if {![info exists load($row,$bin)]} {
          set load($row,$bin) 0
        }
        incr load($row,$bin) $overlap
      }
    }
  }
  if {[llength $near] > 0} {
    dict set region_boxes $net $near
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_boxes {*}$near
    }
  }
}

# Keep an added strap only where the M6 tracks left free beside it can carry the signal wiring already there
# Over the SRAMs, whose obstructions fill M1 to M4, M6 is the only horizontal signal layer, and where the
# routed design had placed about 35 wires in a core pitch of 84 tracks (over lookup way 1, the third column's
# top SRAM), the 36 tracks that three added pairs leave could not take them: the router's markers stood at
# 115 from its fifth pass to its ninth, all at x = 117 to 135 um, y = 180 to 200 um. For each added strap and
# each bin, the wires whose middle lies within half a core pitch of the strap's axis are counted in track
# lengths (their length in the bin over the bin's width); the strap stays in the bin when that count is at most
# PTA_GRID_LOAD_LIMIT of the tracks in the same window that no strap, the core's or an added one, blocks
# (a track is blocked within a strap's half width, the track's half width and the layer's spacing).
set track_half [expr {[$m6 getWidth] / 2}]
set layer_spacing [$m6 getSpacing]
set all_m6 {}
foreach net_name {VDD VSS} {
  foreach strap $straps($net_name,M6) {
    lassign $strap x0 y0 x1 y1
    if {$y1 - $y0 == $strap_width && $x0 < $region_left} {
      lappend all_m6 [list $y0 $y1]
    }
  }
}
foreach band $bands {
  lappend all_m6 [list [lindex $band 2] [lindex $band 4]]
}
set limit $::env(PTA_GRID_LOAD_LIMIT)
set segments {}
set kept_bins 0
set dropped_bins 0
set clock_bins 0
foreach band $bands {
  lassign $band net_name x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set first_row [expr {int(ceil(($middle - $pitch / 2.0) / $track_pitch))}]
  set last_row [expr {int(floor(($middle + $pitch / 2.0 - 1) / $track_pitch))}]
  set free 0
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set track [expr {$row * $track_pitch}]
    set blocked 0
    foreach pair $all_m6 {
      lassign $pair s0 s1
      if {$track + $track_half + $layer_spacing > $s0 && $track - $track_half - $layer_spacing < $s1} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  # Leave the clock tree's wires as they are: a bin where a clock net's M6 shape comes within the spacing of
  # the strap is left out. In a run that rerouted 9 clock nets in the straps' way, three of them on the
  # port registers' tree, sign-off's port register spread rose from 47.0 to 48.2 ps (at most 47.05) and
  # one scan path from a port register missed hold by 8.5 ps at SS.
  array unset clocked
  foreach box $clock_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 + $spacing > $y0 && $by0 - $spacing < $y1 && $bx1 + $spacing > $x0 && $bx0 - $spacing < $x1} {
      set first_bin [expr {max(0, ($bx0 - $spacing - $region_left) / $bin_width)}]
      set last_bin [expr {min($bin_count - 1, ($bx1 + $spacing - $region_left) / $bin_width)}]
      for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
        set clocked($bin) 1
      }
    }
  }
  set runs {}
  for {set bin 0} {$bin < $bin_count} {incr bin} {
    set wires 0
    for {set row $first_row} {$row <= $last_row} {incr row} {
      if {[info exists load($row,$bin)]} {
        incr wires $load($row,$bin)
      }
    }
    set left [expr {max($x0, $region_left + $bin * $bin_width)}]
    set right [expr {min($x1, $region_left + ($bin + 1) * $bin_width)}]
    if {$right <= $left} {
      continue
    }
    if {[info exists clocked($bin)]} {
      incr clock_bins
      puts [format "Grid: %s strap at y %.3f um left out at x %.1f to %.1f um: a clock net's wire" $net_name \
        [expr {$middle / double($dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
    } elseif {$wires / double($bin_width) <= $limit * $free} {
      incr kept_bins
      if {[llength $runs] > 0 && [lindex $runs end 1] == $left} {
        lset runs end 1 $right
      } else {
        lappend runs [list $left $right]
      }
    } else {
      incr dropped_bins
      puts [format "Grid: %s strap at y %.3f um left out at x %.1f to %.1f um: %.1f wires, %d free tracks" $net_name \
        [expr {$middle / double($dbu)}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
        [expr {$wires / double($bin_width)}] $free]
    }
  }
  foreach run $runs {
    lassign $run left right
    lappend segments [list $net_name $left $y0 $right $y1]
  }
}
puts "Grid: $kept_bins strap bins kept, $dropped_bins left out for the M6 load (limit $limit of the free tracks),\
  $clock_bins for clock wires"

# Keep the segments that cross a strap of their rail on M7 or M5, which joins them to the grid
set joined {}
foreach segment $segments {
  lassign $segment net_name x0 y0 x1 y1
  set crossings 0
  foreach {layer_name width} {M7 544 M5 120} {
    foreach strap $straps($net_name,$layer_name) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 - $sx0 == $width && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
        incr crossings
      }
    }
  }
  if {$crossings > 0} {
    lappend joined $segment
  }
}
puts "Grid: [llength $joined] strap segments of [llength $segments] cross their rail's M7 or M5 straps"
set bands $joined

# Find the signal nets with M6 shapes within the spacing of an added strap
set rerouted {}
dict for {net boxes} $region_boxes {
  set hit 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach band $bands {
      lassign $band band_net x0 y0 x1 y1
      if {$bx1 + $spacing > $x0 && $bx0 - $spacing < $x1 && $by1 + $spacing > $y0 && $by0 - $spacing < $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      break
    }
  }
  if {$hit} {
    lappend rerouted $net
  }
}
puts "Grid: [llength $rerouted] of $examined routed signal nets have M6 shapes in the added straps' way"
foreach net $rerouted {
  if {[$net getSigType] eq "CLOCK"} {
    error "Grid: clock net [$net getName] lies in an added strap's way"
  }
}

# Reroute the listed nets too, whose pins the router found without an access point when it reopened them
foreach net_name $::env(PTA_GRID_FREED_NETS) {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "Grid: listed net $net_name is not a routed net of the design"
  }
  if {$net ni $rerouted} {
    lappend rerouted $net
  }
}
puts "Grid: [llength $rerouted] nets to reroute, [llength $::env(PTA_GRID_FREED_NETS)] of them listed"
set listing [open $::env(REPORTS_DIR)/5_3_grid_rerouted.txt w]
foreach net $rerouted {
  puts $listing [$net getName]
}
close $listing

# Stop on a port pin in the way, which rerouting would not move
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach band $bands {
        lassign $band band_net x0 y0 x1 y1
        if {[$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1 &&
            [$box yMax] + $spacing > $y0 && [$box yMin] - $spacing < $y1} {
          error "Grid: port [$bterm getName] lies in an added strap's way"
        }
      }
    }
  }
}

# Add the straps, with vias where they cross the rail's M7 and M5 straps
set via_m7 [grid_crossing_via [$block findNet VDD] M6 M7 544 $strap_width]
set via_m5 [grid_crossing_via [$block findNet VDD] M5 M6 120 $strap_width]
set via_count 0
foreach band $bands {
  lassign $band net_name x0 y0 x1 y1
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
  set middle [expr {($y0 + $y1) / 2}]
  foreach {layer_name via width} [list M7 $via_m7 544 M5 $via_m5 120] {
    foreach strap $straps($net_name,$layer_name) {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 - $sx0 == $width && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
        odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] $middle STRIPE
        incr via_count
      }
    }
  }
}
puts "Grid: [llength $bands] straps and $via_count vias added"

# Reroute the nets in the straps' way on their global routes
foreach net $rerouted {
  odb::dbWire_destroy [$net getWire]
  set rerouted_name([$net getName]) 1
}

# Lift the clock tree's non-default rules from the nets that keep their wires, for the reroute only
# Reloaded, the root clock nets' vias at their cells' pins read as spacing markers against the M1 and M2
# rails under the rules' doubled spacing (about 390 on M1 and 680 on M2 in two runs, unchanged from the
# first pass to the second), which the flow's router did not raise and which sign-off's deck passes. The
# router kept reopening nets around them far from the straps and stopped on a pin without an access
# point. A net that is rerouted keeps its rule; every lifted rule is put back before the database is written.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![info exists rerouted_name([$net getName])]} {
    lappend lifted [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "Grid: non-default rules lifted from [llength $lifted] nets that keep their wires"

# Note the wires of the nets that keep them, so that the nets the router reopens while it clears its markers can
# be listed with the rerouted ones
set kept_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![info exists rerouted_name([$net getName])]} {
    dict set kept_wires [$net getName] [grid_wire_text $net]
  }
}
set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_grid_drc.rpt -output_maze $::env(RESULTS_DIR)/grid_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "Grid: nets are left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_3_grid_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $::env(REPORTS_DIR)/5_3_grid_drc.rpt]]]]
}
if {$violations > 0} {
  error "Grid: the router left $violations violations"
}
puts "Grid: [llength $rerouted] nets rerouted with no violation"

# List the nets that the router reopened beside the rerouted ones
set reopened {}
dict for {net_name text} $kept_wires {
  if {[grid_wire_text [$block findNet $net_name]] ne $text} {
    lappend reopened $net_name
  }
}
set listing [open $::env(REPORTS_DIR)/5_3_grid_rerouted.txt a]
foreach net_name $reopened {
  puts $listing $net_name
}
close $listing
set listing [open $::env(REPORTS_DIR)/5_3_grid_reopened.txt w]
foreach net_name $reopened {
  puts $listing $net_name
}
close $listing
puts "Grid: [llength $reopened] more nets reopened by the router, listed with the rerouted ones"
foreach pair $lifted {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
puts "Grid: non-default rules put back on [llength $lifted] nets"

# Fill as the flow's fill step does
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_grid.odb
