module rdx_splitter_west_port (
  input  logic         clk,
  input  logic         local_reset_n,
  input  logic         scan_en,
  input  logic         west_valid,
  input  logic         west_config,
  input  logic [3:0]   west_lane_valid,
  input  logic [511:0] west_data,
  output logic         west_credit,
  input  logic         beat_leaves,
  output logic         port_valid,
  output logic         port_config,
  output logic [3:0]   port_lane_valid,
  output logic [511:0] port_data
);

  localparam logic [3:0] WEST_CREDITS = 4'd8;

  logic       port_clock;
  logic [3:0] credits_pending;
  logic       credit_pulse;
  logic       credit_pulse_next;
  logic [3:0] credits_kept;

  // port register
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= west_valid;
    end
  end

  rdx_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_config <= west_config;
    port_lane_valid <= west_lane_valid;
    port_data <= west_data;
  end

  // credit return, all 8 after reset and then one for each beat that leaves the buffer
  assign credit_pulse_next = credits_pending != 4'd0;
  assign credits_kept = credits_pending - {3'd0, credit_pulse_next};

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      credits_pending <= WEST_CREDITS;
      credit_pulse <= 1'b0;
    end else begin
      credits_pending <= beat_leaves ? credits_kept + 4'd1 : credits_kept;
      credit_pulse <= credit_pulse_next;
    end
  end

  // the pulse register clears one edge after the local reset falls, so the reset masks it
  assign west_credit = credit_pulse & local_reset_n;

endmodule
