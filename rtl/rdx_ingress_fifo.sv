module rdx_ingress_fifo
  import rdx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic ingress_valid,
  input  logic [1:0] ingress_kind,
  // slot 0 holds a tuple in every tuple word, so only slot 1 is kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ingress_slot_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2*FINE_WIDTH-1:0] ingress_fine,
  input  logic [255:0] ingress_data,
  output logic ingress_credit,

  output logic head_valid,
  output logic [5:0] head_pointer,
  output logic [1:0] head_kind,
  output logic head_second,
  output logic [1:0][FINE_WIDTH-1:0] head_fine,
  input  logic head_advance,

  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [255:0] read_data,
  input  logic entry_free
);

  localparam int SIDE_WIDTH = 3 + 2 * FINE_WIDTH;

  logic input_valid;
  logic [1:0] input_kind;
  logic input_second;
  logic [2*FINE_WIDTH-1:0] input_fine;
  logic [255:0] input_data;
  logic input_clk;

  logic [6:0] write_pointer;
  logic [6:0] take_pointer;
  logic [SIDE_WIDTH-1:0] side [64];
  logic [SIDE_WIDTH-1:0] side_word;
  logic available;
  logic take;
  logic head_load;
  logic head_clk;
  logic spare_valid;
  logic spare_load;
  logic [5:0] spare_pointer;
  logic [SIDE_WIDTH-1:0] spare_word;
  logic spare_clk;

  // ingress register
  rdx_clock_gate u_input_gate (
    .clk(clk),
    .enable(ingress_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ingress_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_kind <= ingress_kind;
    input_second <= ingress_slot_valid[1];
    input_fine <= ingress_fine;
    input_data <= ingress_data;
  end

  // write side
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : gen_side
    logic side_clk;
    logic [SIDE_WIDTH-1:0] word;

    rdx_clock_gate u_side_gate (
      .clk(clk),
      .enable(input_valid && write_pointer[5:0] == entry[5:0]),
      .scan_en(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      word <= {input_kind, input_second, input_fine};
    end

    assign side[entry] = word;
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_ram
    rdx_fifo_ram u_ram (
      .clk(clk),
      .write_enable(input_valid),
      .write_address(write_pointer[5:0]),
      .write_data(input_data[64*quarter +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*quarter +: 64])
    );
  end

  // head word and a spare behind it, so that taking an entry does not wait for the
  // window; an entry is taken once it has been written
  assign available = take_pointer != write_pointer;
  assign take = available && !(head_valid && spare_valid);
  assign side_word = side[take_pointer[5:0]];
  assign head_load = !head_valid || head_advance;
  assign spare_load = take && head_valid && !head_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_pointer <= '0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      take_pointer <= take_pointer + {6'd0, take};
      head_valid <= head_load ? spare_valid || take : 1'b1;
      spare_valid <= spare_valid ? !head_advance : spare_load;
    end
  end

  rdx_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .scan_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_pointer <= take_pointer[5:0];
    spare_word <= side_word;
  end

  rdx_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_pointer <= spare_pointer;
      {head_kind, head_second, head_fine} <= spare_word;
    end else begin
      head_pointer <= take_pointer[5:0];
      {head_kind, head_second, head_fine} <= side_word;
    end
  end

  // one credit for each entry that leaves the window stage
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_credit <= 1'b0;
    end else begin
      ingress_credit <= entry_free;
    end
  end

endmodule
