// Descriptor and packet end order

module front_end_order
  import pta_pkg::*;
(
  input  logic         clk,
  input  logic         async_rst_n,
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tuser,
  input  logic         rx_tvalid,
  input  logic [79:0]  ptp_time
);

  // follow the reset synchronizer
  // The logic reset is the asynchronous one a cycle later, as the synchronizer's last flop makes it. Every flop
  // starts at zero, so the logic reset is low at the first edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= async_rst_n;
  end

  // Hold the clock gates' test enable low, as in functional mode.
  logic scan_en;

  assign scan_en = 1'b0;

  // ingress, parser and realigner
  logic            rx_tready;
  logic            beat_valid;
  logic [255:0]    beat_data;
  logic [31:0]     beat_keep;
  logic            beat_last;
  logic            beat_user;
  logic [1:0]      beat_number;
  logic [79:0]     packet_stamp;
  logic            count_packets;
  logic            descriptor_valid;
  descriptor_t     descriptor;
  logic            header_valid;
  payload_header_t payload_header;
  logic            status_valid;
  packet_status_t  packet_status;
  logic            count_runts;
  logic            count_not_rtp;
  logic            word_valid;
  logic [255:0]    word_data;
  logic [5:0]      word_index;
  logic            packet_end_valid;
  packet_status_t  packet_end_status;
  payload_header_t packet_end_header;

  pta_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .async_rst_n  (async_rst_n),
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

  pta_parser u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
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

  pta_realigner u_realign (
    .clk              (clk),
    .rst_n            (rst_n),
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

  // check the order that the reorder buffer relies on
  logic [1:0] in_flight;
  logic       order_kept;

  reorder_in_flight u_in_flight (
    .clk             (clk),
    .rst_n           (rst_n),
    .descriptor_valid(descriptor_valid),
    .packet_end_valid(packet_end_valid),
    .in_flight       (in_flight),
    .end_allowed     (),
    .start_allowed   (),
    .order_kept      (order_kept)
  );

  always_comb begin
    assert (order_kept);
  end

endmodule
