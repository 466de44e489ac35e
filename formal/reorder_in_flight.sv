// Packets in flight to the reorder buffer

module reorder_in_flight (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       descriptor_valid,
  input  logic       packet_end_valid,
  output logic [1:0] in_flight,
  output logic       end_allowed,
  output logic       start_allowed,
  output logic       order_kept
);

  // count descriptors whose packet has not ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
    end else if (descriptor_valid && !packet_end_valid) begin
      in_flight <= in_flight + 2'd1;
    end else if (packet_end_valid && !descriptor_valid) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  // A packet ends only while one is in flight, and a third packet never starts before the first has ended.
  // The rule holds in reset too, because a packet end in the first cycle of a reset still has its packet.
  assign end_allowed   = in_flight != 2'd0;
  assign start_allowed = in_flight != 2'd2;
  assign order_kept    = (!packet_end_valid || end_allowed)
                         && (!descriptor_valid || packet_end_valid || start_allowed);

endmodule
