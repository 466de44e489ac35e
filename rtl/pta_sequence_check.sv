// Sequence check

module pta_sequence_check
  import pta_pkg::*;
(
  input  logic            seen,
  input  logic            ssrc_changed,
  input  logic [10:0]     difference_low,
  input  logic            difference_high_zero,
  input  logic            difference_high_ones,
  input  logic [9:0]      missing,
  input  logic [31:0]     sequence_number,
  input  logic [31:0]     received_ssrc,
  input  logic [31:0]     highest,
  input  logic            new_frame,
  input  logic [15:0]     lost,
  input  logic [7:0]      late,
  input  logic [3:0]      ssrc_mismatch,
  input  logic [4:0]      reported,

  output sequence_class_t sequence_class,
  output logic [31:0]     highest_next,
  output logic [31:0]     expected,
  output logic [15:0]     lost_next,
  output logic [7:0]      late_next,
  output logic [3:0]      ssrc_mismatch_next,
  output logic [4:0]      reported_kept,
  output logic            event_valid,
  output event_type_t     event_type,
  output logic [47:0]     event_value,
  output logic [2:0]      event_report
);

  // measure the distance
  // The difference arrives as its low eleven bits and whether the rest is all zeros or all ones.
  logic distance_next;
  logic distance_ahead;
  logic distance_late;

  assign distance_next  = difference_high_zero & (difference_low == 11'd1);
  assign distance_ahead = difference_high_zero & (difference_low[10] ? (difference_low[9:0] == '0) : (difference_low[9:1] != '0));
  assign distance_late  = (difference_high_zero & (difference_low == '0)) | (difference_high_ones & difference_low[10] & (difference_low[9:0] != '0));

  // classify by the first matching row
  logic first_packet;
  logic class_ahead;
  logic class_late;
  logic class_restart;

  assign first_packet  = ~seen;
  assign class_ahead   = seen & ~ssrc_changed & distance_ahead;
  assign class_late    = seen & ~ssrc_changed & distance_late;
  assign class_restart = first_packet | ssrc_changed | ~(distance_next | distance_ahead | distance_late);

  always_comb begin
    if (class_restart) begin
      sequence_class = CLASS_RESTART;
    end else if (class_ahead) begin
      sequence_class = CLASS_AHEAD;
    end else if (class_late) begin
      sequence_class = CLASS_LATE;
    end else begin
      sequence_class = CLASS_NEXT;
    end
  end

  // keep the highest number when late
  assign highest_next = class_late ? highest : sequence_number;

  // form the expected number
  // Each carry of the increment is formed directly from the bits below it, so that the carry never ripples.
  logic [31:0] increment_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      increment_carry[bit_index] = &(highest | ({32{1'b1}} << bit_index));
    end
  end

  assign expected = highest ^ increment_carry;

  // count with saturation
  // The loss sum is formed before the class is known, so that only a select waits for the class. The numbers missing arrive as the difference less one.
  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, lost} + {7'd0, missing};

  assign lost_next          = ~class_ahead ? lost : (lost_sum[16] ? 16'hFFFF : lost_sum[15:0]);
  assign late_next          = (class_late & (late != 8'hFF)) ? late + 8'd1 : late;
  assign ssrc_mismatch_next = (ssrc_changed & (ssrc_mismatch != 4'hF)) ? ssrc_mismatch + 4'd1 : ssrc_mismatch;

  // clear reported kinds on a new frame
  assign reported_kept = new_frame ? 5'd0 : reported;

  // pick the sequence event
  always_comb begin
    event_valid  = 1'b0;
    event_type   = EVENT_RESTART;
    event_value  = {16'd0, sequence_number};
    event_report = 3'b000;
    if (first_packet) begin
      event_valid = 1'b1;
      event_value = {15'd0, 1'b1, sequence_number};
    end else if (ssrc_changed) begin
      event_valid  = ~reported_kept[2];
      event_type   = EVENT_SSRC_MISMATCH;
      event_value  = {16'd0, received_ssrc};
      event_report = 3'b100;
    end else if (class_ahead) begin
      event_valid  = ~reported_kept[0];
      event_type   = EVENT_SEQUENCE_LOSS;
      event_value  = {6'd0, missing, expected};
      event_report = 3'b001;
    end else if (class_late) begin
      event_valid  = ~reported_kept[1];
      event_type   = EVENT_SEQUENCE_LATE;
      event_report = 3'b010;
    end else if (class_restart) begin
      event_valid = 1'b1;
    end
  end

endmodule
