module rdx_splitter_west_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         local_reset_n,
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

  logic [3:0] credits_pending;
  logic       credit_pulse_next;
  logic [3:0] credits_kept;
  logic       credit_port;

  // port register
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= west_valid;
    end
  end

  // the fields load every cycle without a clock gate: the gate's enable came straight from west_valid and missed
  // its setup check. every use of the fields downstream is qualified by port_valid.
  always_ff @(posedge clk) begin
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
    end else begin
      credits_pending <= beat_leaves ? credits_kept + 4'd1 : credits_kept;
    end
  end

  // port register of the credit. rst_n masks the pulse at the first edge of a reset, at which west_ready falls.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      credit_port <= 1'b0;
    end else begin
      credit_port <= credit_pulse_next & rst_n;
    end
  end

  assign west_credit = credit_port;

endmodule
