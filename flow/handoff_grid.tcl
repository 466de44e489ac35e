# Hand-off supply grid and feed points

read_db $::env(HANDOFF_DB)
source [file join [file dirname [info script]] bump_sources.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# Collect the feed points of each bump, by the rules of flow/bump_sources.tcl
set points [bump_feed_points]

# List the bump sites: a 50 um grid from 25 um inside the die's south-west corner, VDD first in a checkerboard
set sites {}
set column 0
for {set x [expr {[$die xMin] + round(25.0 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round(50.0 * $dbu)}]} {
  set row 0
  for {set y [expr {[$die yMin] + round(25.0 * $dbu)}]} {$y < [$die yMax]} {incr y [expr {round(50.0 * $dbu)}]} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set feeds 0
    foreach point [dict get $points $net] {
      lassign $point px py
      if {abs($px * $dbu - $x) <= 10.0 * $dbu && abs($py * $dbu - $y) <= 10.0 * $dbu} {
        incr feeds
      }
    }
    lappend sites "\{\"net\": \"$net\", \"x\": [microns $x], \"y\": [microns $y], \"feed_points\": $feeds\}"
    incr row
  }
  incr column
}

# Measure the straps of each rail by layer and direction, with their most common pitch, and count the vias
set straps {}
set vias {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        if {![regexp -nocase {^via(\d)_?(\d)} $via -> lower upper]} {
          error "Hand-off: via $via of $net_name names no layer pair"
        }
        dict incr vias "$net_name M$lower-M$upper"
        continue
      }
      set width [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      set direction [expr {[$box getDX] >= [$box getDY] ? "horizontal" : "vertical"}]
      set centre [expr {$direction eq "horizontal" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      # The grid stage's M6 straps start east of the core's west edge; they are listed apart, by where they start
      set layer_name [[$box getTechLayer] getName]
      set part "core"
      if {$layer_name eq "M6" && [$box xMin] > [$core xMin] + $dbu} {
        set part "from x [microns [$box xMin]]"
      }
      dict lappend straps [list $net_name $layer_name $direction $width $part] [list $centre $length]
    }
  }
}
set strap_entries {}
dict for {key boxes} $straps {
  lassign $key net_name layer direction width part
  set centres [lsort -integer -unique [lmap box $boxes {lindex $box 0}]]
  set steps {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend steps [expr {$b - $a}]
  }
  set counts {}
  foreach step $steps {
    dict incr counts $step
  }
  set pitch 0
  set most 0
  dict for {step count} $counts {
    if {$count > $most} {
      set pitch $step
      set most $count
    }
  }
  set length [tcl::mathop::+ 0 {*}[lmap box $boxes {lindex $box 1}]]
  lappend strap_entries "\{\"net\": \"$net_name\", \"layer\": \"$layer\", \"direction\": \"$direction\",\
    \"width\": [microns $width], \"part\": \"$part\", \"tracks\": [llength $centres], \"pitch\": [microns $pitch],\
    \"length\": [microns $length]\}"
}
set via_entries [lmap {key count} $vias {
  lassign $key net_name via
  format "\{\"net\": \"%s\", \"layers\": \"%s\", \"count\": %d\}" $net_name $via $count
}]

# Count the supply pins on M9
set pins {}
foreach net_name {VDD VSS} {
  set count 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr count
      }
    }
  }
  lappend pins "\"$net_name\": $count"
}

# Write the grid as JSON
set feed_entries [lmap net_name {VDD VSS} {
  set list [lmap point [lsort -unique [dict get $points $net_name]] {format {[%.3f, %.3f]} {*}$point}]
  format {"%s": [%s]} $net_name [join $list ", "]
}]
set output [open $::env(HANDOFF_GRID) w]
puts $output "\{"
puts $output " \"die\": \[[microns [$die xMin]], [microns [$die yMin]], [microns [$die xMax]], [microns [$die yMax]]\],"
puts $output " \"core\": \[[microns [$core xMin]], [microns [$core yMin]], [microns [$core xMax]], [microns [$core yMax]]\],"
puts $output " \"bump_pitch\": 50.0, \"bump_start\": 25.0, \"feed_square\": 20.0,"
puts $output " \"supply_pins_m9\": \{[join $pins {, }]\},"
puts $output " \"bumps\": \[\n  [join $sites ",\n  "]\n \],"
puts $output " \"feed_points\": \{[join $feed_entries {, }]\},"
puts $output " \"straps\": \[\n  [join $strap_entries ",\n  "]\n \],"
puts $output " \"vias\": \[\n  [join $via_entries ",\n  "]\n \]"
puts $output "\}"
close $output
puts "Hand-off: [llength $sites] bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS\
  feed points, [llength $strap_entries] strap groups, [llength $via_entries] via groups"

# Check the output
if {![file exists $::env(HANDOFF_GRID)] || [file size $::env(HANDOFF_GRID)] == 0} {
  error "Hand-off: $::env(HANDOFF_GRID) is missing or empty"
}
