module rdx_splitter_word_queue #(
  parameter int WORD_WIDTH = 4 + 2 * rdx_pkg::FINE_WIDTH + 256
) (
  input  logic                  clk,
  input  logic                  local_reset_n,
  input  logic                  scan_en,
  input  logic [WORD_WIDTH-1:0] even_word,
  input  logic [WORD_WIDTH-1:0] odd_word,
  input  logic                  write_one,
  input  logic                  write_two,
  input  logic                  credit_available,
  output logic                  tail_odd,
  output logic                  send,
  output logic [WORD_WIDTH-1:0] head_word,
  output logic                  room_one,
  output logic                  room_two
);

  localparam int DEPTH = 4;

  logic [WORD_WIDTH-1:0] words [DEPTH];
  logic [DEPTH-1:0]      word_clock;
  logic [DEPTH-1:0]      head;
  logic [DEPTH-1:0]      tail;
  logic [DEPTH-1:0]      tail_next;
  logic [DEPTH-1:0]      occupancy;
  logic [DEPTH-1:0]      occupancy_next;
  logic                  fits_three;
  logic                  fits_two;

  // occupancy as a thermometer, bit k set while more than k words are held
  assign send = occupancy[0] & credit_available;
  assign tail_odd = tail[1] | tail[3];

  // entries of even index take the even bank word
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [WORD_WIDTH-1:0] word;

    rdx_clock_gate u_word_gate (
      .clk       (clk),
      .enable    ((write_one & tail[entry]) | (write_two & tail[(entry + DEPTH - 1) % DEPTH])),
      .scan_en   (scan_en),
      .gated_clk (word_clock[entry])
    );

    always_ff @(posedge word_clock[entry]) begin
      word <= (entry % 2 == 0) ? even_word : odd_word;
    end

    assign words[entry] = word;
  end

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | (words[entry] & {WORD_WIDTH{head[entry]}});
    end
  end

  always_comb begin
    tail_next = tail;
    if (write_two) begin
      tail_next = {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
    end else if (write_one) begin
      tail_next = {tail[DEPTH-2:0], tail[DEPTH-1]};
    end
  end

  always_comb begin
    occupancy_next = occupancy;
    if (write_two & ~send) begin
      occupancy_next = {occupancy[DEPTH-3:0], 2'b11};
    end else if ((write_two & send) | (write_one & ~write_two & ~send)) begin
      occupancy_next = {occupancy[DEPTH-2:0], 1'b1};
    end else if (~write_one & send) begin
      occupancy_next = {1'b0, occupancy[DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      occupancy <= '0;
    end else begin
      if (send) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      tail <= tail_next;
      occupancy <= occupancy_next;
    end
  end

  // room for a beat entering the distribution register, counting the words that are written and sent in
  // this cycle. Held and incoming words never exceed 4, so a word sent now always leaves room for one more.
  assign fits_three = ~occupancy[3] & ~(occupancy[2] & write_one) & ~(occupancy[1] & write_two);
  assign fits_two = ~occupancy[2] & ~(occupancy[1] & write_one) & ~(occupancy[0] & write_two);
  assign room_one = send | fits_three;
  assign room_two = send ? fits_three : fits_two;

endmodule
