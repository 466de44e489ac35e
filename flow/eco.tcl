# Metal-free ECO on the routed design

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from its session's database, and this session writes the database.
exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_grid.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Rename the nets as the extraction session did, so that the SPEF annotates every net
# In runs closure_2 to closure_4 the SPEF was written before the renames, so the renamed trunk nets had no
# parasitics in the ECO's timing, which read hold up to 28 ps worse than sign-off did.
source [file join [file dirname [info script]] eco_rename.tcl]

# Read the routed wires for both corners
# The kit has one set of extraction rules, which serves the slow and the fast corner alike, and the slack it
# gives equalled sign-off's to the tenth of a picosecond.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
puts "ECO 5_4_eco_before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# Note each cell's master, place and pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Swap a cell to the next faster threshold voltage
# The kit's RVT, LVT and SLVT cells of one function and size share their layout, so a swap needs no new
# placement or routing. The first master of each swapped cell is kept, so that a swap can be taken back.
set ::eco_first [dict create]
proc eco_faster {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::eco_blocked $name]} {
    return 0
  }
  set master [get_property $inst ref_name]
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $master]} {
      set swapped [string range $master 0 end-[string length $slower]]$faster
      if {[get_lib_cells -quiet */$swapped] ne ""} {
        if {![dict exists $::eco_first $name]} {
          dict set ::eco_first $name $master
        }
        replace_cell $inst $swapped
        return 1
      }
    }
  }
  return 0
}

# Cells that drive the pins of the worst paths, flops, hold buffers and the clock network left out
# A clock buffer on a launch path also clocks other flops, so a swap there would move their hold and setup too.
proc eco_path_cells {path_delay slack_max} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $slack_max] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isSequential] || [string match hold* [$db_inst getName]]} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL" && [[$db_pin getNet] getSigType] eq "CLOCK"} {
        continue
      }
      dict set cells [get_full_name $inst] $inst
    }
  }
  return $cells
}

# Cells named from a sign-off run of this layout go first, and the rounds below leave them as named
set ::eco_blocked [dict create]
set ::eco_named [dict create]

# Speed up the clock cells named in PTA_ECO_FASTER_CLOCK_CELLS, from the project's port skew check or from
# sign-off's hold misses at an SRAM, whose clock comes late against its launch flops
# The tree stage aims each late group of port registers at the mean on placement estimates; on the routed design
# of run closure_2 the check found the event queue's read pointer 0.7 ps over its 30 ps at SS (0.5 at TT and FF),
# on the trunk port_clock_1. Its two buffers one threshold voltage faster take it to 22.7, 22.9 and 25.2 ps on the
# same wires, and hold from the read pointer from 29.7 to 25.2 ps. A cell that is not found stops the stage.
set clock_swapped 0
foreach name $::env(PTA_ECO_FASTER_CLOCK_CELLS) {
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    error "ECO: no cell $name to speed up"
  }
  incr clock_swapped [eco_faster $inst]
  dict set ::eco_blocked [get_full_name $inst] 1
  dict set ::eco_named [get_full_name $inst] 1
}
puts [format "ECO: %d named clock cells on a faster threshold voltage, setup %.1f ps, hold %.1f ps" \
  $clock_swapped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Swap a cell to the next slower threshold voltage, keeping its first master as eco_faster does
proc eco_slower {inst} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      set swapped [string range $master 0 end-[string length $faster]]$slower
      if {[get_lib_cells -quiet */$swapped] ne ""} {
        if {![dict exists $::eco_first $name]} {
          dict set ::eco_first $name $master
        }
        replace_cell $inst $swapped
        return $master
      }
    }
  }
  return ""
}

