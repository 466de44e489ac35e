// Payload unpacker

module pta_unpacker
  import pta_pkg::*;
#(
  parameter int PIXEL_LANES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_a,

  input  logic               release_valid,
  input  release_t           release_packet,
  output logic               release_ready,

  output logic               read_request,
  output logic [2:0]         read_slot,
  output logic [5:0]         read_word,
  input  logic               read_grant,
  input  logic               read_data_valid,
  input  logic [255:0]       read_data,
  output logic               unpack_done,
  output logic [2:0]         unpack_done_slot,
  output logic               count_packets_unpacked,

  output logic               state_read,
  output logic [7:0]         state_read_flow,

  output logic               step_valid,
  output logic [44:0][7:0]   step_bytes,
  output logic [4:0]         step_pixels,
  output logic               step_half_group,
  output logic [2:0]         step_format,
  output logic [255:0]       step_crc_bytes,
  output logic               step_crc_valid,
  output logic [4:0]         step_crc_power,
  output logic               step_crc_retreat,
  output logic               step_crc_cross,
  output logic [4:0]         step_crc_phase,
  output logic [4:0]         step_offset,
  output logic               step_packet_first,
  output logic               step_packet_last,
  output logic               step_chain,
  output logic [7:0]         step_flow,
  output logic               step_marker,
  output logic               step_segment_start,
  output logic               step_segment_end,
  output logic               step_segment_last,
  output logic [14:0]        step_line,
  output logic               step_field
);

  // A step ends before the last group of its word only where a word can
  // hold more pixels than there are lanes (16 pixels of 8-bit 4:2:2). The
  // bytes left over wait in the carry register for the next step. They lie
  // in the last word popped, at most 31 bytes, because a step that pops a
  // word also takes every byte carried before it. Otherwise only a part
  // group is carried, at most 14 bytes.
  localparam bit SPLIT_WORDS = PIXEL_LANES < 16;
  localparam int CARRY_BYTES = SPLIT_WORDS ? 31 : 14;

  // With an odd lane count a step that the lanes end early also takes the
  // first pixel of the next group, and the step after it starts at that
  // group's second pixel. Only two-pixel groups end a step early at 13 and
  // 15 lanes.
  localparam bit ODD_LANES = PIXEL_LANES % 2 == 1;

  typedef struct packed {
    logic [2:0]       slot;
    logic [7:0]       flow;
    logic [2:0]       format;
    logic             marker;
    logic [1:0]       last_segment;
    logic [2:0][14:0] line;
    logic [2:0]       field;
    logic [2:0][11:0] length;
    logic             empty;
  } packet_t;

  function automatic logic [3:0] group_size(logic [2:0] format);
    case (format)
      3'd0:    return 4'd4;
      3'd1:    return 4'd5;
      3'd2:    return 4'd6;
      3'd3:    return 4'd3;
      3'd4:    return 4'd15;
      default: return 4'd9;
    endcase
  endfunction

  function automatic logic [2:0] group_pixels(logic [2:0] format);
    case (format)
      3'd3:    return 3'd1;
      3'd4:    return 3'd4;
      default: return 3'd2;
    endcase
  endfunction

  // Count the groups that fit the lanes
  function automatic logic [3:0] lane_groups(logic [2:0] format);
    case (format)
      3'd3:    return 4'(PIXEL_LANES);
      3'd4:    return 4'(PIXEL_LANES / 4);
      default: return 4'(PIXEL_LANES / 2);
    endcase
  endfunction

  // Bytes from which a word holds more groups than there are lanes
  function automatic logic [6:0] split_bytes(logic [2:0] format);
    return 7'(lane_groups(format) + 4'd1) * 7'(group_size(format));
  endfunction

  // Pixels and bytes of the groups that fill the lanes
  function automatic logic [4:0] lane_pixels(logic [2:0] format);
    return 5'(lane_groups(format)) * 5'(group_pixels(format));
  endfunction

  function automatic logic [6:0] lane_bytes(logic [2:0] format);
    return 7'(lane_groups(format)) * 7'(group_size(format));
  endfunction

  // Tell whether a word with a part group before it can hold more groups
  // than the lanes take
  function automatic logic lane_bound(logic [2:0] format);
    return SPLIT_WORDS && split_bytes(format) < 7'd32 + 7'(group_size(format));
  endfunction

  // Take a packet from the reorder buffer
  packet_t          incoming;
  logic [1:0]       segment_count;

  always_comb begin
    segment_count = release_packet.segments.segment_count;
    incoming.slot   = release_packet.slot;
    incoming.flow   = release_packet.flow;
    incoming.format = release_packet.format;
    incoming.marker = release_packet.marker;
    incoming.line   = release_packet.segments.segment_line;
    incoming.field  = release_packet.segments.segment_field;
    case (segment_count)
      2'd3:    incoming.last_segment = 2'd2;
      2'd2:    incoming.last_segment = 2'd1;
      default: incoming.last_segment = 2'd0;
    endcase
    for (int segment = 0; segment < 3; segment++) begin
      if (segment <= int'(incoming.last_segment)) begin
        incoming.length[segment] = release_packet.segments.segment_length[segment][11:0];
      end else begin
        incoming.length[segment] = '0;
      end
    end
    incoming.empty = incoming.length == '0;
  end

  // Queue two packets, the stepped one first
  packet_t          packet_0_q;
  packet_t          packet_1_q;
  logic [1:0]    packet_valid_q;
  logic [1:0]    words_done_q;
  logic [1:0]    words_done_next;
  logic          accept;
  logic          retire;

  assign release_ready = !packet_valid_q[1];
  assign accept        = release_valid && !packet_valid_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_packets_unpacked <= 1'b0;
    end else begin
      count_packets_unpacked <= accept;
    end
  end

  // Read the packets' words
  logic             reader_index;
  logic             reader_busy;
  logic [2:0]       reader_slot;
  logic             reader_empty;
  logic [2:0][11:0] reader_length;
  logic [5:0]       reader_last;
  logic             reader_finish;
  logic             granted;
  logic [5:0]       reader_word_q;
  logic [2:0]       credit_q;

  always_comb begin
    reader_index  = !(packet_valid_q[0] && !words_done_q[0]);
    reader_busy   = packet_valid_q[reader_index] && !words_done_q[reader_index];
    reader_slot   = reader_index ? packet_1_q.slot : packet_0_q.slot;
    reader_empty  = reader_index ? packet_1_q.empty : packet_0_q.empty;
    reader_length = reader_index ? packet_1_q.length : packet_0_q.length;

    // Find the last word of a packet that is not empty
    reader_last   = 6'((13'(reader_length[0]) + 13'(reader_length[1]) + 13'(reader_length[2]) - 13'd1) >> 5);
  end

  assign read_request  = reader_busy && !reader_empty && credit_q != 3'd0;
  assign read_slot     = reader_slot;
  assign read_word     = reader_word_q;
  assign granted       = read_request && read_grant;
  assign reader_finish = reader_busy && (reader_empty || (granted && reader_word_q == reader_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_word_q <= '0;
    end else if (reader_finish) begin
      reader_word_q <= '0;
    end else if (granted) begin
      reader_word_q <= reader_word_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpack_done <= 1'b0;
    end else begin
      unpack_done <= reader_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_finish) begin
      unpack_done_slot <= reader_slot;
    end
  end

  // Word buffer of four entries, one credit each. An entry is given back
  // when the step decision leaves it, a cycle before its word is taken for
  // the step, which is safe because a word granted next is written three
  // cycles on. In a format whose words can hold more groups than the lanes
  // take, a step may also take the word that is being written, so that a
  // read that meets a write on its bank costs no step. Other formats wait
  // for the write, which keeps the frame-end timing of the specification.
  logic [3:0][255:0] buffer_word_q;
  logic [1:0]        write_pointer_q;
  logic [1:0]        head_pointer_q;
  logic [2:0]        buffer_count_q;
  logic              head_pop;

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
    logic         entry_clock;
    logic [255:0] word_q;

    pta_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (read_data_valid && write_pointer_q == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word_q <= read_data;
    end

    assign buffer_word_q[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      head_pointer_q  <= '0;
      buffer_count_q  <= '0;
      credit_q        <= 3'd4;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(read_data_valid);
      head_pointer_q  <= head_pointer_q + 2'(head_pop);
      buffer_count_q  <= buffer_count_q + 3'(read_data_valid) - 3'(head_pop);
      credit_q        <= credit_q - 3'(granted) + 3'(head_pop);
    end
  end

  // Packet state read in a slot A. The state is taken six cycles after a
  // packet's first step, so its read must come at least five cycles after
  // the previous packet's first step and at most four cycles after its own.
  // Flows wait here in packet order, and a count tells how many of them
  // have already made their first step. A packet read before its first
  // step holds back the next read until it starts.
  logic [3:0][7:0] read_flow_q;
  logic [1:0]      read_put_q;
  logic [1:0]      read_take_q;
  logic [2:0]      read_count_q;
  logic [1:0]      read_started_q;
  logic            read_waiting_q;
  logic            state_allowed;
  logic            first_queued;
  logic            first_issued_q;
  logic [2:0]      since_first_q;
  logic [2:0]      since_marker_q;
  logic            first_taken;

  always_comb begin
    case (read_started_q)
      2'd0:    state_allowed = !read_waiting_q && since_first_q == 3'd5;
      2'd1:    state_allowed = since_first_q >= 3'd2;
      default: state_allowed = 1'b1;
    endcase
  end

  assign state_read      = slot_a && read_count_q != 3'd0 && state_allowed;
  assign state_read_flow = read_flow_q[read_take_q];

  // A first step belongs to a queued flow unless that flow is read now
  assign first_queued = !read_waiting_q && 3'(read_started_q) < read_count_q && !(state_read && read_started_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_put_q     <= '0;
      read_take_q    <= '0;
      read_count_q   <= '0;
      read_started_q <= '0;
      read_waiting_q <= 1'b0;
    end else begin
      read_put_q     <= read_put_q + 2'(accept);
      read_take_q    <= read_take_q + 2'(state_read);
      read_count_q   <= read_count_q + 3'(accept) - 3'(state_read);
      read_started_q <= read_started_q - 2'(state_read && read_started_q != 2'd0) + 2'(first_taken && first_queued);
      if (read_waiting_q) begin
        read_waiting_q <= !first_taken;
      end else begin
        read_waiting_q <= state_read && read_started_q == 2'd0 && !first_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      read_flow_q[read_put_q] <= release_packet.flow;
    end
  end

  // Track the step position in the head packet. The segments after the
  // current one are kept as lengths and added to its end when they start.
  // The tail is the segment's bytes at the top of the word before that are
  // not yet issued.
  logic [1:0]       segment_q;
  logic             segment_started_q;
  logic [11:0]      finish_q;
  logic [1:0][11:0] later_length_q;
  logic [11:0]      finish;
  logic [6:0]       split_q;
  logic [6:0]       lane_bytes_q;
  logic             lane_bound_q;
  logic [4:0]       low_q;
  logic [4:0]       tail_q;
  logic [3:0]       part_q;
  logic             word_checked_q;
  logic [4:0]       phase_q;
  logic             half_q;
  logic [6:0]       split_threshold;
  logic [6:0]       split_advance;

  // Remember the last two packets stepped
  logic        previous_valid_q;
  logic [7:0]  previous_flow_q;
  logic [14:0] previous_line_q;
  logic        previous_field_q;
  logic        previous_marker_q;
  logic [4:0]  previous_phase_q;
  logic [2:0]  since_previous_q;
  logic        older_valid_q;
  logic [7:0]  older_flow_q;
  logic [2:0]  since_older_q;

  // Part group and pixels of the whole groups in a byte count, as tables,
  // so that synthesis keeps no divider and shares none behind a select
  function automatic logic [63:0][3:0] part_table(int size);
    logic [63:0][3:0] table_value;
    for (int bytes = 0; bytes < 64; bytes++) begin
      table_value[bytes] = 4'(bytes % size);
    end
    return table_value;
  endfunction

  function automatic logic [63:0][4:0] pixel_table(int size, int pixels);
    logic [63:0][4:0] table_value;
    for (int bytes = 0; bytes < 64; bytes++) begin
      table_value[bytes] = 5'((bytes / size) * pixels);
    end
    return table_value;
  endfunction

  localparam logic [63:0][3:0] PART_3  = part_table(3);
  localparam logic [63:0][3:0] PART_4  = part_table(4);
  localparam logic [63:0][3:0] PART_5  = part_table(5);
  localparam logic [63:0][3:0] PART_6  = part_table(6);
  localparam logic [63:0][3:0] PART_9  = part_table(9);
  localparam logic [63:0][3:0] PART_15 = part_table(15);
  localparam logic [63:0][4:0] PIXELS_0 = pixel_table(4, 2);
  localparam logic [63:0][4:0] PIXELS_1 = pixel_table(5, 2);
  localparam logic [63:0][4:0] PIXELS_2 = pixel_table(6, 2);
  localparam logic [63:0][4:0] PIXELS_3 = pixel_table(3, 1);
  localparam logic [63:0][4:0] PIXELS_4 = pixel_table(15, 4);
  localparam logic [63:0][4:0] PIXELS_5 = pixel_table(9, 2);

  function automatic logic [3:0] part_bytes(logic [5:0] bytes, logic [2:0] format);
    case (format)
      3'd0:    return PART_4[bytes];
      3'd1:    return PART_5[bytes];
      3'd2:    return PART_6[bytes];
      3'd3:    return PART_3[bytes];
      3'd4:    return PART_15[bytes];
      default: return PART_9[bytes];
    endcase
  endfunction

  function automatic logic [4:0] whole_pixels(logic [5:0] bytes, logic [2:0] format);
    case (format)
      3'd0:    return PIXELS_0[bytes];
      3'd1:    return PIXELS_1[bytes];
      3'd2:    return PIXELS_2[bytes];
      3'd3:    return PIXELS_3[bytes];
      3'd4:    return PIXELS_4[bytes];
      default: return PIXELS_5[bytes];
    endcase
  endfunction

  logic [5:0]  room;
  logic        reaches_word_end;
  logic        ends_segment;
  logic        empty_segment;
  logic        last_segment;
  logic [5:0]  word_end_total;
  logic [5:0]  segment_end_total;
  logic        word_end_split;
  logic        segment_end_split;
  logic        advance;
  logic        split;
  logic        tail_only;
  logic        split_pop;
  logic [4:0]  split_low;
  logic [4:0]  split_tail;
  logic        chunk_complete;
  logic        segment_start;
  logic        segment_end;
  logic        packet_last;
  logic [4:0]  end_low;
  logic        first_step;
  logic        first_allowed;
  logic        issue;
  logic        chain;
  logic        older_busy;
  logic        continue_line;
  logic [4:0]  phase_in;
  logic        crc_valid;
  logic [4:0]  phase_out;

  // Step decision: only what the next step depends on. The segment end is
  // kept as an offset from the start of the current word, so the compares
  // are bit tests and a word advance only decrements its upper bits.
  always_comb begin
    finish           = finish_q;
    room             = 6'd32 - 6'(low_q);
    reaches_word_end = finish[11:5] != 7'd0;
    ends_segment     = finish[11:6] == 6'd0 && (!finish[5] || finish[4:0] == 5'd0);
    empty_segment    = finish[11:5] == 7'd0 && finish[4:0] == low_q;
    last_segment     = segment_q == packet_0_q.last_segment;
    older_busy       = older_valid_q && older_flow_q == packet_0_q.flow
                    && !(previous_valid_q && previous_flow_q == packet_0_q.flow) && since_older_q != 3'd5;

    // Bytes to the word end or to the segment end, with the tail. A tail is
    // only carried into a word that starts at its first byte.
    word_end_total     = (tail_q != 5'd0) ? {1'b1, tail_q} : room;
    segment_end_total  = (tail_q != 5'd0) ? 6'(tail_q) + 6'(finish[4:0]) : 6'(finish[4:0]) - 6'(low_q);

    // Fill the lanes where those groups do not fit them. The byte counts
    // are compared with the packet's threshold rather than divided.
    word_end_split    = (tail_q != 5'd0) ? 7'(tail_q) + 7'd32 >= split_threshold : 7'd32 - 7'(low_q) >= split_threshold;
    segment_end_split = (tail_q != 5'd0) ? 7'(tail_q) + 7'(finish[4:0]) >= split_threshold
                                         : 7'(finish[4:0]) >= split_threshold + 7'(low_q);
    split = SPLIT_WORDS && (reaches_word_end ? word_end_split : segment_end_split);

    // A full step takes its groups from the tail alone while the tail holds
    // enough of them. Otherwise it pops the word and leaves the rest as the
    // next tail, unless the segment ends in this word.
    tail_only  = 7'(tail_q) >= split_advance;
    split_pop  = !tail_only && !ends_segment;
    split_low  = 5'(low_q) + 5'(split_advance) - 5'(tail_q);
    split_tail = 5'(tail_q) - 5'(low_q) - 5'(split_advance);

    chunk_complete = !split;
    segment_start  = !segment_started_q;
    segment_end    = chunk_complete && ends_segment;
    packet_last    = segment_end && last_segment;
    end_low        = reaches_word_end ? 5'd0 : finish[4:0];
    first_step     = !first_issued_q;
    first_allowed  = since_first_q >= 3'd3 && since_marker_q == 3'd4 && !older_busy;
    issue          = packet_valid_q[0] && (!first_step || first_allowed)
                  && (empty_segment || buffer_count_q != 3'd0 || (lane_bound_q && read_data_valid));
    head_pop       = issue && (split ? split_pop
                                     : ((!empty_segment && reaches_word_end) || (packet_last && end_low != 5'd0)));

    // A packet of the same flow right behind the last one continues its
    // line from the running register, which still carries the zero bytes
    // that fill its last block, so the data is advanced to match. It chains
    // only while the last one's result can still miss the load register, so
    // that a later packet takes the SRAM word and any host write in it.
    chain         = previous_valid_q && previous_flow_q == packet_0_q.flow && since_previous_q != 3'd5;
    continue_line = chain && !previous_marker_q
                 && previous_line_q == packet_0_q.line[0] && previous_field_q == packet_0_q.field[0];
    if (!segment_start) begin
      phase_in = phase_q;
    end else if (segment_q != 2'd0) begin
      phase_in = 5'd0 - low_q;
    end else if (continue_line) begin
      phase_in = previous_phase_q;
    end else begin
      phase_in = 5'd0;
    end
    // Run the CRC over the word in its first step only
    crc_valid = !empty_segment && !word_checked_q;
    if (!crc_valid) begin
      phase_out = phase_in;
    end else if (reaches_word_end) begin
      phase_out = phase_in + low_q;
    end else begin
      phase_out = phase_in + low_q - finish[4:0];
    end
  end

  assign retire      = issue && packet_last;
  assign advance     = issue && segment_end && !last_segment;
  assign first_taken = issue && first_step;

  // Move the segment end on at a segment start and back a word at every
  // word pop
  logic [11:0]      next_finish;
  logic [11:0]      finish_moved;
  logic [2:0][11:0] loaded_length;

  always_comb begin
    next_finish  = finish_q + later_length_q[0];
    finish_moved = advance ? next_finish : finish_q;
    if (head_pop) begin
      finish_moved[11:5] = finish_moved[11:5] - 7'd1;
    end
    loaded_length = (retire && packet_valid_q[1]) ? packet_1_q.length : incoming.length;
  end

  always_ff @(posedge clk) begin
    if (retire || !packet_valid_q[0]) begin
      finish_q       <= loaded_length[0];
      later_length_q <= loaded_length[2:1];
    end else begin
      finish_q <= finish_moved;
      if (advance) begin
        later_length_q[0] <= later_length_q[1];
      end
    end
  end

  // Keep the part group that the head word leaves at its end, so that the
  // tail after a word needs no division by the group size. A full step
  // that keeps its word leaves the group grid where it was.
  logic [2:0] loaded_format;

  assign loaded_format = (retire && packet_valid_q[1]) ? packet_1_q.format : incoming.format;

  always_ff @(posedge clk) begin
    if (retire || !packet_valid_q[0]) begin
      part_q <= part_bytes(6'd32, loaded_format);
    end else if (issue && (split ? split_pop : !ends_segment)) begin
      part_q <= part_bytes({2'b10, part_q}, packet_0_q.format);
    end else if (issue && !split) begin
      part_q <= part_bytes(6'd32 - 6'(end_low), packet_0_q.format);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_q         <= '0;
      segment_started_q <= 1'b0;
      low_q             <= '0;
      tail_q            <= '0;
      word_checked_q    <= 1'b0;
      first_issued_q    <= 1'b0;
      since_first_q     <= 3'd5;
      since_marker_q    <= 3'd4;
    end else begin
      if (issue) begin
        if (split) begin
          word_checked_q    <= !split_pop;
          segment_started_q <= 1'b1;
          if (ends_segment && !tail_only) begin
            low_q  <= split_low;
            tail_q <= '0;
          end else begin
            low_q  <= '0;
            tail_q <= split_tail;
          end
        end else begin
          word_checked_q <= 1'b0;
          if (retire) begin
            segment_q         <= '0;
            segment_started_q <= 1'b0;
            low_q             <= '0;
            tail_q            <= '0;
          end else if (ends_segment) begin
            segment_q         <= segment_q + 2'd1;
            segment_started_q <= 1'b0;
            low_q             <= end_low;
            tail_q            <= '0;
          end else begin
            segment_started_q <= 1'b1;
            low_q             <= end_low;
            tail_q            <= 5'(part_q);
          end
        end
        first_issued_q <= !retire;
      end

      if (issue && first_step) begin
        since_first_q <= 3'd1;
      end else if (since_first_q != 3'd5) begin
        since_first_q <= since_first_q + 3'd1;
      end

      if (retire && packet_0_q.marker) begin
        since_marker_q <= 3'd1;
      end else if (since_marker_q != 3'd4) begin
        since_marker_q <= since_marker_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      phase_q <= phase_out;
    end
  end

  // A packet that is not chained takes its state from the write-back of
  // an earlier packet of its flow, which reaches the load register five
  // cycles after that packet's last step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid_q <= 1'b0;
      older_valid_q    <= 1'b0;
      since_previous_q <= 3'd5;
      since_older_q    <= 3'd5;
    end else if (retire) begin
      previous_valid_q <= 1'b1;
      older_valid_q    <= previous_valid_q;
      since_previous_q <= 3'd1;
      since_older_q    <= (since_previous_q == 3'd5) ? 3'd5 : since_previous_q + 3'd1;
    end else begin
      if (since_previous_q != 3'd5) begin
        since_previous_q <= since_previous_q + 3'd1;
      end
      if (since_older_q != 3'd5) begin
        since_older_q <= since_older_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      older_flow_q <= previous_flow_q;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      previous_flow_q   <= packet_0_q.flow;
      previous_line_q   <= packet_0_q.line[packet_0_q.last_segment];
      previous_field_q  <= packet_0_q.field[packet_0_q.last_segment];
      previous_marker_q <= packet_0_q.marker;
      previous_phase_q  <= phase_out;
    end
  end

  // Update the queue entries
  always_comb begin
    words_done_next = words_done_q;
    if (reader_finish) begin
      words_done_next[reader_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid_q <= '0;
      words_done_q   <= '0;
    end else if (retire) begin
      packet_valid_q[0] <= packet_valid_q[1] || accept;
      packet_valid_q[1] <= 1'b0;
      words_done_q[0]   <= packet_valid_q[1] && words_done_next[1];
      words_done_q[1]   <= 1'b0;
    end else begin
      words_done_q <= words_done_next;
      if (accept && packet_valid_q[0]) begin
        packet_valid_q[1] <= 1'b1;
        words_done_q[1]   <= 1'b0;
      end else if (accept) begin
        packet_valid_q[0] <= 1'b1;
        words_done_q[0]   <= 1'b0;
      end
    end
  end

  logic entry_0_load;
  logic entry_1_load;
  logic entry_0_clock;
  logic entry_1_clock;

  // Entry 1 also loads when entry 0 retires in the same cycle. The packet
  // then goes to entry 0 as well and entry 1 stays empty, which keeps the
  // retire out of this gate's enable.
  assign entry_0_load = retire || (accept && !packet_valid_q[0]);
  assign entry_1_load = accept && packet_valid_q[0];

  pta_clock_gate u_entry_0_gate (
    .clk        (clk),
    .enable     (entry_0_load),
    .test_enable(scan_en),
    .gated_clk  (entry_0_clock)
  );

  pta_clock_gate u_entry_1_gate (
    .clk        (clk),
    .enable     (entry_1_load),
    .test_enable(scan_en),
    .gated_clk  (entry_1_clock)
  );

  packet_t packet_0_next;

  assign packet_0_next = (retire && packet_valid_q[1]) ? packet_1_q : incoming;

  always_ff @(posedge entry_0_clock) begin
    packet_0_q   <= packet_0_next;
    split_q      <= split_bytes(packet_0_next.format);
    lane_bytes_q <= lane_bytes(packet_0_next.format);
    lane_bound_q <= lane_bound(packet_0_next.format);
  end

  always_ff @(posedge entry_1_clock) begin
    packet_1_q <= incoming;
  end

  // Split groups at an odd lane count. A step that starts at a second
  // pixel takes one group more than the other steps, so it splits only
  // where one more group follows.
  if (ODD_LANES) begin : g_half
    logic [6:0] half_split_q;

    always_ff @(posedge entry_0_clock) begin
      half_split_q <= split_bytes(packet_0_next.format) + 7'(group_size(packet_0_next.format));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_q <= 1'b0;
      end else if (issue) begin
        half_q <= split && !half_q;
      end
    end

    assign split_threshold = half_q ? half_split_q : split_q;
    assign split_advance   = half_q ? split_q : lane_bytes_q;
  end else begin : g_whole
    assign half_q          = 1'b0;
    assign split_threshold = split_q;
    assign split_advance   = lane_bytes_q;
  end

  // Register the decided step
  logic        decided_valid_q;
  logic        decided_pop_q;
  logic [1:0]  decided_entry_q;
  logic [2:0]  decided_format_q;
  logic [4:0]  decided_low_q;
  logic [4:0]  decided_tail_q;
  logic [4:0]  decided_finish_q;
  logic [5:0]  decided_total_q;
  logic        decided_split_q;
  logic        decided_reaches_q;
  logic [4:0]  decided_phase_in_q;
  logic [4:0]  decided_phase_out_q;
  logic        decided_crc_valid_q;
  logic        decided_packet_first_q;
  logic        decided_packet_last_q;
  logic        decided_chain_q;
  logic [7:0]  decided_flow_q;
  logic        decided_marker_q;
  logic        decided_segment_start_q;
  logic        decided_segment_end_q;
  logic        decided_segment_last_q;
  logic [14:0] decided_line_q;
  logic        decided_field_q;
  logic        decided_half_q;
  logic [4:0]  split_pixels;
  logic        decided_clock;

  pta_clock_gate u_decided_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (decided_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid_q <= 1'b0;
    end else begin
      decided_valid_q <= issue;
    end
  end

  always_ff @(posedge decided_clock) begin
    decided_pop_q           <= head_pop;
    decided_entry_q         <= head_pointer_q;
    decided_format_q        <= packet_0_q.format;
    decided_low_q           <= low_q;
    decided_tail_q          <= tail_q;
    decided_finish_q        <= finish[4:0];
    decided_total_q         <= reaches_word_end ? word_end_total : segment_end_total;
    decided_split_q         <= split;
    decided_reaches_q       <= reaches_word_end;
    decided_phase_in_q      <= phase_in;
    decided_phase_out_q     <= phase_out;
    decided_crc_valid_q     <= crc_valid;
    decided_packet_first_q  <= first_step;
    decided_packet_last_q   <= packet_last;
    decided_chain_q         <= chain;
    decided_flow_q          <= packet_0_q.flow;
    decided_marker_q        <= packet_0_q.marker;
    decided_segment_start_q <= segment_start;
    decided_segment_end_q   <= segment_end;
    decided_segment_last_q  <= last_segment;
    decided_line_q          <= packet_0_q.line[segment_q];
    decided_field_q         <= packet_0_q.field[segment_q];
  end

  // Prepare pixels, window offset and CRC controls
  logic [5:0]  decided_room;
  logic [4:0]  issued_pixels;
  logic [5:0]  window_offset;
  logic        crossing;
  logic [5:0]  phase_sum;
  logic [31:0] crc_mask;

  always_comb begin
    decided_room  = 6'd32 - 6'(decided_low_q);
    window_offset = 6'(CARRY_BYTES) + 6'(decided_low_q) - 6'(decided_tail_q);
    issued_pixels = decided_split_q ? split_pixels : whole_pixels(decided_total_q, decided_format_q);

    crossing  = (decided_reaches_q ? decided_room : 6'(decided_finish_q) - 6'(decided_low_q)) > 6'(decided_phase_in_q);
    phase_sum = 6'(decided_phase_in_q) + 6'(decided_low_q);

    for (int index = 0; index < 32; index++) begin
      crc_mask[index] = 5'(index) >= decided_low_q && (decided_reaches_q || 5'(index) < decided_finish_q);
    end
  end

  // Register the step controls and the step's word. The word is taken from
  // the buffer a cycle before it is used, which keeps the buffer select off
  // the lane and CRC paths.
  logic         step_pop_q;
  logic [255:0] step_word_q;
  logic [5:0]   step_window_q;
  logic [31:0]  step_mask_q;
  logic         control_clock;

  pta_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (decided_valid_q),
    .test_enable(scan_en),
    .gated_clk  (control_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= decided_valid_q;
    end
  end

  always_ff @(posedge control_clock) begin
    step_pop_q         <= decided_pop_q;
    step_word_q        <= buffer_word_q[decided_entry_q];
    step_window_q      <= window_offset;
    step_mask_q        <= crc_mask;
    step_pixels        <= issued_pixels;
    step_format        <= decided_format_q;
    step_crc_valid     <= decided_crc_valid_q;
    step_crc_power     <= phase_sum[4:0];
    step_crc_retreat   <= !crossing && !phase_sum[5];
    step_crc_cross     <= crossing;
    step_crc_phase     <= decided_phase_out_q;
    step_offset        <= decided_low_q;
    step_packet_first  <= decided_packet_first_q;
    step_packet_last   <= decided_packet_last_q;
    step_chain         <= decided_chain_q;
    step_flow          <= decided_flow_q;
    step_marker        <= decided_marker_q;
    step_segment_start <= decided_segment_start_q;
    step_segment_end   <= decided_segment_end_q;
    step_segment_last  <= decided_segment_last_q;
    step_line          <= decided_line_q;
    step_field         <= decided_field_q;
  end

  // Add the next group's first pixel to a step that the lanes end. A step
  // that starts at a second pixel counts from its group's first pixel,
  // which lane 0 skips.
  if (ODD_LANES) begin : g_half_step
    always_ff @(posedge decided_clock) begin
      decided_half_q <= half_q;
    end

    always_ff @(posedge control_clock) begin
      step_half_group <= decided_half_q;
    end

    assign split_pixels = lane_pixels(decided_format_q) + 5'd1 + 5'(decided_half_q);
  end else begin : g_whole_step
    assign decided_half_q  = 1'b0;
    assign step_half_group = 1'b0;
    assign split_pixels    = lane_pixels(decided_format_q);
  end

  // Align the step's bytes to its first group
  logic [8*CARRY_BYTES-1:0]      carry_q;
  logic [8*CARRY_BYTES+255:0]    window;
  logic [8*CARRY_BYTES+255:0]    aligned;
  logic                          carry_clock;

  assign window    = {step_word_q, carry_q};
  assign aligned   = window >> {step_window_q, 3'd0};

  always_comb begin
    for (int index = 0; index < 45; index++) begin
      step_bytes[index] = aligned[8 * index +: 8];
    end
    for (int index = 0; index < 32; index++) begin
      step_crc_bytes[8 * index +: 8] = step_mask_q[index] ? step_word_q[8 * index +: 8] : 8'd0;
    end
  end

  pta_clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (step_valid && step_pop_q),
    .test_enable(scan_en),
    .gated_clk  (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_q <= step_word_q[255:256-8*CARRY_BYTES];
  end

endmodule
