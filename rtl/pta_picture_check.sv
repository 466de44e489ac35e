// Unpacker, pixel lanes and picture checks

module pta_picture_check #(
  parameter int PIXEL_LANES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     slot_a,
  input  logic                     slot_b,
  input  logic                     slot_c,
  input  pta_pkg::configuration_t  configuration,

  input  logic                     release_valid,
  input  pta_pkg::release_t        release_packet,
  output logic                     release_ready,

  output logic                     read_request,
  output logic [2:0]               read_slot,
  output logic [5:0]               read_word,
  input  logic                     read_grant,
  input  logic                     read_data_valid,
  input  logic [255:0]             read_data,
  output logic                     unpack_done,
  output logic [2:0]               unpack_done_slot,

  input  logic                     memory_request_valid,
  input  pta_pkg::memory_request_t memory_request,
  output logic                     memory_done,
  output logic [127:0]             memory_read_data,

  output logic                     event_valid,
  output logic [63:0]              event_word,
  input  logic                     event_ready,

  output logic                     count_packets_unpacked,
  output logic                     count_lines_checked,
  output logic                     count_frames_checked
);

  // Unpack released packets
  logic               state_read;
  logic [7:0]         state_read_flow;
  logic               step_valid;
  logic [44:0][7:0]   step_bytes;
  logic [4:0]         step_pixels;
  logic               step_half_group;
  logic [2:0]         step_format;
  logic [255:0]       step_crc_bytes;
  logic               step_crc_valid;
  logic [4:0]         step_crc_power;
  logic               step_crc_retreat;
  logic               step_crc_cross;
  logic [4:0]         step_crc_phase;
  logic [4:0]         step_offset;
  logic               step_packet_first;
  logic               step_packet_last;
  logic               step_chain;
  logic [7:0]         step_flow;
  logic               step_marker;
  logic               step_segment_start;
  logic               step_segment_end;
  logic               step_segment_last;
  logic [14:0]        step_line;
  logic               step_field;

  pta_unpacker #(
    .PIXEL_LANES(PIXEL_LANES)
  ) u_unpacker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slot_a                (slot_a),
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
    .count_packets_unpacked(count_packets_unpacked),
    .state_read            (state_read),
    .state_read_flow       (state_read_flow),
    .step_valid            (step_valid),
    .step_bytes            (step_bytes),
    .step_pixels           (step_pixels),
    .step_half_group       (step_half_group),
    .step_format           (step_format),
    .step_crc_bytes        (step_crc_bytes),
    .step_crc_valid        (step_crc_valid),
    .step_crc_power        (step_crc_power),
    .step_crc_retreat      (step_crc_retreat),
    .step_crc_cross        (step_crc_cross),
    .step_crc_phase        (step_crc_phase),
    .step_offset           (step_offset),
    .step_packet_first     (step_packet_first),
    .step_packet_last      (step_packet_last),
    .step_chain            (step_chain),
    .step_flow             (step_flow),
    .step_marker           (step_marker),
    .step_segment_start    (step_segment_start),
    .step_segment_end      (step_segment_end),
    .step_segment_last     (step_segment_last),
    .step_line             (step_line),
    .step_field            (step_field)
  );

  // Order the step bytes, first byte most significant
  logic [359:0] stream;

  always_comb begin
    for (int index = 0; index < 45; index++) begin
      stream[359 - 8 * index -: 8] = step_bytes[index];
    end
  end

  // Extract pixels in the lanes. A step holds at most 16 pixels of 8-bit 4:2:2, 14 of
  // 10-bit 4:2:2, 12 of 12-bit 4:2:2 and 10-bit 4:4:4, 11 of 8-bit 4:4:4
  // and 8 of 12-bit 4:4:4, so the upper lanes take fewer formats.
  logic [PIXEL_LANES-1:0][2:0][11:0] lane_component;
  logic [PIXEL_LANES-1:0][2:0]       lane_component_valid;

  for (genvar lane = 0; lane < PIXEL_LANES; lane++) begin : g_lane
    localparam logic [5:0] FORMATS = {lane < 8, lane < 12, lane < 11, lane < 12, lane < 14, 1'b1};

    logic [15:0] sample_422_8;
    logic [19:0] sample_422_10;
    logic [23:0] sample_422_12;
    logic [23:0] sample_444_8;
    logic [29:0] sample_444_10;
    logic [35:0] sample_444_12;
    logic        second_of_group;
    logic        lane_enable;

    // With an odd lane count, lane 0 takes the last pixel of a step that
    // starts at a group's second pixel, one beyond the other lanes.
    if (PIXEL_LANES % 2 == 1 && lane == 0) begin : g_shared
      assign second_of_group = step_half_group;
      assign lane_enable     = step_valid && (step_half_group ? step_pixels > 5'(PIXEL_LANES) : step_pixels != 5'd0);
      assign sample_422_8    = step_half_group ? stream[359 - 16 * PIXEL_LANES -: 16] : stream[359 -: 16];
    end else begin : g_single
      assign second_of_group = 1'b0;
      assign lane_enable     = step_valid && 5'(lane) < step_pixels;
      assign sample_422_8    = stream[359 - 32 * (lane / 2) - 16 * (lane % 2) -: 16];
    end

    if (FORMATS[1] && PIXEL_LANES < 14 && PIXEL_LANES % 2 == 1 && lane == 0) begin : g_422_10_shared
      assign sample_422_10 = step_half_group ? stream[359 - 20 * PIXEL_LANES -: 20] : stream[359 -: 20];
    end else if (FORMATS[1]) begin : g_422_10
      assign sample_422_10 = stream[359 - 40 * (lane / 2) - 20 * (lane % 2) -: 20];
    end else begin : g_no_422_10
      assign sample_422_10 = '0;
    end

    if (FORMATS[2]) begin : g_422_12
      assign sample_422_12 = stream[359 - 48 * (lane / 2) - 24 * (lane % 2) -: 24];
    end else begin : g_no_422_12
      assign sample_422_12 = '0;
    end

    if (FORMATS[3]) begin : g_444_8
      assign sample_444_8 = stream[359 - 24 * lane -: 24];
    end else begin : g_no_444_8
      assign sample_444_8 = '0;
    end

    if (FORMATS[4]) begin : g_444_10
      assign sample_444_10 = stream[359 - 120 * (lane / 4) - 30 * (lane % 4) -: 30];
    end else begin : g_no_444_10
      assign sample_444_10 = '0;
    end

    if (FORMATS[5]) begin : g_444_12
      assign sample_444_12 = stream[359 - 72 * (lane / 2) - 36 * (lane % 2) -: 36];
    end else begin : g_no_444_12
      assign sample_444_12 = '0;
    end

    pta_pixel_lane #(
      .SECOND_PIXEL(lane % 2 == 1),
      .FORMATS     (FORMATS)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .enable         (lane_enable),
      .second_of_group(second_of_group),
      .format         (step_format),
      .sample_422_8   (sample_422_8),
      .sample_422_10  (sample_422_10),
      .sample_422_12  (sample_422_12),
      .sample_444_8   (sample_444_8),
      .sample_444_10  (sample_444_10),
      .sample_444_12  (sample_444_12),
      .component      (lane_component[lane]),
      .component_valid(lane_component_valid[lane])
    );
  end

  // Reduce across the lanes
  logic             lane_step_valid_q;
  logic [2:0][15:0] pixel_sum;
  logic [2:0][11:0] pixel_minimum;
  logic [2:0][11:0] pixel_maximum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_step_valid_q <= 1'b0;
    end else begin
      lane_step_valid_q <= step_valid;
    end
  end

  pta_lane_reduce #(
    .LANES(PIXEL_LANES)
  ) u_reduce (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_step_valid(lane_step_valid_q),
    .component      (lane_component),
    .component_valid(lane_component_valid),
    .step_sum       (pixel_sum),
    .step_minimum   (pixel_minimum),
    .step_maximum   (pixel_maximum)
  );

  // Run the line CRC
  logic        crc_fresh;
  logic        crc_load;
  logic [31:0] crc_load_register;
  logic [31:0] crc_register;

  pta_line_crc u_crc (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chunk_valid       (step_valid),
    .chunk_crc_valid   (step_crc_valid),
    .chunk_bytes       (step_crc_bytes),
    .chunk_power       (step_crc_power),
    .chunk_retreat     (step_crc_retreat),
    .chunk_cross       (step_crc_cross),
    .chunk_phase       (step_crc_phase),
    .chunk_offset      (step_offset),
    .chunk_adjust      (step_segment_end),
    .line_fresh        (crc_fresh),
    .line_load         (crc_load),
    .line_load_register(crc_load_register),
    .line_register     (crc_register)
  );

  // Keep the picture state
  logic         state_a_chip_enable;
  logic         state_a_write_enable;
  logic [7:0]   state_a_address;
  logic [127:0] state_a_write_data;
  logic [127:0] state_a_read_data;
  logic         state_b_chip_enable;
  logic         state_b_write_enable;
  logic [7:0]   state_b_address;
  logic [127:0] state_b_write_data;
  logic [127:0] state_b_read_data;

  pta_sram_256x128 u_state_a (
    .clk         (clk),
    .chip_enable (state_a_chip_enable),
    .write_enable(state_a_write_enable),
    .address     (state_a_address),
    .write_data  (state_a_write_data),
    .read_data   (state_a_read_data)
  );

  pta_sram_256x128 u_state_b (
    .clk         (clk),
    .chip_enable (state_b_chip_enable),
    .write_enable(state_b_write_enable),
    .address     (state_b_address),
    .write_data  (state_b_write_data),
    .read_data   (state_b_read_data)
  );

  logic [127:0] load_word_a;
  logic [127:0] load_word_b;
  logic [16:0]  load_ahead;
  logic         writeback_valid;
  logic [7:0]   writeback_flow;
  logic [127:0] writeback_word_a;
  logic [127:0] writeback_word_b;

  pta_picture_state u_state (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_b              (slot_b),
    .slot_c              (slot_c),
    .state_read          (state_read),
    .state_read_flow     (state_read_flow),
    .load_word_a         (load_word_a),
    .load_word_b         (load_word_b),
    .load_ahead          (load_ahead),
    .writeback_valid     (writeback_valid),
    .writeback_flow      (writeback_flow),
    .writeback_word_a    (writeback_word_a),
    .writeback_word_b    (writeback_word_b),
    .memory_request_valid(memory_request_valid),
    .memory_request      (memory_request),
    .memory_done         (memory_done),
    .memory_read_data    (memory_read_data),
    .state_a_chip_enable (state_a_chip_enable),
    .state_a_write_enable(state_a_write_enable),
    .state_a_address     (state_a_address),
    .state_a_write_data  (state_a_write_data),
    .state_a_read_data   (state_a_read_data),
    .state_b_chip_enable (state_b_chip_enable),
    .state_b_write_enable(state_b_write_enable),
    .state_b_address     (state_b_address),
    .state_b_write_data  (state_b_write_data),
    .state_b_read_data   (state_b_read_data)
  );

  // Accumulate lines and frames
  logic        record_valid;
  logic [7:0]  record_flow;
  logic        record_range;
  logic [14:0] record_line;
  logic        record_field;
  logic [2:0]  record_below;
  logic [2:0]  record_above;
  logic        record_frame;
  logic [31:0] record_signature;
  logic [6:0]  record_lines;
  logic        record_black;
  logic        record_freeze;

  pta_picture_accumulate u_accumulate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .configuration       (configuration),
    .step_valid          (step_valid),
    .step_packet_first   (step_packet_first),
    .step_packet_last    (step_packet_last),
    .step_chain          (step_chain),
    .step_flow           (step_flow),
    .step_marker         (step_marker),
    .step_format         (step_format),
    .step_segment_start  (step_segment_start),
    .step_segment_end    (step_segment_end),
    .step_segment_last   (step_segment_last),
    .step_line           (step_line),
    .step_field          (step_field),
    .pixel_sum           (pixel_sum),
    .pixel_minimum       (pixel_minimum),
    .pixel_maximum       (pixel_maximum),
    .load_word_a         (load_word_a),
    .load_word_b         (load_word_b),
    .load_ahead          (load_ahead),
    .crc_fresh           (crc_fresh),
    .crc_load            (crc_load),
    .crc_load_register   (crc_load_register),
    .crc_register        (crc_register),
    .writeback_valid     (writeback_valid),
    .writeback_flow      (writeback_flow),
    .writeback_word_a    (writeback_word_a),
    .writeback_word_b    (writeback_word_b),
    .record_valid        (record_valid),
    .record_flow         (record_flow),
    .record_range        (record_range),
    .record_line         (record_line),
    .record_field        (record_field),
    .record_below        (record_below),
    .record_above        (record_above),
    .record_frame        (record_frame),
    .record_signature    (record_signature),
    .record_lines        (record_lines),
    .record_black        (record_black),
    .record_freeze       (record_freeze),
    .count_lines_checked (count_lines_checked),
    .count_frames_checked(count_frames_checked)
  );

  // Send events
  pta_picture_events u_events (
    .clk             (clk),
    .rst_n           (rst_n),
    .record_valid    (record_valid),
    .record_flow     (record_flow),
    .record_range    (record_range),
    .record_line     (record_line),
    .record_field    (record_field),
    .record_below    (record_below),
    .record_above    (record_above),
    .record_frame    (record_frame),
    .record_signature(record_signature),
    .record_lines    (record_lines),
    .record_black    (record_black),
    .record_freeze   (record_freeze),
    .event_valid     (event_valid),
    .event_data      (event_word)
  );

endmodule
