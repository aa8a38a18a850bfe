module rdx_egress_register
  import rdx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [3:0][TUPLE_WIDTH-1:0] bank_data,
  input  logic landing_valid,
  input  logic [1:0] landing_kind,
  input  logic [3:0] landing_lanes,
  input  logic [FINE_WIDTH-1:0] landing_fine,

  input  logic word_valid,
  input  logic [1:0] word_kind,
  input  logic [FINE_WIDTH-1:0] word_fine,
  input  logic [23:0] word_count,

  output logic egress_valid,
  output logic [1:0] egress_kind,
  output logic [3:0] egress_lane_valid,
  output logic [FINE_WIDTH-1:0] egress_fine,
  output logic [511:0] egress_data
);

  logic [3:0] lanes;
  logic [1:0] rotation;
  logic [511:0] line;
  logic egress_clk;

  // interleave: lane i of partition p sits in bank (i + p) mod 4
  assign lanes = landing_valid ? landing_lanes : 4'b0000;
  assign rotation = landing_fine[1:0];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [TUPLE_WIDTH-1:0] rotated;

    always_comb begin
      case (rotation)
        2'd0: rotated = bank_data[lane];
        2'd1: rotated = bank_data[(lane + 1) % 4];
        2'd2: rotated = bank_data[(lane + 2) % 4];
        default: rotated = bank_data[(lane + 3) % 4];
      endcase
    end

    // lanes without a tuple go out as zero
    assign line[TUPLE_WIDTH*lane +: TUPLE_WIDTH] = rotated & {TUPLE_WIDTH{lanes[lane]}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= landing_valid || word_valid;
    end
  end

  rdx_clock_gate u_egress_gate (
    .clk(clk),
    .enable(reset || landing_valid || word_valid),
    .scan_en(scan_en),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (reset) begin
      egress_kind <= '0;
      egress_lane_valid <= '0;
      egress_fine <= '0;
    end else if (landing_valid) begin
      egress_kind <= landing_kind;
      egress_lane_valid <= landing_lanes;
      egress_fine <= landing_fine;
    end else begin
      egress_kind <= word_kind;
      egress_lane_valid <= 4'b0000;
      egress_fine <= word_fine;
    end
    egress_data <= line | {488'd0, word_valid ? word_count : 24'd0};
  end

endmodule
