module rdx_splitter_distribution #(
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH
) (
  input  logic                    clk,
  input  logic                    local_reset_n,
  input  logic                    scan_en,
  input  logic                    head_valid,
  input  logic                    beat_leaves,
  input  logic [1:0]              head_kind,
  input  logic [15:0]             head_select,
  input  logic [4*FINE_WIDTH-1:0] head_fine,
  input  logic [511:0]            head_data,
  input  logic                    head_need_one,
  input  logic                    head_need_two,
  output logic [1:0]              distribution_kind,
  output logic [15:0]             distribution_select,
  output logic [4*FINE_WIDTH-1:0] distribution_fine,
  output logic [511:0]            distribution_data,
  output logic                    write_one,
  output logic                    write_two
);

  logic distribution_clock;

  // queue writes of the beat, zero unless it left the buffer
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      write_one <= 1'b0;
      write_two <= 1'b0;
    end else begin
      write_one <= head_need_one & beat_leaves;
      write_two <= head_need_two & beat_leaves;
    end
  end

  // the beat itself loads whenever a head is present, since only the writes above make it count
  rdx_clock_gate u_distribution_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (distribution_clock)
  );

  always_ff @(posedge distribution_clock) begin
    distribution_kind <= head_kind;
    distribution_select <= head_select;
    distribution_fine <= head_fine;
    distribution_data <= head_data;
  end

endmodule