# Slow down the cells that sign-off names on misses that the rounds below leave alone
# The rounds leave flops, clock cells and hold buffers out. With the
# grid stage's straps, sign-off found the event port registers 48.2 ps early against the port delays' reference
# register (at most 47.05 ps), and one scan path from an event port register to a model register's scan input
# 8.5 ps short of hold at SS (1.9 ps at TT): the launching flop and one hold buffer, already on the slowest
# threshold voltage. The cells named in PTA_ECO_SLOWER_CELLS go one threshold voltage slower, ahead of the setup
# rounds, which then speed up other cells of any setup path that the named swaps break; a cell that is not found
# stops the stage, and so does one with no slower threshold voltage.
set slower_swapped 0
foreach name $::env(PTA_ECO_SLOWER_CELLS) {
  set inst [get_cells -quiet $name]
  if {[llength $inst] != 1} {
    error "ECO: no single cell $name to slow down"
  }
  if {[eco_slower $inst] eq ""} {
    error "ECO: $name has no slower threshold voltage"
  }
  dict set ::eco_blocked [get_full_name $inst] 1
  dict set ::eco_named [get_full_name $inst] 1
  incr slower_swapped
}
puts [format "ECO: %d named cells on a slower threshold voltage, setup %.1f ps, hold %.1f ps" \
  $slower_swapped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Speed up the cells of failing setup paths, and take back the swaps that hold repair's margin cannot spare
# Flops and hold buffers keep their threshold voltage.
set hold_margin $::env(PTA_ECO_HOLD_MARGIN)
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  dict for {name inst} [eco_path_cells max 0] {
    incr count [eco_faster $inst]
  }
  set restored 0
  dict for {name inst} [eco_path_cells min $hold_margin] {
    if {[dict exists $::eco_first $name] && ![dict exists $::eco_named $name]} {
      replace_cell $inst [dict get $::eco_first $name]
      dict unset ::eco_first $name
      dict set ::eco_blocked $name 1
      incr restored
    }
  }
  puts [format "ECO round %d: %d cells swapped for setup, %d taken back for hold, setup %.1f ps, hold %.1f ps" \
    $round $count $restored [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$count == 0 && $restored == 0} {
    break
  }
}
puts "ECO: [expr {[dict size $::eco_first] - [dict size $::eco_named]}] cells on a faster threshold voltage for setup"

# Speed up the drivers of pins over their slew limit
set slew_file $::env(REPORTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators > $slew_file
set slew_swapped 0
set channel [open $slew_file]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    incr slew_swapped [eco_faster [$driver instance]]
  }
}
close $channel
puts "ECO: $slew_swapped drivers of slew violators swapped to a faster threshold voltage"

# Lighten the loads of nets still over their slew limit
# A driver already on the fastest threshold voltage leaves the slew to the wire and the load pins. The kit's
# threshold voltages differ a little in input capacitance, so each load takes the one that gives the net's pins
# the least slew, unless that costs setup below zero or below where it stood. Run closure_5: a BUFx24 of
# placement repair drives 89 pins over a long net, 2.3 ps over the limit at FF.
# Slews are read in the Liberty's unit, ps.
proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
report_check_types -max_slew -violators > $slew_file
set slew_nets [dict create]
set channel [open $slew_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    dict set slew_nets [get_full_name $net] $net
  }
}
close $channel
set load_swapped 0
dict for {net_name net} $slew_nets {
  set slew_before [eco_net_slew $net]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $::eco_named $name] || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
      continue
    }
    set best_master $master
    set best_slew [eco_net_slew $net]
    set setup_before [sta::worst_slack_cmd max]
    foreach other {R L SL} {
      set candidate ${base}_ASAP7_75t_$other
      if {$other eq $flavor || [get_lib_cells -quiet */$candidate] eq ""} {
        continue
      }
      replace_cell $inst $candidate
      set slew [eco_net_slew $net]
      set setup [sta::worst_slack_cmd max]
      if {$slew < $best_slew && ($setup >= 0 || $setup >= $setup_before)} {
        set best_master $candidate
        set best_slew $slew
      }
    }
    replace_cell $inst $best_master
    if {$best_master ne $master} {
      if {![dict exists $::eco_first $name]} {
        dict set ::eco_first $name $master
      }
      dict set ::eco_blocked $name 1
      dict set ::eco_named $name 1
      incr load_swapped
    }
  }
  puts [format "ECO: loads of %s on the threshold voltage of least slew, %.1f ps to %.1f ps" $net_name \
    $slew_before [eco_net_slew $net]]
}
puts "ECO: $load_swapped loads of slew violators swapped"

# Slow down the cells of failing hold paths where setup can spare it
# Hold repair at global route leaves its margin on estimated wires; where the extracted design still misses hold,
# the cells of the path (flops and hold buffers left out) go to the next slower threshold voltage, one at a
# time, and a swap that takes setup below zero, or below where it stood, is taken back.
set hold_target $::env(PTA_ECO_HOLD_TARGET)
set hold_swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  dict for {name inst} [eco_path_cells min $hold_target] {
    set setup_before [sta::worst_slack_cmd max]
    set master [eco_slower $inst]
    if {$master eq ""} {
      continue
    }
    set setup_after [sta::worst_slack_cmd max]
    if {$setup_after < 0 && $setup_after < $setup_before} {
      replace_cell $inst $master
    } else {
      incr count
    }
  }
  incr hold_swapped $count
  puts [format "ECO hold round %d: %d cells slowed, setup %.1f ps, hold %.1f ps" $round $count \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$count == 0} {
    break
  }
}
puts "ECO: $hold_swapped cells on a slower threshold voltage for hold"

# Check that nothing moved and no cell came or went
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "ECO: $name is new"
  }
  lassign [dict get $before $name] master x y
  set now [$inst getMaster]
  if {[list $x $y] ne [$inst getLocation]} {
    error "ECO: $name moved"
  }
  if {[$now getName] ne $master} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]} {
      error "ECO: $name changed from $master to [$now getName], of another size"
    }
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] cells went"
}
puts "ECO: $changed cells changed threshold voltage, none moved"

# Judge the result on the same wires
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_check_types -max_slew -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
