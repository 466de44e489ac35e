# pta_slice sign-off configuration
# The power sources are generated from the floorplan (make sources).
include = ["signoff/pta_slice.limits.toml", "signoff/pta_slice.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/pta_slice/base/1_synth.v"
odb = "build/flow/results/asap7/pta_slice/base/6_final.odb"
gds = "build/flow/results/asap7/pta_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Functional mode, scan pins held low
[[mode]]
name = "func"
sdc = ["constraints/pta_slice.sdc"]
vars = { PTA_MODE = "func" }

# Scan shift at 100 MHz, scan pins held high
[[mode]]
name = "shift"
sdc = ["constraints/pta_slice.sdc"]
vars = { PTA_MODE = "shift" }

# Scan is added after synthesis, so the functional comparison holds it off.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, with their scan inputs tied, and the chains are stitched after global placement"

# Resets and the register port crossing
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets pass through their reset synchronizers"

# The register port's front end takes its reset from the reg_clk reset synchronizer through a core_clk synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.stage2_q"]
modes = ["func"]
reason = "the register port reset is synchronized again into core_clk for the front end's request and response logic"

# The front end takes the core reset from the core_clk reset synchronizer through a reg_clk reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the core reset is synchronized again into reg_clk, where it gates csr_ack and holds the front end's handshake until the core is out of reset"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_core.response_level", "u_registers.u_front.request_level"]
reason = "four-phase request and response levels, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_front.request_write", "u_registers.u_front.request_data", "u_registers.u_front.request_address"]
to = ["u_registers.u_core.write_q", "u_registers.u_core.data_q", "u_registers.u_core.address_q"]
reason = "request fields are held in reg_clk flops until the response, and core_clk takes them when the synchronized request level starts a request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core.response_data"]
to = ["u_registers.u_front.csr_rdata"]
reason = "response data is held in core_clk flops until the next request, and reg_clk takes it when the synchronized response level arrives"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["evt_tdata[42]", "evt_tdata[43]", "evt_tdata[44]", "evt_tdata[45]", "evt_tdata[46]", "evt_tdata[47]", "evt_tdata[51]"]
reason = "every event the slice sends has bits 47 to 42 of value and bit 3 of detail at zero, because no count in value[47:32] reaches 1,024 and no detail code reaches 8"

[[allow]]
what = "unread_input"
names = ["ptp_time[40]", "ptp_time[41]", "ptp_time[42]", "ptp_time[43]", "ptp_time[44]", "ptp_time[45]", "ptp_time[46]", "ptp_time[47]", "ptp_time[48]", "ptp_time[49]", "ptp_time[50]", "ptp_time[51]", "ptp_time[52]", "ptp_time[53]", "ptp_time[54]", "ptp_time[55]", "ptp_time[56]", "ptp_time[57]", "ptp_time[58]", "ptp_time[59]", "ptp_time[60]", "ptp_time[61]", "ptp_time[62]", "ptp_time[63]", "ptp_time[64]", "ptp_time[65]", "ptp_time[66]", "ptp_time[67]", "ptp_time[68]", "ptp_time[69]", "ptp_time[70]", "ptp_time[71]", "ptp_time[72]", "ptp_time[73]", "ptp_time[74]", "ptp_time[75]", "ptp_time[76]", "ptp_time[77]", "ptp_time[78]", "ptp_time[79]"]
reason = "arrival times are kept as a 38-bit count of nanoseconds that wraps after 256 seconds, so only the low eight bits of the PTP seconds are read"

# Ports that the locked budgets leave out
# The specification drives every port with BUFx4_ASAP7_75t_R and loads it with 4 fF in both modes, and gives the
# scan ports and shift mode no budget of their own. These entries hold the SDC to that drive and load and to the
# delays that it writes: the functional budgets again in shift, and for the scan ports the tester's window of
# 10% to 30% of each period.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ptp_*"
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0941, 0.2823]
output_ns = [0.0, 0.2823]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [1.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Power-virus workload
# Power and IR are judged over the run's sustained window, not the set-up and drain around it.
[power]
workload = "test=power_virus"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Coverage exclusions
[[coverage.exclude]]
module = "pta_pixel_lane"
text = ["default: begin"]
reason = "the lanes take the format of a packet that the unpacker has issued, and the reorder buffer releases only packets of checked flows with formats 0 to 5, so formats 6 and 7 never reach the lane's case"
