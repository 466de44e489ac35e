// Pixel lane

module pta_pixel_lane #(
  parameter bit         SECOND_PIXEL = 1'b0,
  parameter logic [5:0] FORMATS      = 6'b111111
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             enable,
  input  logic             second_of_group,
  input  logic [2:0]       format,
  input  logic [15:0]      sample_422_8,
  input  logic [19:0]      sample_422_10,
  input  logic [23:0]      sample_422_12,
  input  logic [23:0]      sample_444_8,
  input  logic [29:0]      sample_444_10,
  input  logic [35:0]      sample_444_12,

  output logic [2:0][11:0] component,
  output logic [2:0]       component_valid
);

  localparam logic [7:0] SUPPORTED = {2'b00, FORMATS};

  logic [11:0]      luma;
  logic [11:0]      chroma;
  logic [2:0][11:0] value;
  logic [2:0]       value_valid;

  // Extract and scale to 12 bits
  always_comb begin
    luma   = '0;
    chroma = '0;
    value  = '0;
    value_valid = 3'b111;
    case (format)
      3'd0: begin
        luma   = {sample_422_8[7:0], 4'd0};
        chroma = {sample_422_8[15:8], 4'd0};
      end
      3'd1: begin
        luma   = {sample_422_10[9:0], 2'd0};
        chroma = {sample_422_10[19:10], 2'd0};
      end
      3'd2: begin
        luma   = sample_422_12[11:0];
        chroma = sample_422_12[23:12];
      end
      3'd3: begin
        value[0] = {sample_444_8[23:16], 4'd0};
        value[1] = {sample_444_8[15:8], 4'd0};
        value[2] = {sample_444_8[7:0], 4'd0};
      end
      3'd4: begin
        value[0] = {sample_444_10[29:20], 2'd0};
        value[1] = {sample_444_10[19:10], 2'd0};
        value[2] = {sample_444_10[9:0], 2'd0};
      end
      3'd5: begin
        value[0] = sample_444_12[35:24];
        value[1] = sample_444_12[23:12];
        value[2] = sample_444_12[11:0];
      end
      default: begin
      end
    endcase

    // Each 4:2:2 pixel carries Y and one chroma sample, Cb on the first pixel
    // of the group and Cr on the second.
    if (format <= 3'd2) begin
      value[0]    = luma;
      value[1]    = chroma;
      value[2]    = chroma;
      value_valid = (SECOND_PIXEL || second_of_group) ? 3'b101 : 3'b011;
    end

    // A lane beyond the pixels a word can hold in a format never sees it
    if (!SUPPORTED[format]) begin
      value_valid = 3'b000;
    end
  end

  // Register the lane
  logic lane_clock;

  pta_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    component <= value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      component_valid <= 3'b000;
    end else if (enable) begin
      component_valid <= value_valid;
    end else begin
      component_valid <= 3'b000;
    end
  end

endmodule
