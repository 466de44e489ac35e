# What-if timing of threshold voltage swaps on a routed, extracted database, for choosing the ECO stage's named cells
#
# One corner and one mode in the session, as sign-off times them: with several corners loaded, a clock's latency
# can mix them. On the final database of run closure_4 with its SPEF this reproduced sign-off's worst hold
# (-9.87 ps at FF, -2.15 ps at SS) and setup (+0.81 ps at SS) to the hundredth of a picosecond.
#
# Environment: WHATIF_LIBS (the corner's Liberty files), WHATIF_DB, WHATIF_SPEF, PTA_MODE (func or shift),
# WHATIF_BASE (pairs of cell and master, applied first), WHATIF_CANDIDATES (pairs, each tried alone on top of the
# base and taken back). Each line gives the worst setup and hold and the endpoints below zero.

foreach name {WHATIF_LIBS WHATIF_DB WHATIF_SPEF PTA_MODE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "What-if: $name is not set"
    exit 1
  }
}
foreach name {WHATIF_BASE WHATIF_CANDIDATES} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
suppress_message STA 1212
foreach lib $::env(WHATIF_LIBS) {
  read_liberty $lib
}
read_db $::env(WHATIF_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints pta_slice.sdc]
read_spef $::env(WHATIF_SPEF)
set_propagated_clock [all_clocks]

# Worst setup and hold, and up to three endpoints of each below zero (ps)
proc whatif_worst {} {
  set text [format "setup %9.4f hold %9.4f" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  foreach {delay tag} {max S min H} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -slack_max 0.0] {
      append text [format " %s%.2f:%s" $tag [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $text
}

proc whatif_swap {name master} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    puts "What-if: no single cell $name"
    exit 1
  }
  set old [get_property $cells ref_name]
  replace_cell $cells $master
  return [list $cells $old]
}

puts "What-if: $::env(PTA_MODE) mode, [file tail $::env(WHATIF_DB)] with [file tail $::env(WHATIF_SPEF)]"
puts "WHATIF as read: [whatif_worst]"
foreach {name master} $::env(WHATIF_BASE) {
  whatif_swap $name $master
}
if {[llength $::env(WHATIF_BASE)] > 0} {
  puts "WHATIF base: [whatif_worst]"
}
foreach {name master} $::env(WHATIF_CANDIDATES) {
  lassign [whatif_swap $name $master] cell old
  puts "WHATIF $name -> $master: [whatif_worst]"
  replace_cell $cell $old
}
