// Reorder write record equivalence

module reorder_equivalence
  import pta_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 descriptor_request,
  input  logic                 word_valid,
  input  logic [255:0]         word_data,
  input  logic [5:0]           word_index,
  input  logic                 packet_end_request,
  input  packet_status_t       packet_end_status,
  input  payload_header_t      packet_end_header,

  input  logic                 classification_valid,
  input  classification_t      classification,
  input  logic                 release_ready,
  input  logic                 read_request,
  input  logic [2:0]           read_slot,
  input  logic [5:0]           read_word,
  input  logic                 unpack_done,
  input  logic [2:0]           unpack_done_slot,
  input  logic                 event_ready,
  input  logic [3:0][127:0]    bank_read_data
);

  // Reset both copies at the first clock edge, then leave the reset free. Every flop starts at zero.
  logic started = 1'b0;
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign unit_rst_n = rst_n & started;

  // Hold the clock gates' test enable low, as in functional mode.
  logic scan_en;

  assign scan_en = 1'b0;

  // keep the order of descriptors and packet ends
  // The front end keeps this order, which its own proof shows. Requests that would break it are dropped, so the
  // copies see every sequence that keeps the order and no other.
  logic       descriptor_valid;
  logic       packet_end_valid;
  logic [1:0] in_flight;
  logic       end_allowed;
  logic       start_allowed;

  assign packet_end_valid = packet_end_request & end_allowed;
  assign descriptor_valid = descriptor_request & (packet_end_valid | start_allowed);

  reorder_in_flight u_in_flight (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .descriptor_valid(descriptor_valid),
    .packet_end_valid(packet_end_valid),
    .in_flight       (in_flight),
    .end_allowed     (end_allowed),
    .start_allowed   (start_allowed),
    .order_kept      ()
  );

  // reorder buffers, design and mutant
  logic            design_release_valid;
  release_t        design_release_packet;
  logic            design_read_grant;
  logic            design_read_data_valid;
  logic [255:0]    design_read_data;
  logic            design_event_valid;
  logic [63:0]     design_event_word;
  logic            design_count_no_slot;
  logic            design_count_malformed;
  logic            design_count_oversize;
  logic            design_count_mac_errors;
  logic            design_count_late_discarded;
  logic [15:0]     design_hold_lost_increment;

  logic            mutant_release_valid;
  release_t        mutant_release_packet;
  logic            mutant_read_grant;
  logic            mutant_read_data_valid;
  logic [255:0]    mutant_read_data;
  logic            mutant_event_valid;
  logic [63:0]     mutant_event_word;
  logic            mutant_count_no_slot;
  logic            mutant_count_malformed;
  logic            mutant_count_oversize;
  logic            mutant_count_mac_errors;
  logic            mutant_count_late_discarded;
  logic [15:0]     mutant_hold_lost_increment;

  pta_reorder u_design (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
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
    .release_valid       (design_release_valid),
    .release_packet      (design_release_packet),
    .release_ready       (release_ready),
    .read_request        (read_request),
    .read_slot           (read_slot),
    .read_word           (read_word),
    .read_grant          (design_read_grant),
    .read_data_valid     (design_read_data_valid),
    .read_data           (design_read_data),
    .unpack_done         (unpack_done),
    .unpack_done_slot    (unpack_done_slot),
    .event_valid         (design_event_valid),
    .event_word          (design_event_word),
    .event_ready         (event_ready),
    .count_no_slot       (design_count_no_slot),
    .count_malformed     (design_count_malformed),
    .count_oversize      (design_count_oversize),
    .count_mac_errors    (design_count_mac_errors),
    .count_late_discarded(design_count_late_discarded),
    .hold_lost_increment (design_hold_lost_increment)
  );

  pta_reorder_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (unit_rst_n),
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
    .release_valid       (mutant_release_valid),
    .release_packet      (mutant_release_packet),
    .release_ready       (release_ready),
    .read_request        (read_request),
    .read_slot           (read_slot),
    .read_word           (read_word),
    .read_grant          (mutant_read_grant),
    .read_data_valid     (mutant_read_data_valid),
    .read_data           (mutant_read_data),
    .unpack_done         (unpack_done),
    .unpack_done_slot    (unpack_done_slot),
    .event_valid         (mutant_event_valid),
    .event_word          (mutant_event_word),
    .event_ready         (event_ready),
    .count_no_slot       (mutant_count_no_slot),
    .count_malformed     (mutant_count_malformed),
    .count_oversize      (mutant_count_oversize),
    .count_mac_errors    (mutant_count_mac_errors),
    .count_late_discarded(mutant_count_late_discarded),
    .hold_lost_increment (mutant_hold_lost_increment)
  );

  // feed both copies of each bank the same read data
  // The bank model holds no contents, so its read data is free in every cycle. Its pins are compared below, and
  // equal pins in every cycle would keep equal contents in a real bank.
  assign u_design.u_bank0_low.model_read_data  = bank_read_data[0];
  assign u_design.u_bank0_high.model_read_data = bank_read_data[1];
  assign u_design.u_bank1_low.model_read_data  = bank_read_data[2];
  assign u_design.u_bank1_high.model_read_data = bank_read_data[3];
  assign u_mutant.u_bank0_low.model_read_data  = bank_read_data[0];
  assign u_mutant.u_bank0_high.model_read_data = bank_read_data[1];
  assign u_mutant.u_bank1_low.model_read_data  = bank_read_data[2];
  assign u_mutant.u_bank1_high.model_read_data = bank_read_data[3];

  // compare the bank pins
  logic same_banks;

  assign same_banks = (u_design.u_bank0_low.pins == u_mutant.u_bank0_low.pins)
                    & (u_design.u_bank0_high.pins == u_mutant.u_bank0_high.pins)
                    & (u_design.u_bank1_low.pins == u_mutant.u_bank1_low.pins)
                    & (u_design.u_bank1_high.pins == u_mutant.u_bank1_high.pins);

  // compare the write records
  // Induction needs more than the outputs. A write record of the two copies may differ only while it holds no
  // packet, and the record count must equal the packets in flight.
  logic same_records;

  assign same_records = (in_flight != 2'd3)
                      & (u_design.writing_count == in_flight)
                      & (u_mutant.writing_count == in_flight)
                      & (in_flight == 2'd0 || u_design.writing[0] == u_mutant.writing[0])
                      & (in_flight != 2'd2 || u_design.writing[1] == u_mutant.writing[1]);

  // compare every output in every cycle
  logic same;

  assign same = same_banks
              & (design_release_valid == mutant_release_valid)
              & (design_release_packet == mutant_release_packet)
              & (design_read_grant == mutant_read_grant)
              & (design_read_data_valid == mutant_read_data_valid)
              & (design_read_data == mutant_read_data)
              & (design_event_valid == mutant_event_valid)
              & (design_event_word == mutant_event_word)
              & (design_count_no_slot == mutant_count_no_slot)
              & (design_count_malformed == mutant_count_malformed)
              & (design_count_oversize == mutant_count_oversize)
              & (design_count_mac_errors == mutant_count_mac_errors)
              & (design_count_late_discarded == mutant_count_late_discarded)
              & (design_hold_lost_increment == mutant_hold_lost_increment);

  always_comb begin
    assert (same & same_records);
  end

endmodule
