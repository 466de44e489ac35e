# pta_slice timing constraints

# Mode
if {![info exists ::env(PTA_MODE)]} {
  error "PTA_MODE is not set: give func, shift or flow"
}
set mode $::env(PTA_MODE)
if {$mode ni {func shift flow}} {
  error "PTA_MODE is '$mode': give func, shift or flow"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 941
  set reg_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
if {$mode eq "func"} {
  # Functional mode holds both test pins low, which takes the scan multiplexers and the reset bypass out of every path.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode holds both test pins high, so that every flop shifts and both resets come from their pins.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have a typical view only, so they take twice the derate of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# MAC stream
set rx_inputs [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tuser rx_tvalid}]
set_input_delay {*}$core_outside -max 376 $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max 423 [get_ports rx_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_tready]

# Time unit
set_input_delay {*}$core_outside -max 612 [get_ports {ptp_time[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ptp_time[*]}]
set_output_delay {*}$core_outside -max 612 [get_ports {ptp_alarm[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ptp_alarm[*]}]

# Event stream
set_input_delay {*}$core_outside -max 471 [get_ports evt_tready]
set_input_delay {*}$core_outside -min 0 [get_ports evt_tready]
set_output_delay {*}$core_outside -max 471 [get_ports {evt_tdata[*] evt_tvalid}]
set_output_delay {*}$core_outside -min 0 [get_ports {evt_tdata[*] evt_tvalid}]

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 2000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# Scan ports
# The tester changes the scan inputs between 10% and 30% of the core_clk period after the clock edge, and strobes
# the outputs 30% of the period before the next edge. In the 10 ns shift cycle that leaves 4 ns for the wires
# between the south edge and the chain ends, and the 1 ns after the edge covers the skew between the mean arrival
# and the first flop of a chain. The same figures apply at the functional periods, where they only keep the scan
# wires short. Chain 15 holds the reg_clk flops, so its ports count from reg_clk.
set scan_early [expr {0.10 * $core_period}]
set scan_late [expr {0.30 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_late $core_scan_inputs
set_input_delay {*}$core_outside -min $scan_early $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_late $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max $scan_late [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min $scan_early [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $scan_late [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# Assertion must reach the reset synchronizers and the gated outputs within two periods of the clock that the
# reset serves, counted from the pin, which keeps the reset trees to a few buffer levels. Release is retimed by
# the synchronizers, so the hold and removal checks from the pins are dropped.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports core_rst_n]
# csr_ack is a reg_clk port that the core reset gates as well, so the assertion has one reg_clk period to reach it,
# less the port's output delay, like any reg_clk output.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports csr_ack]
# See above: core_rst_n release is retimed by its synchronizers.
set_false_path -hold -from [get_ports core_rst_n]
# Bounded to two reg_clk periods, as core_rst_n is to two core_clk periods.
set_max_delay 8000 -ignore_clock_latency -from [get_ports reg_rst_n]
# See above: reg_rst_n release is retimed by its synchronizers.
set_false_path -hold -from [get_ports reg_rst_n]

# Static test pin in the flow
if {$mode eq "flow"} {
  # scan_mode changes only between tests and is held by case analysis at sign-off. In the flow it is bounded by
  # the shift period, so that its paths into the reset bypass do not set repair targets at the core period.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_mode]
  # See above: scan_mode is static, so it has no hold check.
  set_false_path -hold -from [get_ports scan_mode]
  # scan_en changes only around shift cycles, whose 10 ns period less the tester's 30% input delay bounds its
  # paths. Its hold checks stay, so that the shift paths still get hold repair.
  set_max_delay 7000 -from [get_ports scan_en]
}

# Register port crossing
# Request fields are held in reg_clk flops until the synchronized request has been seen in core_clk. They are
# captured at least one full core_clk period after the request's first synchronizer stage, so that period bounds
# them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Response data is held the same way under the synchronized response, so one reg_clk period bounds it.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The two clocks are asynchronous, so a hold check between them has no meaning. The bounds above remain.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# See above: no hold check from core_clk to reg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
