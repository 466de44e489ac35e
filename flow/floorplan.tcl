# Die and core outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set target_utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect_ratio $::env(FLOORPLAN_ASPECT_RATIO)
set core_margin $::env(FLOORPLAN_CORE_MARGIN)
set tap_distance $::env(FLOORPLAN_TAP_DISTANCE)

# ORFS sources this file inside a procedure, so the helpers take what they need as arguments
proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc scan_twin {master} {
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    return NULL
  }
  return [[ord::get_db] findMaster SDF${edge}${drive}_${suffix}]
}

# Synchronizer stages stay plain: every flop of a reset synchronizer, whose wrapper holds a flop
# with an asynchronous reset, and PREFIX.stage1_q beside another flop of PREFIX
proc synchronizer_stages {block} {
  set flop_count [dict create]
  set reset_wrappers [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set wrapper [file rootname [$inst getName]]
    dict incr flop_count $wrapper
    if {[string match DFFAS* $master]} {
      dict set reset_wrappers $wrapper 1
    }
  }
  set stages [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set wrapper [file rootname $name]
    if {![dict exists $flop_count $wrapper]} {
      continue
    }
    if {[dict exists $reset_wrappers $wrapper] ||
        ([string match "$wrapper.stage1_q*" $name] && [dict get $flop_count $wrapper] > 1)} {
      dict set stages $name 1
    }
  }
  return $stages
}

# Sum cell and macro area, with plain flops counted as their scan twins
set stages [synchronizer_stages $block]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set swapped_flops 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  set twin [scan_twin $master]
  if {$twin != "NULL" && ![dict exists $stages [$inst getName]]} {
    set scan_growth [expr {$scan_growth + [area_um2 $twin] - [area_um2 $master]}]
    incr swapped_flops
  }
}
set scan_cell_area [expr {$cell_area + $scan_growth}]

# Estimate tap area from the rows that the outline will hold: about five endcaps a row where
# the macro columns cut it, and a tap every two tap distances in alternate rows
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [area_um2 $tap_master]

# Round the core to the grids that rows, macro pins and straps share
set width_grid 0.432
set height_grid 2.16

set core_area [expr {($scan_cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_width [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_width * $aspect_ratio}]
  set rows [expr {int($core_height / $row_height)}]
  set taps_per_row [expr {5 + $core_width / (4.0 * $tap_distance)}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
  set core_area [expr {($scan_cell_area + $tap_total + $macro_area) / $target_utilization}]
}
set core_width [expr {$width_grid * round(sqrt($core_area / $aspect_ratio) / $width_grid)}]
set core_height [expr {$height_grid * round($core_width * $aspect_ratio / $height_grid)}]

# Hold the outline where one is given
if {$::env(FLOORPLAN_CORE_SIZE) ne ""} {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
  set rows [expr {int($core_height / $row_height)}]
  set taps_per_row [expr {5 + $core_width / (4.0 * $tap_distance)}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
  puts "Floorplan: outline held at $core_width x $core_height um (FLOORPLAN_CORE_SIZE)"
}
set utilization [expr {100.0 * ($scan_cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Report the outline
puts "Floorplan: standard cells [format %.1f $cell_area] um2, $swapped_flops flops counted as scan flops (+[format %.1f $scan_growth] um2)"
puts "Floorplan: taps about [format %.1f $tap_total] um2, $macro_count macros [format %.1f $macro_area] um2"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, upright (height:width $aspect_ratio), utilization [format %.2f $utilization]% for a target of $::env(FLOORPLAN_UTILIZATION)%"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
if {$core_height <= $core_width} {
  error "Floorplan: the outline must be upright"
}
