// ST 2110 packet-timing and essence analyzer slice

module pta_slice
  import pta_pkg::*;
#(
  parameter int PIXEL_LANES = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  input  logic [79:0]  ptp_time,
  output logic [15:0]  ptp_alarm,

  output logic [63:0]  evt_tdata,
  output logic         evt_tvalid,
  input  logic         evt_tready,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [13:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_async_rst_n;
  logic core_sync_rst_n;
  logic reg_async_rst_n;
  logic reg_sync_rst_n;

  pta_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .scan_mode  (scan_mode),
    .async_rst_n(core_async_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  pta_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .scan_mode  (scan_mode),
    .async_rst_n(reg_async_rst_n),
    .sync_rst_n (reg_sync_rst_n)
  );

  // The core reset is synchronized into reg_clk as well, so that the register front end gates csr_ack and repeats
  // a request that the reset met. It is chained from the core synchronizer, so that it releases after the core.
  logic core_reg_async_rst_n;
  logic core_reg_sync_rst_n;

  pta_reset_sync u_front_core_reset_sync (
    .clk        (reg_clk),
    .rst_in_n   (core_async_rst_n),
    .scan_mode  (scan_mode),
    .async_rst_n(core_reg_async_rst_n),
    .sync_rst_n (core_reg_sync_rst_n)
  );

  // Each reset-gated output group has a reset synchronizer of its own beside its pins, because the gating path
  // is timed against the port budget and the core synchronizer sits with the clock pins on the south edge.
  // They are chained from the core synchronizer rather than fed from the pin, because synthesis merges
  // synchronizers with equal inputs into one. Assertion still passes through at once, and release follows the
  // core's by two cycles at each link, while the gated outputs are still held low by their own logic reset.
  logic alarm_async_rst_n;
  logic event_async_rst_n;

  pta_reset_sync u_alarm_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_async_rst_n),
    .scan_mode  (scan_mode),
    .async_rst_n(alarm_async_rst_n),
    .sync_rst_n ()
  );

  pta_reset_sync u_event_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (alarm_async_rst_n),
    .scan_mode  (scan_mode),
    .async_rst_n(event_async_rst_n),
    .sync_rst_n ()
  );

  // slot grid
  logic slot_a;
  logic slot_b;
  logic slot_c;

  pta_slot_grid u_slots (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .slot_a(slot_a),
    .slot_b(slot_b),
    .slot_c(slot_c)
  );

  // ingress and time capture
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_user;
  logic [1:0]   beat_number;
  logic [79:0]  packet_stamp;
  logic         count_packets;

  pta_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .async_rst_n  (core_async_rst_n),
    .scan_en      (scan_en),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tuser     (rx_tuser),
    .rx_tvalid    (rx_tvalid),
    .rx_tready    (rx_tready),
    .ptp_time     (ptp_time),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .beat_number  (beat_number),
    .packet_stamp (packet_stamp),
    .count_packets(count_packets)
  );

  // header parser
  logic            descriptor_valid;
  descriptor_t     descriptor;
  logic            header_valid;
  payload_header_t payload_header;
  logic            status_valid;
  packet_status_t  packet_status;
  logic            count_runts;
  logic            count_not_rtp;
  logic            count_malformed;
  logic            count_oversize;
  logic            count_mac_errors;

  pta_parser u_parser (
    .clk             (core_clk),
    .rst_n           (core_sync_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_number     (beat_number),
    .packet_stamp    (packet_stamp),
    .descriptor_valid(descriptor_valid),
    .descriptor      (descriptor),
    .header_valid    (header_valid),
    .payload_header  (payload_header),
    .status_valid    (status_valid),
    .packet_status   (packet_status),
    .count_runts     (count_runts),
    .count_not_rtp   (count_not_rtp)
  );

  // register port
  logic            memory_request_valid;
  memory_request_t memory_request;
  logic            memory_done;
  logic [127:0]    memory_read_data;
  configuration_t  configuration;
  logic            count_unknown_flow;
  logic            count_no_slot;
  logic            count_late_discarded;
  logic [15:0]     hold_lost_increment;
  logic [1:0]      events_dropped_increment;
  logic            count_descriptors;
  logic            count_packets_unpacked;
  logic            count_lines_checked;
  logic            count_frames_checked;

  pta_register_port #(
    .PIXEL_LANES(PIXEL_LANES)
  ) u_registers (
    .core_clk                (core_clk),
    .core_sync_rst_n         (core_sync_rst_n),
    .reg_clk                 (reg_clk),
    .reg_async_rst_n         (reg_async_rst_n),
    .reg_sync_rst_n          (reg_sync_rst_n),
    .core_reg_async_rst_n    (core_reg_async_rst_n),
    .core_reg_sync_rst_n     (core_reg_sync_rst_n),
    .scan_en                 (scan_en),
    .csr_req                 (csr_req),
    .csr_write               (csr_write),
    .csr_addr                (csr_addr),
    .csr_wdata               (csr_wdata),
    .csr_ack                 (csr_ack),
    .csr_rdata               (csr_rdata),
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

  // memory responses of the SRAM owners
  logic         lookup_memory_done;
  logic [127:0] lookup_memory_read_data;
  logic         model_memory_done;
  logic [127:0] model_memory_read_data;
  logic         picture_memory_done;
  logic [127:0] picture_memory_read_data;

  assign memory_done      = lookup_memory_done | model_memory_done | picture_memory_done;
  assign memory_read_data = lookup_memory_read_data | model_memory_read_data | picture_memory_read_data;

  // flow lookup
  logic        lookup_valid;
  descriptor_t lookup_descriptor;
  flow_entry_t lookup_entry;

  pta_flow_lookup u_lookup (
    .clk                 (core_clk),
    .rst_n               (core_sync_rst_n),
    .scan_en             (scan_en),
    .slot_a              (slot_a),
    .slot_c              (slot_c),
    .descriptor_valid    (descriptor_valid),
    .descriptor          (descriptor),
    .lookup_valid        (lookup_valid),
    .lookup_descriptor   (lookup_descriptor),
    .lookup_entry        (lookup_entry),
    .memory_request_valid(memory_request_valid),
    .memory_request      (memory_request),
    .memory_done         (lookup_memory_done),
    .memory_read_data    (lookup_memory_read_data),
    .count_unknown_flow  (count_unknown_flow)
  );

  // buffer model
  logic            classification_valid;
  classification_t classification;
  logic            model_event_valid;
  logic [63:0]     model_event_word;
  logic            model_event_ready;

  pta_buffer_model u_model (
    .clk                 (core_clk),
    .rst_n               (core_sync_rst_n),
    .scan_en             (scan_en),
    .slot_a              (slot_a),
    .slot_b              (slot_b),
    .slot_c              (slot_c),
    .lookup_valid        (lookup_valid),
    .lookup_descriptor   (lookup_descriptor),
    .lookup_entry        (lookup_entry),
    .classification_valid(classification_valid),
    .classification      (classification),
    .memory_request_valid(memory_request_valid),
    .memory_request      (memory_request),
    .memory_done         (model_memory_done),
    .memory_read_data    (model_memory_read_data),
    .event_valid         (model_event_valid),
    .event_word          (model_event_word),
    .event_ready         (model_event_ready),
    .count_descriptors   (count_descriptors)
  );

  // realigner
  logic            word_valid;
  logic [255:0]    word_data;
  logic [5:0]      word_index;
  logic            packet_end_valid;
  packet_status_t  packet_end_status;
  payload_header_t packet_end_header;

  pta_realigner u_realign (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_number      (beat_number),
    .descriptor_valid (descriptor_valid),
    .header_valid     (header_valid),
    .payload_header   (payload_header),
    .status_valid     (status_valid),
    .packet_status    (packet_status),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .packet_end_valid (packet_end_valid),
    .packet_end_status(packet_end_status),
    .packet_end_header(packet_end_header)
  );

  // reorder buffer
  logic         release_valid;
  release_t     release_packet;
  logic         release_ready;
  logic         read_request;
  logic [2:0]   read_slot;
  logic [5:0]   read_word;
  logic         read_grant;
  logic         read_data_valid;
  logic [255:0] read_data;
  logic         unpack_done;
  logic [2:0]   unpack_done_slot;
  logic         reorder_event_valid;
  logic [63:0]  reorder_event_word;
  logic         reorder_event_ready;

  pta_reorder u_reorder (
    .clk                 (core_clk),
    .rst_n               (core_sync_rst_n),
    .scan_en             (scan_en),
    .descriptor_valid    (descriptor_valid),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_index          (word_index),
    .packet_end_valid    (packet_end_valid),
    .packet_end_status   (packet_end_status),
    .packet_end_header   (packet_end_header),
    .classification_valid(classification_valid),
    .classification      (classification),
    .release_valid       (release_valid),
    .release_packet      (release_packet),
    .release_ready       (release_ready),
    .read_request        (read_request),
    .read_slot           (read_slot),
    .read_word           (read_word),
    .read_grant          (read_grant),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data),
    .unpack_done         (unpack_done),
    .unpack_done_slot    (unpack_done_slot),
    .event_valid         (reorder_event_valid),
    .event_word          (reorder_event_word),
    .event_ready         (reorder_event_ready),
    .count_no_slot       (count_no_slot),
    .count_malformed     (count_malformed),
    .count_oversize      (count_oversize),
    .count_mac_errors    (count_mac_errors),
    .count_late_discarded(count_late_discarded),
    .hold_lost_increment (hold_lost_increment)
  );

  // unpacker, lanes and picture checks
  logic        picture_event_valid;
  logic [63:0] picture_event_word;
  logic        picture_event_ready;

  pta_picture_check #(
    .PIXEL_LANES(PIXEL_LANES)
  ) u_picture (
    .clk                   (core_clk),
    .rst_n                 (core_sync_rst_n),
    .scan_en               (scan_en),
    .slot_a                (slot_a),
    .slot_b                (slot_b),
    .slot_c                (slot_c),
    .configuration         (configuration),
    .release_valid         (release_valid),
    .release_packet        (release_packet),
    .release_ready         (release_ready),
    .read_request          (read_request),
    .read_slot             (read_slot),
    .read_word             (read_word),
    .read_grant            (read_grant),
    .read_data_valid       (read_data_valid),
    .read_data             (read_data),
    .unpack_done           (unpack_done),
    .unpack_done_slot      (unpack_done_slot),
    .memory_request_valid  (memory_request_valid),
    .memory_request        (memory_request),
    .memory_done           (picture_memory_done),
    .memory_read_data      (picture_memory_read_data),
    .event_valid           (picture_event_valid),
    .event_word            (picture_event_word),
    .event_ready           (picture_event_ready),
    .count_packets_unpacked(count_packets_unpacked),
    .count_lines_checked   (count_lines_checked),
    .count_frames_checked  (count_frames_checked)
  );

  // event queue and alarms
  pta_event_queue u_events (
    .clk                     (core_clk),
    .rst_n                   (core_sync_rst_n),
    .async_rst_n             (event_async_rst_n),
    .alarm_async_rst_n       (alarm_async_rst_n),
    .scan_en                 (scan_en),
    .configuration           (configuration),
    .model_event_valid       (model_event_valid),
    .model_event_word        (model_event_word),
    .model_event_ready       (model_event_ready),
    .reorder_event_valid     (reorder_event_valid),
    .reorder_event_word      (reorder_event_word),
    .reorder_event_ready     (reorder_event_ready),
    .picture_event_valid     (picture_event_valid),
    .picture_event_word      (picture_event_word),
    .picture_event_ready     (picture_event_ready),
    .evt_tdata               (evt_tdata),
    .evt_tvalid              (evt_tvalid),
    .evt_tready              (evt_tready),
    .ptp_alarm               (ptp_alarm),
    .events_dropped_increment(events_dropped_increment)
  );

  // Scan chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

endmodule
