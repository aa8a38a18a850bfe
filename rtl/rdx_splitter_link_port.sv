module rdx_splitter_link_port #(
  parameter int FINE_WIDTH = rdx_pkg::FINE_WIDTH,
  localparam int WORD_WIDTH = 4 + 2 * FINE_WIDTH + 256
) (
  input  logic                    clk,
  input  logic                    local_reset_n,
  input  logic                    scan_en,
  input  logic                    send,
  input  logic [WORD_WIDTH-1:0]   head_word,
  output logic                    credit_available,
  output logic                    link_valid,
  output logic [1:0]              link_kind,
  output logic [1:0]              link_slot_valid,
  output logic [2*FINE_WIDTH-1:0] link_fine,
  output logic [255:0]            link_data,
  input  logic                    link_credit
);

  localparam logic [6:0] FIFO_ENTRIES = 7'd64;

  logic       credit_returned;
  logic [6:0] credits;
  logic [6:0] credits_next;
  logic       link_clock;

  // credits for the ingress fifo entries of the group
  assign credits_next = credits - {6'd0, send} + {6'd0, credit_returned};

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      credit_returned <= 1'b0;
      credits <= FIFO_ENTRIES;
      credit_available <= 1'b1;
      link_valid <= 1'b0;
    end else begin
      credit_returned <= link_credit;
      credits <= credits_next;
      credit_available <= credits_next != 7'd0;
      link_valid <= send;
    end
  end

  // link register
  rdx_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (send | ~local_reset_n),
    .scan_en   (scan_en),
    .gated_clk (link_clock)
  );

  always_ff @(posedge link_clock) begin
    if (!local_reset_n) begin
      link_kind <= 2'd0;
      link_slot_valid <= 2'd0;
    end else begin
      link_kind <= head_word[WORD_WIDTH-1 -: 2];
      link_slot_valid <= head_word[WORD_WIDTH-3 -: 2];
    end
    link_fine <= head_word[256 +: 2*FINE_WIDTH];
    link_data <= head_word[255:0];
  end

endmodule
