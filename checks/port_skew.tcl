# Port register clock skew

foreach name {PORT_SKEW_DB PORT_SKEW_CORNER PORT_SKEW_LIBERTY PORT_SKEW_SDC PORT_SKEW_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "check port_skew                FAIL  $name is not set"
    exit 1
  }
}
set corner $::env(PORT_SKEW_CORNER)
set limit $::env(PORT_SKEW_LIMIT)
set clocks {core_clk reg_clk}

# Report a failure and stop
proc fail {message} {
  global corner
  puts "check port_skew_$corner            FAIL  $message"
  exit 1
}

# Read the corner's libraries and the database
puts "Port skew: $corner corner, $::env(PORT_SKEW_DB)"
suppress_message STA 1212
suppress_message ORD 2056
foreach library $::env(PORT_SKEW_LIBERTY) {
  if {![file exists $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
if {![file exists $::env(PORT_SKEW_DB)]} {
  fail "$::env(PORT_SKEW_DB) is missing"
}
read_db $::env(PORT_SKEW_DB)

# Read the functional constraints with the tree built
set ::env(PTA_MODE) func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PORT_SKEW_SDC)} message]} {
  fail "the constraints do not read: $message"
}

# Annotate the wires
if {[info exists ::env(PORT_SKEW_SPEF)] && [string trim $::env(PORT_SKEW_SPEF)] ne ""} {
  if {![file exists $::env(PORT_SKEW_SPEF)]} {
    fail "$::env(PORT_SKEW_SPEF) is missing"
  }
  read_spef $::env(PORT_SKEW_SPEF)
  set parasitics "extracted, [file tail $::env(PORT_SKEW_SPEF)]"
} else {
  if {![info exists ::env(PORT_SKEW_RC_TCL)] || ![file exists $::env(PORT_SKEW_RC_TCL)]} {
    fail "no SPEF and no wire RC file to estimate with"
  }
  source $::env(PORT_SKEW_RC_TCL)
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimates"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
}
puts "Port skew: wires from $parasitics"

# Find the arrivals
report_worst_slack -max -digits 1

# Register clock pins, macros left out
# Clock gates are latches in Liberty, so edge-triggered registers are the flops alone.
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set master [[ord::get_db] findMaster [[$instance cell] name]]
  if {$master eq "NULL" || [$master isBlock]} {
    continue
  }
  dict set clock_pin_of [get_full_name $instance] $pin
}
puts "Port skew: [dict size $clock_pin_of] flops"

# Find the port registers
# Resets are asynchronous, and scan_en and scan_mode are held by case analysis in the functional mode, so none of
# them has a budget that counts from the mean arrival, and their registers are left out. The scan data ports are
# timed in the functional mode too, so the first and last flop of each chain count.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match *_rst_n [get_full_name $port]] && [get_full_name $port] ni {scan_en scan_mode}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  fail "found [llength $inputs] input and [llength $outputs] output ports"
}
set port_registers {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $name]} {
    dict set port_registers $name input
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $name]} {
    if {[dict exists $port_registers $name]} {
      dict set port_registers $name both
    } else {
      dict set port_registers $name output
    }
  }
}
puts "Port skew: [dict size $port_registers] port registers behind [llength $inputs] inputs and ahead of\
  [llength $outputs] outputs"

# Clock arrival at a register, midway between its early and late rising arrivals
# This is how the constraints measure the mean arrival that the port delays count from.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      if {![dict exists $found $clock $side]} {
        dict set found $clock $side $time
      } elseif {$side eq "min"} {
        dict set found $clock $side [expr {min($time, [dict get $found $clock $side])}]
      } else {
        dict set found $clock $side [expr {max($time, [dict get $found $clock $side])}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      dict set result $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
    }
  }
  return $result
}

set by_clock {}
set unclocked {}
dict for {name side} $port_registers {
  set times [arrivals [dict get $clock_pin_of $name]]
  if {[dict size $times] == 0} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $times {
    dict lappend by_clock $clock [list $name $side $time]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] port registers have no propagated clock arrival, for example [lindex $unclocked 0]"
}

# Judge each clock against the mean of its port registers
puts ""
puts [format "  %-8s %-6s %9s %9s %9s %9s %6s  %s" Clock Corner Registers "Mean ps" "Early ps" "Late ps" Over \
  "Worst register"]
set failures {}
foreach clock $clocks {
  if {![dict exists $by_clock $clock]} {
    lappend failures "no port registers of $clock"
    puts [format "  %-8s %-6s %9d" $clock $corner 0]
    continue
  }
  set entries [dict get $by_clock $clock]
  set times [lmap entry $entries {lindex $entry 2}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $entries {
    list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry
  }]]
  lassign [lindex $ranked 0] worst register side time
  set over 0
  foreach entry $ranked {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  puts [format "  %-8s %-6s %9d %9.1f %+9.1f %+9.1f %6d  %s (%s)" $clock $corner [llength $entries] $mean \
    [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}] $over \
    $register $side]
  dict set worst_of $clock [list $worst $register [llength $entries] $mean]
  if {$worst > $limit} {
    lappend failures [format "%s %s is %+.1f ps from the mean of %d port registers, %d over" $clock $register \
      [expr {$time - $mean}] [llength $entries] $over]
  }
}

# List the registers furthest from the mean
puts ""
foreach clock $clocks {
  if {![dict exists $by_clock $clock]} {
    continue
  }
  set mean [lindex [dict get $worst_of $clock] 3]
  set ranked [lsort -real -decreasing -index 0 [lmap entry [dict get $by_clock $clock] {
    list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry
  }]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry distance register side time
    puts [format "  %-8s %+7.1f ps  %s (%s)" $clock [expr {$time - $mean}] $register $side]
  }
}
puts ""

if {[llength $failures]} {
  puts "check port_skew_$corner            FAIL  [join $failures {; }], against at most $limit ps"
  exit 1
}
set summary [lmap clock $clocks {
  format "%s %.1f ps over %d" $clock [lindex [dict get $worst_of $clock] 0] [lindex [dict get $worst_of $clock] 2]
}]
puts "check port_skew_$corner            PASS  [join $summary {, }] port registers, against at most $limit ps"
exit 0
