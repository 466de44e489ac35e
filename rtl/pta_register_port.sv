// Register port

module pta_register_port
  import pta_pkg::*;
#(
  parameter int PIXEL_LANES = 16
) (
  input  logic            core_clk,
  input  logic            core_sync_rst_n,
  input  logic            reg_clk,
  input  logic            reg_async_rst_n,
  input  logic            reg_sync_rst_n,
  input  logic            core_reg_async_rst_n,
  input  logic            core_reg_sync_rst_n,
  input  logic            scan_en,

  input  logic            csr_req,
  input  logic            csr_write,
  input  logic [13:0]     csr_addr,
  input  logic [31:0]     csr_wdata,
  output logic            csr_ack,
  output logic [31:0]     csr_rdata,

  output logic            memory_request_valid,
  output memory_request_t memory_request,
  input  logic            memory_done,
  input  logic [127:0]    memory_read_data,

  output configuration_t  configuration,

  input  logic            count_packets,
  input  logic            count_runts,
  input  logic            count_mac_errors,
  input  logic            count_not_rtp,
  input  logic            count_unknown_flow,
  input  logic            count_malformed,
  input  logic            count_oversize,
  input  logic            count_no_slot,
  input  logic            count_late_discarded,
  input  logic [15:0]     hold_lost_increment,
  input  logic [1:0]      events_dropped_increment,
  input  logic            count_descriptors,
  input  logic            count_packets_unpacked,
  input  logic            count_lines_checked,
  input  logic            count_frames_checked
);

  logic        request_level;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic        response_level;
  logic [31:0] response_data;
  logic        core_request_level;
  logic        front_response_level;
  logic        front_active;

  // register clock side
  pta_register_front u_front (
    .clk             (reg_clk),
    .rst_n           (reg_sync_rst_n),
    .async_rst_n     (reg_async_rst_n),
    .core_async_rst_n(core_reg_async_rst_n),
    .core_sync_rst_n (core_reg_sync_rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_level  (front_response_level),
    .response_data   (response_data)
  );

  // synchronize the request into the core
  pta_sync u_request_sync (
    .clk     (core_clk),
    .async_in(request_level),
    .sync_out(core_request_level)
  );

  // The front end reset is taken from its asynchronous assertion, so that the core sees it before the request falls.
  pta_sync u_front_reset_sync (
    .clk     (core_clk),
    .async_in(reg_async_rst_n),
    .sync_out(front_active)
  );

  // synchronize the response back
  pta_sync u_response_sync (
    .clk     (reg_clk),
    .async_in(response_level),
    .sync_out(front_response_level)
  );

  // core clock side
  pta_register_core #(
    .PIXEL_LANES(PIXEL_LANES)
  ) u_core (
    .clk                     (core_clk),
    .rst_n                   (core_sync_rst_n),
    .scan_en                 (scan_en),
    .front_active            (front_active),
    .request_level           (core_request_level),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .response_level          (response_level),
    .response_data           (response_data),
    .memory_request_valid    (memory_request_valid),
    .memory_request          (memory_request),
    .memory_done             (memory_done),
    .memory_read_data        (memory_read_data),
    .configuration           (configuration),
    .count_packets           (count_packets),
    .count_runts             (count_runts),
    .count_mac_errors        (count_mac_errors),
    .count_not_rtp           (count_not_rtp),
    .count_unknown_flow      (count_unknown_flow),
    .count_malformed         (count_malformed),
    .count_oversize          (count_oversize),
    .count_no_slot           (count_no_slot),
    .count_late_discarded    (count_late_discarded),
    .hold_lost_increment     (hold_lost_increment),
    .events_dropped_increment(events_dropped_increment),
    .count_descriptors       (count_descriptors),
    .count_packets_unpacked  (count_packets_unpacked),
    .count_lines_checked     (count_lines_checked),
    .count_frames_checked    (count_frames_checked)
  );

endmodule
