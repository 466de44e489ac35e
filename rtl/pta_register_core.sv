// Register port core side

module pta_register_core
  import pta_pkg::*;
#(
  parameter int PIXEL_LANES = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            front_active,
  input  logic            request_level,
  input  logic            request_write,
  input  logic [13:0]     request_address,
  input  logic [31:0]     request_data,
  output logic            response_level,
  output logic [31:0]     response_data,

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

  localparam logic [31:0] BLOCK_ID   = 32'h5054_4101;
  localparam logic [31:0] PARAMETERS = {8'd0, 8'(EVENT_DEPTH), 3'd0, 5'(REORDER_SLOTS), 3'd0, 5'(PIXEL_LANES)};
  localparam int          COUNTERS   = 15;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_MEMORY,
    STATE_RESPOND
  } state_t;

  state_t      state_q;
  logic        abandon_q;
  logic        start;

  logic        write_q;
  logic [13:0] address_q;
  logic [31:0] data_q;

  // take the request from the front end
  assign start = (state_q == STATE_IDLE) & request_level & front_active;

  always_ff @(posedge clk) begin
    if (start) begin
      write_q   <= request_write;
      address_q <= request_address;
      data_q    <= request_data;
    end
  end

  // decode the address
  logic [3:0] region;
  logic       global_access;
  logic       flow_access;
  logic       memory_access;
  logic [1:0] word;
  logic       last_word;
  logic       memory_direct;

  assign region        = address_q[13:10];
  assign global_access = region == 4'd0;
  assign flow_access   = region == 4'd1;
  assign memory_access = (region >= 4'd1) & (region <= 4'd5);
  assign word          = flow_access ? {1'b0, address_q[0]} : address_q[1:0];
  assign last_word     = flow_access ? address_q[0] : (address_q[1:0] == 2'd3);

  // Only a word-0 read and a last-word write reach the SRAM. Other words use the snapshot and staging registers.
  assign memory_direct = memory_access & (write_q ? last_word : (word == 2'd0));

  // keep the global registers
  logic [7:0]  flow_write_mask_q;
  logic [11:0] black_level_q;
  logic [11:0] range_low_q;
  logic [11:0] range_high_q;
  logic [31:0] alarm_class_low_q;
  logic [31:0] alarm_class_high_q;
  logic [15:0] alarm_enable_q;
  logic        global_write;

  assign global_write = (state_q == STATE_EXECUTE) & global_access & write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_write_mask_q  <= 8'hFF;
      black_level_q      <= 12'h110;
      range_low_q        <= 12'h010;
      range_high_q       <= 12'hFEF;
      alarm_class_low_q  <= 32'h7654_3210;
      alarm_class_high_q <= 32'hFEDC_BA98;
      alarm_enable_q     <= 16'hFFFF;
    end else if (global_write) begin
      case (address_q[9:0])
        10'h002: flow_write_mask_q <= data_q[7:0];
        10'h003: black_level_q <= data_q[11:0];
        10'h004: begin
          range_low_q  <= data_q[11:0];
          range_high_q <= data_q[27:16];
        end
        10'h005: alarm_class_low_q <= data_q;
        10'h006: alarm_class_high_q <= data_q;
        10'h007: alarm_enable_q <= data_q[15:0];
        default: ;
      endcase
    end
  end

  assign configuration.black_level  = black_level_q;
  assign configuration.range_low    = range_low_q;
  assign configuration.range_high   = range_high_q;
  assign configuration.alarm_class  = {alarm_class_high_q, alarm_class_low_q};
  assign configuration.alarm_enable = alarm_enable_q;

  // count events
  logic [COUNTERS-1:0][15:0] increment;
  logic [COUNTERS-1:0][31:0] counter_q;

  assign increment[0]  = 16'(count_packets);
  assign increment[1]  = 16'(count_runts);
  assign increment[2]  = 16'(count_mac_errors);
  assign increment[3]  = 16'(count_not_rtp);
  assign increment[4]  = 16'(count_unknown_flow);
  assign increment[5]  = 16'(count_malformed);
  assign increment[6]  = 16'(count_oversize);
  assign increment[7]  = 16'(count_no_slot);
  assign increment[8]  = 16'(count_late_discarded);
  assign increment[9]  = hold_lost_increment;
  assign increment[10] = 16'(events_dropped_increment);
  assign increment[11] = 16'(count_descriptors);
  assign increment[12] = 16'(count_packets_unpacked);
  assign increment[13] = 16'(count_lines_checked);
  assign increment[14] = 16'(count_frames_checked);

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter_q[i] <= '0;
      end else if (increment[i] != 16'd0) begin
        counter_q[i] <= counter_q[i] + 32'(increment[i]);
      end
    end
  end

  // read a global register
  logic [31:0] global_read_data;

  always_comb begin
    global_read_data = '0;
    if (global_access && address_q[9:5] == 5'd0) begin
      case (address_q[4:0])
        5'h00: global_read_data = BLOCK_ID;
        5'h01: global_read_data = PARAMETERS;
        5'h02: global_read_data = 32'(flow_write_mask_q);
        5'h03: global_read_data = 32'(black_level_q);
        5'h04: global_read_data = {4'd0, range_high_q, 4'd0, range_low_q};
        5'h05: global_read_data = alarm_class_low_q;
        5'h06: global_read_data = alarm_class_high_q;
        5'h07: global_read_data = 32'(alarm_enable_q);
        default: begin
          if (address_q[4] && address_q[3:0] != 4'hF) begin
            global_read_data = counter_q[address_q[3:0]];
          end
        end
      endcase
    end
  end

  // hold staged and snapshot words
  logic [2:0][31:0] staging_q;
  logic [2:0][31:0] snapshot_q;
  logic             snapshot_clk;
  logic             snapshot_load;

  always_ff @(posedge clk) begin
    if (state_q == STATE_EXECUTE && memory_access && write_q && !last_word) begin
      staging_q[word] <= data_q;
    end
  end

  assign snapshot_load = (state_q == STATE_MEMORY) & memory_done & ~write_q;

  pta_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_load),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // Word 0 goes straight to the response, so only words 1 to 3 are kept.
  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= memory_read_data[127:32];
  end

  // select the memory target
  memory_target_t target;

  always_comb begin
    case (region)
      4'd1: begin
        if (address_q[9]) begin
          target = TARGET_FLOW_WAY1;
        end else begin
          target = TARGET_FLOW_WAY0;
        end
      end
      4'd2:    target = TARGET_TIMING;
      4'd3:    target = TARGET_SEQUENCE;
      4'd4:    target = TARGET_PICTURE_A;
      default: target = TARGET_PICTURE_B;
    endcase
  end

  // keep the mask of the waiting request
  // A commit takes the mask in force when the host made it. The copy follows the register only while the core is
  // idle with no request in sight, so a core reset that meets a request returns the register to 0xFF but keeps the
  // copy for the request's second performance.
  logic [7:0] commit_mask_q;

  always_ff @(posedge clk) begin
    if (rst_n && state_q == STATE_IDLE && !request_level) begin
      commit_mask_q <= flow_write_mask_q;
    end
  end

  // register the decoded request
  // The SRAM owners use the request in the cycle they see it, so every field leaves a flop. The fields not kept
  // here (write_q, data_q, staging_q and commit_mask_q) stay unchanged while a request is in flight.
  memory_target_t request_target_q;
  logic [7:0]     request_row_q;
  logic [31:0]    request_middle_q;

  always_ff @(posedge clk) begin
    if (state_q == STATE_EXECUTE && memory_direct) begin
      request_target_q <= target;
      request_row_q    <= flow_access ? address_q[8:1] : address_q[9:2];
      request_middle_q <= flow_access ? data_q : staging_q[1];
    end
  end

  // The flow table takes its last word as bits [63:32] and the state words take theirs as bits [127:96].
  assign memory_request.target = request_target_q;
  assign memory_request.row    = request_row_q;
  assign memory_request.write  = write_q;
  assign memory_request.data   = {data_q, staging_q[2], request_middle_q, staging_q[0]};
  assign memory_request.mask   = commit_mask_q;

  // sequence the access
  logic respond;

  // A front end reset drops the response but never cuts an access short, so a commit is written whole.
  assign respond = ~abandon_q & front_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q              <= STATE_IDLE;
      abandon_q            <= 1'b0;
      response_level       <= 1'b0;
      memory_request_valid <= 1'b0;
    end else begin
      abandon_q <= (state_q != STATE_IDLE) & (abandon_q | ~front_active);
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (memory_direct) begin
            state_q              <= STATE_MEMORY;
            memory_request_valid <= 1'b1;
          end else if (respond) begin
            state_q        <= STATE_RESPOND;
            response_level <= 1'b1;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_MEMORY: begin
          if (memory_done) begin
            memory_request_valid <= 1'b0;
            if (respond) begin
              state_q        <= STATE_RESPOND;
              response_level <= 1'b1;
            end else begin
              state_q <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (!request_level) begin
            state_q        <= STATE_IDLE;
            response_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // prepare the read data
  always_ff @(posedge clk) begin
    if (state_q == STATE_EXECUTE && !write_q && !memory_direct) begin
      if (memory_access) begin
        response_data <= snapshot_q[2'(word - 2'd1)];
      end else begin
        response_data <= global_read_data;
      end
    end else if (snapshot_load) begin
      response_data <= memory_read_data[31:0];
    end
  end

endmodule
