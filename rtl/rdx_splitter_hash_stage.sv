module rdx_splitter_hash_stage #(
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH
) (
  input  logic                    clk,
  input  logic                    local_reset_n,
  input  logic                    scan_en,
  input  logic                    port_valid,
  input  logic                    port_config,
  input  logic [3:0]              port_lane_valid,
  input  logic [511:0]            port_data,
  output logic                    radix_valid,
  output logic [1:0]              radix_kind,
  output logic [3:0]              radix_lane_valid,
  output logic [7:0]              radix_coarse,
  output logic [4*FINE_WIDTH-1:0] radix_fine,
  output logic [511:0]            radix_data
);

  logic [1:0]              beat_kind;
  logic [7:0]              coarse_block_hashed;
  logic [7:0]              coarse_block_key;
  logic [7:0]              coarse_offset;
  logic [7:0]              fine_block_hashed;
  logic [7:0]              fine_block_key;
  logic [7:0]              fine_offset;
  logic [3:0]              lane_valid;
  logic [7:0]              coarse;
  logic [4*FINE_WIDTH-1:0] fine;
  logic                    radix_clock;

  // packet fields
  rdx_splitter_config u_config (
    .clk                 (clk),
    .local_reset_n       (local_reset_n),
    .scan_en             (scan_en),
    .port_valid          (port_valid),
    .port_config         (port_config),
    .opcode              (port_data[1:0]),
    .new_coarse_position (port_data[13:8]),
    .new_fine_position   (port_data[21:16]),
    .new_hash_enable     (port_data[24]),
    .beat_kind           (beat_kind),
    .coarse_block_hashed (coarse_block_hashed),
    .coarse_block_key    (coarse_block_key),
    .coarse_offset       (coarse_offset),
    .fine_block_hashed   (fine_block_hashed),
    .fine_block_key      (fine_block_key),
    .fine_offset         (fine_offset)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rdx_splitter_hash_lane #(
      .FINE_WIDTH (FINE_WIDTH)
    ) u_hash_lane (
      .key                 (port_data[128*lane+64 +: 64]),
      .coarse_block_hashed (coarse_block_hashed),
      .coarse_block_key    (coarse_block_key),
      .coarse_offset       (coarse_offset),
      .fine_block_hashed   (fine_block_hashed),
      .fine_block_key      (fine_block_key),
      .fine_offset         (fine_offset),
      .coarse              (coarse[2*lane +: 2]),
      .fine                (fine[FINE_WIDTH*lane +: FINE_WIDTH])
    );
  end

  // a packet carries no tuples
  assign lane_valid = port_config ? 4'd0 : port_lane_valid;

  // hash register
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      radix_valid <= 1'b0;
    end else begin
      radix_valid <= port_valid;
    end
  end

  rdx_clock_gate u_radix_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (radix_clock)
  );

  always_ff @(posedge radix_clock) begin
    radix_kind <= beat_kind;
    radix_lane_valid <= lane_valid;
    radix_coarse <= coarse;
    radix_fine <= fine;
    radix_data <= port_data;
  end

endmodule
