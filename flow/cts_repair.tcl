# Timing repair after the clock tree

# Move leaf buffers to their flops, then hang the SRAM clock pins on the register tree
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

# Read the constraints again with the tree built
# Port delays then count from the mean clock arrival at the port registers, which only the built tree gives.
set ::clock_tree_built 1
read_sdc $::env(PTA_SDC_FILE)
estimate_parasitics -placement

# Tap the late port registers higher up the tree, then read the constraints again for the new mean arrival
source [file join [file dirname [info script]] port_clock.tcl]
read_sdc $::env(PTA_SDC_FILE)
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
